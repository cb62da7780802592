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
foreach layer {M5 M6 M7} {
  set key [string tolower $layer]
  add_pdn_stripe -grid top -layer $layer -width [set ${key}_width] -pitch [set ${key}_pitch] -offset [set ${key}_offset]
}

# East edge of the leg above the row
# The generator trims each M8 strap back to its last crossing, and the M7 straps near the leg's
# east edge fall into the notch, so over the AXI4 port fence and the last accumulator bank the
# grid had no M8 for its last 10.6 um, and VDD dropped most there (19.2 mV). The M8 straps run out
# to the notch, and one more M7 strap of each net stands inside the edge.
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
set leg_right_um [[odb::dbDoubleProperty_find $block leg_right] getValue]
foreach net {VDD VSS} inset [list $m7_edge_inset [expr {$m7_edge_inset + $m7_pitch / 2}]] {
  add_pdn_stripe -grid top -layer M7 -nets $net -width $m7_width -pitch $m7_pitch -number_of_straps 1 \
    -offset [expr {$leg_right_um - $inset - $m7_width / 2 - $core_margin_x}]
}
dict for {net group} $m9_groups {
  lassign $group first count
  for {set index 0} {$index < $count} {incr index} {
    set offset [expr {$first - $core_margin_x + $index * $m9_step}]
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
add_pdn_stripe -grid memories -layer M7 -width $m7_width -pitch $m7_macro_pitch -offset $m7_macro_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid memories -layers {M7 M8}

# Tiles
# A tile brings its supply out on M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells gae_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# M9 twin straps
# Each M9 strap of the generator that has another of its group 6 um east gets a twin between the
# two, and each of its vias to M8 a twin where an M8 strap of the same net lies under the new place. Twins that would reach into the notch,
# off the die or over no M8 strap of their net are left out.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set shift [expr {round($m9_twin_step * $dbu)}]
set die [$block getDieArea]
set notch_x [expr {round([[odb::dbDoubleProperty_find $block leg_right] getValue] * $dbu)}]
set notch_y [expr {round([[odb::dbDoubleProperty_find $block notch_bottom] getValue] * $dbu)}]
proc clear_of_notch {x1 y1 x2 y2} {
  expr {!($x2 > $::notch_x && $y2 > $::notch_y) && $x2 <= [$::die xMax]}
}
set twins 0
set twin_vias 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set plates {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        lappend plates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M9"} {
          lappend vias [list $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[$box getTechLayer] eq $m9 && [$box getWireShapeType] eq "STRIPE"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set starts [lsort -unique [lmap strap $straps {lindex $strap 0}]]
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {[lsearch -exact $starts [expr {$x1 + 2 * $shift}]] < 0} {
        continue
      }
      if {![clear_of_notch [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]} {
        continue
      }
      set places {}
      foreach entry $vias {
        lassign $entry via vx1 vy1 vx2 vy2
        if {$vx1 < $x1 || $vx2 > $x2 || $vy1 < $y1 || $vy2 > $y2} {
          continue
        }
        set nx1 [expr {$vx1 + $shift}]
        set nx2 [expr {$vx2 + $shift}]
        foreach plate $plates {
          lassign $plate px1 py1 px2 py2
          if {$px1 <= $nx1 && $px2 >= $nx2 && $py1 <= $vy1 && $py2 >= $vy2} {
            lappend places [list $via [expr {($nx1 + $nx2) / 2}] [expr {($vy1 + $vy2) / 2}]]
            break
          }
        }
      }
      if {![llength $places]} {
        continue
      }
      odb::dbSBox_create $swire $m9 [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2 STRIPE
      incr twins
      foreach place $places {
        odb::dbSBox_create $swire {*}$place STRIPE
        incr twin_vias
      }
    }
  }
}
puts "M9 twin straps: $twins, with $twin_vias vias to M8"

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

# Overlapping M6 to M7 vias
# Where a top M6 strap of the end strip reaches under an M7 strap at tile 7's east edge, the top's
# grid and the tiles' grid each put a via array on the same overlap, and their cuts break the
# spacing rule. Of vias that overlap, only the largest stays.
set bucket [expr {round(2.0 * $dbu)}]
set dropped 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      lappend vias [list [expr {[$box getDX] * [$box getDY]}] $box]
    }
  }
  set kept [dict create]
  foreach entry [lsort -integer -decreasing -index 0 $vias] {
    set box [lindex $entry 1]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    set cells {}
    for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
      for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
        lappend cells "$i,$j"
      }
    }
    set overlap 0
    foreach cell $cells {
      if {![dict exists $kept $cell]} {
        continue
      }
      foreach other [dict get $kept $cell] {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
          set overlap 1
          break
        }
      }
      if {$overlap} {
        break
      }
    }
    if {$overlap} {
      odb::dbSBox_destroy $box
      incr dropped
      continue
    }
    foreach cell $cells {
      dict lappend kept $cell [list $x1 $y1 $x2 $y2]
    }
  }
}
puts "overlapping M6 to M7 vias removed: $dropped"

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
