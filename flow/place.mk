# Placement settings

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
