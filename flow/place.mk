# Placement settings

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock cells go beside their ports, and chains are stitched by location, once the cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# Setup repair once the cells are legal, so that the placed design is timed as it will be built
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl
