# Picture of a top stage from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# Whole die, then the leg alone
# Supply nets follow the signal nets unless IMAGE_SUPPLY says otherwise.
set supply [expr {[info exists ::env(IMAGE_SUPPLY)] ? $::env(IMAGE_SUPPLY) : $::env(IMAGE_NETS)}]
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control $supply]
}
foreach control {Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control $::env(IMAGE_NETS)]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_OUT).png

# The leg ends where tile 0 starts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set leg_right [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gae_tile"} {
    set leg_right [expr {min($leg_right, [[$inst getBBox] xMin])}]
  }
}
set leg [list 0 0 [expr {$leg_right / double($dbu) + 10}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $leg -resolution [expr {$::env(IMAGE_RESOLUTION) / 4}] {*}$options $::env(IMAGE_OUT)_leg.png
