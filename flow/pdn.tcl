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
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 20 -offset 2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 20 -offset 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east and west, so M6 joins the mesh where it crosses M9. Space the V6 and V7
# cuts apart: the default arrays break the via spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.078 0.078}

# Space the V8 cuts too, or the stream-out breaks their wires
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memories: M5 straps across their M4 pins, tied into the M6 straps above. No halo, so that the rails
# of the rows beside a memory still meet the core straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_32x46} \
  -halo {0 0 0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
