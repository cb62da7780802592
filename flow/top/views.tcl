# Top views for the chip: Liberty at one corner in one mode, and the abstract LEF with the SS functional session
source [file join [file dirname [info script]] view_settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(VIEW_DIR)
set corner [string tolower $::env(VIEW_CORNER)]
set mode $::env(VIEW_MODE)
set tag [string toupper $corner]
set name mamey_gae_${corner}_$mode

# One corner only
# With two corners loaded, the fast view would take the slow clock-to-output and hide hold at the chip.
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib.gz
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(TILE_VIEW_LIB)
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Constraints without driving cells
# A driving cell on a clock port would be counted into every arc of the view.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set sdc $out/$name.sdc
set channel [open $sdc w]
puts $channel "# Written by flow/top/views.tcl from $::env(SDC_FILE), without set_driving_cell"
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $channel [string map [list {[info script]} "{$::env(SDC_FILE)}"] $line]
  }
}
close $channel
set ::clock_tree_built 1
read_sdc $sdc

source $platform/setRC.tcl
read_spef $::env(STAGE_SPEF)

write_timing_model -library_name $name -cell_name mamey_gae $out/$name.raw.lib

# Margins on the view's checks and clock-to-output
# Every setup and hold table asks its margin more, and every clock-to-output table is the output
# margin later in its late arc and earlier in its early one (the arc with an sdf_cond).
set hold_margin [dict get $view_hold_margin $corner]
set note "setup tables widened by $view_setup_margin ps, hold by $hold_margin ps and clock-to-output by\
  $view_output_margin ps against the top's own timing"
proc shift_values {line delta} {
  set parts [split $line "\""]
  for {set index 1} {$index < [llength $parts]} {incr index 2} {
    set values [lmap value [split [lindex $parts $index] ,] {format %.6g [expr {$value + $delta}]}]
    lset parts $index [join $values ,]
  }
  return [join $parts "\""]
}
set channel [open $out/$name.raw.lib]
set lines [split [read $channel] \n]
close $channel
set channel [open $out/$name.lib w]
set kind ""
set early 0
set delta 0
set table 0
set inside 0
set commented 0
foreach line $lines {
  set word [lindex [regexp -inline {^\s*([a-z_]+)} $line] 1]
  switch -- $word {
    timing {set kind ""; set early 0}
    timing_type {regexp {:\s*([a-z_]+)} $line -> kind}
    sdf_cond {set early 1}
    comment {
      set line "  comment : \"$note\";"
      set commented 1
    }
  }
  if {$word in {rise_constraint fall_constraint} && $kind in {setup_rising hold_rising}} {
    set table 1
    set delta [expr {$kind eq "setup_rising" ? $view_setup_margin : $hold_margin}]
  } elseif {$word in {cell_rise cell_fall} && $kind eq "rising_edge"} {
    set table 1
    set delta [expr {$early ? -$view_output_margin : $view_output_margin}]
  } elseif {$word ne "" && $word ne "values"} {
    set table 0
  }
  if {$table && $word eq "values"} {
    set inside 1
  }
  if {$inside} {
    set line [shift_values $line $delta]
    set inside [expr {[string first ";" $line] < 0}]
  }
  puts $channel $line
}
close $channel
if {!$commented} {
  error "$name.raw.lib has no comment to state the margin in"
}
file delete $out/$name.raw.lib

# Abstract, written with the SS functional view
if {$corner ne "ss" || $mode ne "func"} {
  exit
}

# Outline
# The notch is the placement blockage at the die's north-east corner. Its routing keep-outs are
# the top's own and are taken off, so the abstract leaves the notch to the chip.
set die [$block getDieArea]
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$notch eq ""} {
  error "no placement blockage at the die's north-east corner"
}
lassign $notch notch_left notch_bottom
set leg [list [$die xMin] [$die yMin] $notch_left [$die yMax]]
set row [list $notch_left [$die yMin] [$die xMax] $notch_bottom]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $out/mamey_gae.raw.lef

# Lanes from each signal pin to its edge
# The obstructions cover the whole L on every layer in use, so each pin gets a lane to the edge
# that it faces, one spacing wider than the pin on each side and behind it.
set holes [dict create]
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set gap [$layer getSpacing]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      if {$left == [$die xMin]} {
        set lane [list $left [expr {$bottom - $gap}] [expr {$right + $gap}] [expr {$top + $gap}]]
      } elseif {$bottom == [$die yMin]} {
        set lane [list [expr {$left - $gap}] $bottom [expr {$right + $gap}] [expr {$top + $gap}]]
      } elseif {$right <= $notch_left && $notch_left - $right < 1000 && $bottom >= $notch_bottom} {
        set lane [list [expr {$left - $gap}] [expr {$bottom - $gap}] $notch_left [expr {$top + $gap}]]
      } else {
        error "[$term getName] faces neither the west or south edge nor the notch"
      }
      dict lappend holes [$layer getName] $lane
    }
  }
}

