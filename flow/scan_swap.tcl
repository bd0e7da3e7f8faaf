# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Qualify scan_en with test_mode in one gate. The interface lets scan_en toggle while test_mode is
# 0, so neither the flops nor the clock gates may see it directly. The placement hook sets the gate
# beside the south-edge test pins, and repair buffers its output as it buffered scan_en.
set scan_en_gate [odb::dbInst_create $block [$db findMaster AND2x6_ASAP7_75t_R] scan_en_gate]
[$scan_en_gate findITerm A] connect [[$block findBTerm scan_en] getNet]
[$scan_en_gate findITerm B] connect [[$block findBTerm test_mode] getNet]
set scan_en [odb::dbNet_create $block scan_en_qualified]
[$scan_en_gate findITerm Y] connect $scan_en

# Hold the gate's test_mode input at 1 in the layout's timing, as the flow's constraints do once the
# gate exists. The placement stages read the copy of the constraints that this stage writes, and
# with test_mode at 0 there, repair would see a constant scan enable and leave it unbuffered.
set_case_analysis 1 [get_pins scan_en_gate/B]

# The clock unit keeps its own flops: OCC controls and reset synchronizers are not scanned
set unscanned {u_clocks.*}

proc unscanned {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace each flop by its scan twin under the same name. ASAP7's SDFH has QN only, as DFFHQN does,
# so the data pins carry over unchanged. SI stays open for the chain stitcher.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[0-9]+_} [[$inst getMaster] getName]] && ![unscanned [$inst getName] $unscanned]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  regsub {^DFF([HL])QN(x[0-9]+)_} [[$inst getMaster] getName] {SDF\1\2_} twin_name
  set twin [$db findMaster $twin_name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
}

# Open inferred clock gates in shift: their test enable comes tied low from synthesis
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [unscanned [$inst getName] $unscanned]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    $enable connect $scan_en
    incr gates
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    $enable disconnect
    $enable connect $scan_en
    incr gates
  }
}

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

puts "scan: [llength $flops] flops swapped, $gates clock gates opened by scan_en and test_mode"
