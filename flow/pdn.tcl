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
# M7 straps under the M9 stripes, centred on them: a via stack from M6 straight to M9 leaves M7
# pads as wide as an M9 stripe, over M7's 0.64 um width limit
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch 20 -offset 2.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 20 -offset 2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20 -offset 2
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
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_32x46} \
  -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
