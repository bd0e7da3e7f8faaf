# Layout picture for the README

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# show cells, macros and pins, and leave the power grid and the wires out
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Misc/Instances/names} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.5 {*}$options $::env(PNG)
