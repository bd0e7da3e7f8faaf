# Wiring and router violations of the routed design

foreach name {ODB DRC_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "routed_check: FAIL, $name is not set"
    exit 1
  }
}
set status 0

# Count the violations that the router's last pass of each run left
foreach report $::env(DRC_REPORTS) {
  if {![file exists $report]} {
    puts "routed_check: FAIL, no router report [file tail $report]"
    exit 1
  }
  set violations 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^violation type:} $line]} {
      incr violations
    } elseif {[string trim $line] ne "" && ![regexp {^\s+(srcs|bbox|cmd|srcs:|bbox =)} $line]} {
      puts "routed_check: FAIL, unparsed line in [file tail $report]: $line"
      exit 1
    }
  }
  close $file
  puts "routed_check: [file tail $report]: $violations router violations"
  if {$violations > 0} {
    set status 1
  }
}

# Check every net for opens by its metal alone
read_db $::env(ODB)

# Take one net's wire off to see the check fail
if {[info exists ::env(BREAK_NET)]} {
  set net [[ord::get_db_block] findNet $::env(BREAK_NET)]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "routed_check: FAIL, no routed net $::env(BREAK_NET) to break"
    exit 1
  }
  odb::dbWire_destroy [$net getWire]
}
set faults [check_wiring]
puts "routed_check: [file tail $::env(ODB)]: $faults opens and other wiring faults"
if {$faults != 0} {
  set status 1
}

if {$status} {
  puts "routed_check: FAIL"
  exit 1
}
puts "routed_check: PASS"
