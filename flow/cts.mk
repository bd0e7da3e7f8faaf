# Clock tree settings

# The tree builder builds the L1 and link trees; the core tree is built before it from the
# floorplan (flow/clock_tree.tcl). SLVT buffers up to x24 and leaf clusters of up to 32 sinks
# within 40 um.
#
# The skew bound is the specification's 60 ps. The tree builder counts its own reserve for routing
# (50 to 56 ps) inside the bound, so at 45 ps it overran the bound and built a tree 36 ps later.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60 \
  -sink_clustering_size 32 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# OCC_core's gates at SLVT, the core clock gates cloned at the leaves, and the core tree
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# Repair after the tree, with the ports timed from it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FHR_FLOW_SDC = $(RESULTS_DIR)/1_2_yosys.sdc

# Hold is repaired at the fast corner with a small margin
export HOLD_SLACK_MARGIN = 10
