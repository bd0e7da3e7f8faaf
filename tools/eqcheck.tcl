# Placed or routed netlist for the equivalence check

read_db $::env(EQ_ODB)
set block [ord::get_db_block]

# Take the scan outputs off this copy, as off the reference
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Feed the scan inputs that the flow leaves open from scan_in[0] until the chains are
# stitched. test_mode held at 0 keeps them unseen, and a free input proves that.
set scan_in [[$block findBTerm {scan_in[0]}] getNet]
if {$scan_in eq "NULL"} {
  set scan_in [odb::dbNet_create $block scan_in_eqcheck]
  [$block findBTerm {scan_in[0]}] connect $scan_in
}
set open 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq "NULL"} {
    $si connect $scan_in
    incr open
  }
}
puts "eqcheck: $open open scan inputs fed from scan_in\[0\] in this copy"

# Taps, fill and decap cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EQ_NETLIST)
