# Pin placement

# Ports by name, as full bits
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Constrain a set of ports to a share of an edge, bits in order
proc edge_pins {edge from to names} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set length [expr {($edge in {left right} ? [$die dy] : [$die dx]) / double([$block getDefUnits])}]
  set region [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
  set_io_pin_constraint -region $region -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

# West: the links, clk_core and clk_mac with their resets at the middle
foreach link {0 1 2 3} from {0.03 0.25 0.54 0.76} {
  edge_pins left $from [expr {$from + 0.21}] [ports rx${link}_tdata* rx${link}_tkeep* rx${link}_tlast rx${link}_tvalid rx${link}_tready]
}
edge_pins left 0.47 0.53 [ports clk_mac rst_mac_n clk_core rst_core_n]

# East: L1 port 0 below the middle, port 1 above, clk_l1 between them
edge_pins right 0.04 0.46 [ports l1_0_tdata* l1_0_tuser* l1_0_tlast l1_0_tvalid l1_0_tready]
edge_pins right 0.54 0.96 [ports l1_1_tdata* l1_1_tuser* l1_1_tlast l1_1_tvalid l1_1_tready]
edge_pins right 0.48 0.52 [ports clk_l1 rst_l1_n]

# North: the configuration clock and reset at the west end, then the configuration port and the
# symbol timing
edge_pins top 0.01 0.05 [ports clk_cfg_out rst_cfg_n]
edge_pins top 0.06 0.60 [ports cfg_*]
edge_pins top 0.62 0.70 [ports sym_*]

# South: test controls at the west end, then each chain's input beside its output across the edge
edge_pins bottom 0.02 0.10 [ports clk_scan test_mode scan_en occ_trigger]
set chain_ends {}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend chain_ends "scan_in\[$chain\]" "scan_out\[$chain\]"
}
edge_pins bottom 0.12 0.96 [ports {*}$chain_ends]
