# After global placement

set flow_dir [file dirname [info script]]
source $flow_dir/clock_cells.tcl
source $flow_dir/scan_stitch.tcl

# Tie the supplies of the cells that the scripts added
global_connect
