# Spare-cell groups for later metal-only fixes, created after global placement

# Cells of one group: cell, count, tie of its inputs
# The tie cells share the inputs between them, so neither drives more than the fanout limit, and an
# edit finds a constant of either value in the group.
set spare_mix {
  SDFHx1_ASAP7_75t_R  1 low
  NAND2x1_ASAP7_75t_L 2 high
  NOR2x1_ASAP7_75t_L  2 low
  INVx1_ASAP7_75t_L   3 low
  AO21x1_ASAP7_75t_L  1 high
  OA21x2_ASAP7_75t_L  1 low
  AO22x1_ASAP7_75t_L  1 high
  OA22x2_ASAP7_75t_L  1 low
  BUFx2_ASAP7_75t_L   1 high
}
set spare_ties {low TIELOx1_ASAP7_75t_R high TIEHIx1_ASAP7_75t_R}
set spare_prefix spare_g

proc spare_plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc spare_is_register {master} {
  regexp {^(SDF|DFF|ICG)} [$master getName]
}

# Boxes that no group may take, in database units
# Fences and guides hold their own cells. Around a macro the group would take the tracks that its
# pins and its supply straps come in on, so each macro keeps a margin, wider on its pin side.
proc spare_keepouts {} {
  set dbu [$::block getDbUnitsPerMicron]
  set boxes {}
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $::spare_keepout margin pin_margin
  set margin [expr {round($margin * $dbu)}]
  set pin_margin [expr {round($pin_margin * $dbu)}]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        incr pin_x $x
        incr pins
      }
    }
    set west $margin
    set east $margin
    if {$pins > 0} {
      if {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2} {
        set west $pin_margin
      } else {
        set east $pin_margin
      }
    }
    lappend boxes [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $east}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

proc spare_blocked {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

# Anchors in the densest spots of each unit
# A unit's registers are binned on the grid pitch, and each of its densest bins, as many as the
# settings give, gets a group at the median of its registers there.
proc spare_unit_anchors {pitch} {
  set anchors {}
  set registers {}
  foreach inst [$::block getInsts] {
    if {[spare_is_register [$inst getMaster]]} {
      lappend registers [list [spare_plain_name $inst] {*}[$inst getLocation]]
    }
  }
  foreach {label count patterns} $::spare_units {
    set bins [dict create]
    foreach entry $registers {
      lassign $entry name x y
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          dict lappend bins "[expr {$x / $pitch}] [expr {$y / $pitch}]" [list $x $y]
          break
        }
      }
    }
    if {[dict size $bins] == 0} {
      error "spare unit $label: no register matches $patterns"
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {key points} $bins {list $key [llength $points]}]]]
    foreach {key size} [lrange $ranked 0 [expr {2 * $count - 1}]] {
      set points [dict get $bins $key]
      set xs [lsort -integer [lmap point $points {lindex $point 0}]]
      set ys [lsort -integer [lmap point $points {lindex $point 1}]]
      set middle [expr {[llength $points] / 2}]
      lappend anchors [list unit:$label [lindex $xs $middle] [lindex $ys $middle]]
    }
  }
  return $anchors
}

# The nearest place in x, where the rows run, at which a group's two rows about x, y clear every
# keep-out and stay inside the area, or none within the given shift
proc spare_clear {x y boxes area reach height limit} {
  lassign $area left bottom right top
  set step [expr {$reach / 4 + 1}]
  for {set shift 0} {$shift <= $limit} {incr shift $step} {
    foreach candidate [list [expr {$x - $shift}] [expr {$x + $shift}]] {
      if {$candidate - $reach >= $left && $candidate + $reach <= $right
          && ![spare_blocked [expr {$candidate - $reach}] $y [expr {$candidate + $reach}] [expr {$y + $height}] $boxes]} {
        return $candidate
      }
    }
  }
  return ""
}

# Clock of a spare flop: the root of the clock that most of the nearest registers take
proc spare_clock_root {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return NULL
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

proc spare_clock {x y flops} {
  set near {}
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $inst]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -integer -index 0 $near] 0 7] {
    set root [spare_clock_root [[[lindex $entry 1] findITerm CLK] getNet]]
    if {$root ne "NULL"} {
      dict incr votes [$root getName]
    }
  }
  if {[dict size $votes] == 0} {
    error "no clock root found for a spare flop at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  $::block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# One group at x, y: cells side by side in two rows, for the legalizer to settle
proc spare_group {index x y flops} {
  set db [ord::get_db]
  set name [format "%s%02d" $::spare_prefix $index]
  set ties [dict create]
  dict for {level cell} $::spare_ties {
    set tie [odb::dbInst_create $::block [$db findMaster $cell] ${name}_tie$level]
    set net [odb::dbNet_create $::block ${name}_$level]
    [$tie getFirstOutput] connect $net
    $tie setDoNotTouch 1
    dict set ties $level [list $tie $net]
  }
  set cells [lmap {level entry} $ties {lindex $entry 0}]
  foreach {cell count level} $::spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cell $cell is not in the libraries"
    }
    set kind [string tolower [regsub {_ASAP7.*} $cell {}]]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $::block $master ${name}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect [spare_clock $x $y $flops]
        } else {
          $iterm connect [lindex [dict get $ties $level] 1]
        }
      }
      # The tree builder stops on a flop under dont_touch, so flops stay free until it has run.
      if {![spare_is_register $master]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  dict for {level entry} $ties {
    [lindex $entry 1] setDoNotTouch 1
  }

  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {$x - $width / 4}]
  set cursor $left
  foreach inst $cells {
    if {$cursor - $left > $width / 2} {
      set cursor $left
      incr y $row_height
    }
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  return [llength $cells]
}

# Groups of the level, the grid over the core or over the given part of it (um)
proc place_spares {{area {}}} {
  set dbu [$::block getDbUnitsPerMicron]
  set pitch [expr {round($::spare_pitch * $dbu)}]
  set box [$::block getCoreArea]
  set core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[llength $area] == 4} {
    set core [lmap value $area {expr {round($value * $dbu)}}]
  }
  lassign $core core_x1 core_y1 core_x2 core_y2
  set boxes [spare_keepouts]
  set flops {}
  foreach inst [$::block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # Units first, then the grid points that no unit group already covers
  # A group takes two rows about its anchor, and the whole of it must clear the keep-outs. A grid
  # point that does not moves along its row to the nearest clear place within half a pitch, or is
  # left out.
  set reach 1
  foreach {cell count level} $::spare_mix {
    incr reach [expr {$count * [[[ord::get_db] findMaster $cell] getWidth] / 4}]
  }
  set height [expr {2 * [[[lindex [$::block getRows] 0] getSite] getHeight]}]
  set anchors {}
  foreach anchor [spare_unit_anchors $pitch] {
    lassign $anchor label x y
    set clear [spare_clear $x $y $boxes $core $reach $height [expr {$core_x2 - $core_x1}]]
    if {$clear eq ""} {
      error "no place for the spare group of $label in the row at [expr {$y / double($dbu)}] um"
    }
    lappend anchors [list $label $clear $y]
  }
  set columns [expr {max(1, round(($core_x2 - $core_x1) / double($pitch)))}]
  set rows [expr {max(1, round(($core_y2 - $core_y1) / double($pitch)))}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$core_x1 + round(($column + 0.5) * ($core_x2 - $core_x1) / $columns)}]
      set y [expr {$core_y1 + round(($row + 0.5) * ($core_y2 - $core_y1) / $rows)}]
      set x [spare_clear $x $y $boxes $core $reach $height [expr {$pitch / 2}]]
      if {$x eq ""} {
        continue
      }
      set covered 0
      foreach anchor $anchors {
        lassign $anchor label ax ay
        if {[string match unit:* $label] && abs($ax - $x) + abs($ay - $y) < $pitch / 2} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend anchors [list grid $x $y]
      }
    }
  }

  set count 0
  set index 0
  foreach anchor $anchors {
    lassign $anchor label x y
    incr count [spare_group $index $x $y $flops]
    puts [format "spare group %s%02d (%s) at %.2f %.2f um" $::spare_prefix $index $label \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }
  puts "spare groups: $index, $count cells with their ties"
}

# Spare flops under dont_touch once the tree builder has hung them on the nearest branch
proc keep_spare_flops {} {
  set kept 0
  foreach inst [$::block getInsts] {
    if {[string match ${::spare_prefix}* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "spare flops kept: $kept"
}
