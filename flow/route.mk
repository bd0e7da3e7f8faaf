# Routing settings

# Layer reserves for global routing, set once at the floorplan
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
