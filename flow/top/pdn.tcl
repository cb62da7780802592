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
foreach layer {M5 M6 M7 M8} {
  set key [string tolower $layer]
  add_pdn_stripe -grid top -layer $layer -width [set ${key}_width] -pitch [set ${key}_pitch] -offset [set ${key}_offset]
}
foreach net {VDD VSS} centre [list [expr {$bump_pitch / 4}] [expr {3 * $bump_pitch / 4}]] {
  for {set index 0} {$index < $m9_straps} {incr index} {
    set offset [expr {$centre - $core_margin_x + ($index - ($m9_straps - 1) / 2.0) * $m9_step}]
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $bump_pitch -offset $offset
  }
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
add_pdn_stripe -grid memories -layer M5 -width $m5_macro_width -pitch $m5_macro_pitch -offset $m5_macro_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Tiles
# A tile brings its supply out on M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells gae_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# M7 cut across the tiles' band
# The tiles' clock and repeater pins in the band lie on no M6 track, so the router reaches them
# from M7, and a strap over one shuts it in (tile 6's clk_rep_w_in was). No strap offset clears
# all sixteen inputs, and the band holds no tile supply pin, so every strap over the row is cut
# across it. Each part still meets an M8 strap.
set tile_master [[ord::get_db] findMaster gae_tile]
set band_pin [[$tile_master findMTerm core_clk] getBBox]
set tile_y [expr {round($core_margin_y * $dbu)}]
set cut_bottom [expr {$tile_y + [$band_pin yMin] - round($band_cut_margin * $dbu)}]
set cut_top [expr {$tile_y + [$band_pin yMax] + round($band_cut_margin * $dbu)}]
set row_left [expr {round([[odb::dbDoubleProperty_find $block leg_right] getValue] * $dbu)}]
set m7 [$tech findLayer M7]
set cuts 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box xMin] < $row_left
          || [$box yMin] >= $cut_bottom || [$box yMax] <= $cut_top} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m7 $x1 $y1 $x2 $cut_bottom STRIPE
      odb::dbSBox_create $swire $m7 $x1 $cut_top $x2 $y2 STRIPE
      incr cuts
    }
  }
}
puts "M7 straps cut across the band: $cuts"

# Vias from M7 up to M8 straps over the band shut the pins in as the straps did, so they go too.
set dropped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMin] < $row_left || [$box yMax] <= $cut_bottom || [$box yMin] >= $cut_top} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M7"} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
}
puts "M7 to M8 vias taken off the band: $dropped"

# Straps below M7 off the tile row
# pdngen stops the top's lower straps at the tiles' obstructions, but leaves pieces in the gaps
# where two tiles abut and in holes of the tiles' abstracts. Pieces in those gaps broke the spacing
# to the tiles' obstructions, and where one ended under an M7 strap the two grids' vias there stood
# a nanometre apart. Every piece below M7 over the row goes, with the vias under it and the M6 to
# M7 vias on it. The tiles' own pins meet M7 all along their length.
set reach [expr {round($tile_edge_reach * $dbu)}]
set row_right [expr {round([[odb::dbDoubleProperty_find $block row_right] getValue] * $dbu)}]
set row_top [expr {round([[odb::dbDoubleProperty_find $block notch_bottom] getValue] * $dbu)}]
set pieces 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] >= 7 || [$box getWireShapeType] eq "FOLLOWPIN"} {
        continue
      }
      if {[$box xMin] >= $row_left - $reach && [$box xMax] <= $row_right + $reach && [$box yMax] <= $row_top} {
        lappend doomed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_destroy $box
        incr pieces
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      foreach piece $doomed {
        lassign $piece x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}
puts "strap pieces below M7 over the tile row removed: $pieces"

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
