# Floorplan settings

# Die and core are derived from the netlist's area in the floorplan script
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FLOORPLAN_UTILIZATION = 0.66
export FLOORPLAN_ASPECT = 1.6
export CORE_MARGIN_UM = 2.16

# Core fixed at the RTL freeze (commit bcf8e2e sized it at 66% and 1.6:1); the die is 2.16 um
# larger on each side, 273.024 x 436.860 um
export FROZEN_CORE_UM = 268.704 432.540

# Scan flops go in once the core is sized
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Macros by script; the macro placer then only blocks their halos
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Signals on M2 to M7; M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
