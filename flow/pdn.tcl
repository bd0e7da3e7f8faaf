# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh fed from the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps tie M6 to M8, so no via stack runs from M6 to M9. The offset puts the east pair over
# the register file column, and a second pair is added there with a pitch longer than what is
# left of the core, so it is placed once. Each register file then hangs on two M7 straps a rail,
# and the rest of the core keeps one pair in 20 um of M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch 20 -offset 4.24

# Find the register file column and stand the second pair inside it, 0.44 um in from its west edge
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set column_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend column_x [[$inst getBBox] xMin]
  }
}
set column_offset [expr {([tcl::mathfunc::min {*}$column_x] - [[$block getCoreArea] xMin]) / $dbu + 0.44}]
puts [format "floorplan: second M7 pair at %.3f um into the core" $column_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.356 -pitch 20 -offset $column_offset -starts_with POWER

# Mesh: M8 and M9 carry no signals, so they are dense. At 6 um the V7 cuts reach each M7 strap
# every 6 um, and a 25 um bump pad covers four M9 stripes of its own net.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 6 -offset 2
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 6 -offset 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts apart: at the default pitch they stand 34 nm apart, under the 45 nm rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# Space the V8 cuts too, or the stream-out breaks their wires
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories: M5 straps across their M4 pins, tied into the M6 straps above. No halo, so that the rails
# of the rows beside a memory still meet the core straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Register files: each draws about 11 mA in a 6.08 um column, so seven strap pairs at 0.9 um.
# The offset keeps the last VSS strap on the M4 pins, which end 0.096 um inside the macro; at
# the memories' offset it fell past them and got no via.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo {0 0 0 0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 0.9 -offset 0.27
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