# Supply pins on the M9 straps
set supply [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $abstract_supply_layer} {
        set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend supply [$net getName] $strap
        dict lappend holes $abstract_supply_layer $strap
      }
    }
  }
}
foreach net {VDD VSS} {
  if {![dict exists $supply $net]} {
    error "no $abstract_supply_layer strap of $net"
  }
}

# A region less its holes, as rectangles in vertical slabs
proc subtract {region cuts} {
  lassign $region left bottom right top
  set edges [list $left $right]
  foreach cut $cuts {
    foreach x [list [lindex $cut 0] [lindex $cut 2]] {
      if {$x > $left && $x < $right} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set from [lindex $edges $index]
    set to [lindex $edges $index+1]
    set spans {}
    foreach cut $cuts {
      lassign $cut cut_left cut_bottom cut_right cut_top
      if {$cut_left <= $from && $cut_right >= $to && $cut_top > $bottom && $cut_bottom < $top} {
        lappend spans [list [expr {max($cut_bottom, $bottom)}] [expr {min($cut_top, $top)}]]
      }
    }
    set free {}
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $y} {
        lappend free [list $y $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < $top} {
      lappend free [list $y $top]
    }
    if {[llength $slabs] > 0 && [lindex $slabs end 2] eq $free} {
      lset slabs end 1 $to
    } else {
      lappend slabs [list $from $to $free]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab from to free
    foreach span $free {
      lappend rects [list $from [lindex $span 0] $to [lindex $span 1]]
    }
  }
  return $rects
}

proc microns {rect} {
  join [lmap value $rect {format %.3f [expr {$value / double($::dbu)}]}]
}

# Pins of the raw abstract, and the layers that it obstructs
set channel [open $out/mamey_gae.raw.lef]
set lines [split [read $channel] \n]
close $channel
set head {}
set pins {}
set layers {}
set section head
set keep 1
foreach line $lines {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set section pins
      set current {}
    }
    OBS {set section obs}
    END {
      if {$section eq "obs" && [llength $words] == 1} {
        set section tail
      }
    }
  }
  switch -- $section {
    head {lappend head $line}
    pins {
      lappend current $line
      if {[lindex $words 0] eq "USE" && [lindex $words 1] in {POWER GROUND}} {
        set keep 0
      }
      if {[lindex $words 0] eq "END" && [llength $words] == 2} {
        if {$keep} {
          lappend pins {*}$current
        }
        set keep 1
        set section between
      }
    }
    obs {
      if {[lindex $words 0] eq "LAYER"} {
        lappend layers [lindex $words 1]
      }
    }
  }
}
if {[llength $layers] == 0} {
  error "the raw abstract has no obstructions"
}

# Abstract and its OVERLAP twin
# ASAP7's technology LEF has no OVERLAP layer, and openroad then drops every obstruction of a
# macro that names one, so the L in OVERLAP shapes goes into a second file only.
foreach file [list mamey_gae.lef mamey_gae_overlap.lef] {
  set channel [open $out/$file w]
  foreach line $head {
    puts $channel $line
  }
  foreach line $pins {
    puts $channel $line
  }
  foreach net {VDD VSS} {
    puts $channel "  PIN $net"
    puts $channel "    DIRECTION INOUT ;"
    puts $channel "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $channel "    PORT"
    puts $channel "      LAYER $abstract_supply_layer ;"
    foreach strap [lsort -integer -index 0 [dict get $supply $net]] {
      puts $channel "        RECT  [microns $strap] ;"
    }
    puts $channel "    END"
    puts $channel "  END $net"
  }
  puts $channel "  OBS"
  if {$file eq "mamey_gae_overlap.lef"} {
    puts $channel "    LAYER OVERLAP ;"
    puts $channel "     RECT  [microns $leg] ;"
    puts $channel "     RECT  [microns $row] ;"
  }
  foreach layer $layers {
    set cuts [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    puts $channel "    LAYER $layer ;"
    foreach region [list $leg $row] {
      foreach rect [subtract $region $cuts] {
        puts $channel "     RECT  [microns $rect] ;"
      }
    }
  }
  puts $channel "  END"
  puts $channel "END mamey_gae"
  puts $channel ""
  puts $channel "END LIBRARY"
  close $channel
}
file delete $out/mamey_gae.raw.lef
