# Power grid: rails and M5/M6 straps in the leg, M7 to M9 over leg and tile row, nothing in the notch
source [file join [file dirname [info script]] setup.tcl]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# pdngen cuts every strap at the notch's obstructions and at the tiles, which block M1 to M6.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set key [string tolower $layer]
  add_pdn_stripe -grid top -layer $layer -width [set ${key}_width] -pitch [set ${key}_pitch] -offset [set ${key}_offset]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Memories
# Their supply pins are M4 rails under an M4 obstruction, so M5 straps at a finer pitch cross each one.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram_256x128}
add_pdn_stripe -grid memories -layer M5 -width $m5_width -pitch $m5_macro_pitch -offset $m5_macro_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Tiles
# A tile brings its supply out on M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells gae_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Notch left empty
set notch_left [expr {round([[odb::dbDoubleProperty_find $block leg_right] getValue] * $dbu)}]
set notch_bottom [expr {round([[odb::dbDoubleProperty_find $block notch_bottom] getValue] * $dbu)}]
set shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom} {
        incr shapes
      }
    }
  }
}
puts "notch: $shapes supply shapes"
if {$shapes > 0} {
  error "the power grid reaches into the notch"
}

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
