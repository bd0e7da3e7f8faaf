# Clock cells before the tree

# Swap OCC_core's gates to SLVT. At RVT its fast gate took 39 ps of the core insertion and at
# SLVT 28 ps.
foreach gate {u_occ_core.u_fast_gate u_occ_core.u_scan_gate} {
  set inst [[ord::get_db_block] findInst u_clocks.$gate.u_icg]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  $inst setDoNotTouch 1
}

# Clone the core clock gates by leaf cluster
source [file join [file dirname [info script]] gate_clones.tcl]
