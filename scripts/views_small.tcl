# Small block for the read-back check

foreach name {NETLIST TOP ODB LIBS TECH_LEF LEFS} {
  if {![info exists ::env($name)]} {
    puts "views_small: $name is not set"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
write_db $::env(ODB)
puts "views_small: [llength [get_cells *]] cells in [file tail $::env(ODB)]"
