# Picture of the routed tile from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(IMAGE_DEF)

# Whole tile with its wires, then the clock nets alone
save_image -resolution 0.08 $::env(IMAGE_OUT).png
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.08 {*}$options $::env(IMAGE_OUT)_clock.png
