# Routing settings

# Layer reserves for global routing, set once at the floorplan
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# The stage's repair pads no end that meets the hold margin
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
