# Tile views for the top: Liberty at one corner, and the abstract LEF with the SS session
source [file join [file dirname [info script]] settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(VIEW_DIR)
set corner [string tolower $::env(VIEW_CORNER)]
set tag [string toupper $corner]

# One corner only
# With both corners loaded, the fast view would take the slow clock-to-output.
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib.gz
  }
}
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the view, so the top would
# read hold from the tile about 25 ps better than flat timing does.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set sdc $out/gae_tile_$corner.sdc
set channel [open $sdc w]
puts $channel "# Written by flow/tile/views.tcl from $::env(SDC_FILE), without set_driving_cell"
foreach line $lines {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $channel [string map [list {[info script]} "{$::env(SDC_FILE)}"] $line]
  }
}
close $channel
set ::clock_tree_built 1
read_sdc $sdc

# The scan enable is left free, so the view has the shift arcs as well as the functional ones.
unset_case_analysis [get_ports w_scan_en]

source $platform/setRC.tcl
read_spef $::env(STAGE_SPEF)

write_timing_model -library_name gae_tile_$corner -cell_name gae_tile $out/gae_tile_$corner.raw.lib

# Margin on the view's checks
# Against flat timing with the tile's SPEF, the view asked up to 2.1 ps less hold at tile 0's
# inputs and gave 1.2 ps less clock-to-output at FF, from reducing the tile's input side to a pin
# capacitance and its tables. Every setup and hold table therefore asks 3 ps more, and every
# clock-to-output table is 3 ps later in its late arc and earlier in its early one (the arc with
# an sdf_cond, where the writer keeps the early times).
proc shift_values {line delta} {
  set parts [split $line "\""]
  for {set index 1} {$index < [llength $parts]} {incr index 2} {
    set values [lmap value [split [lindex $parts $index] ,] {format %.6g [expr {$value + $delta}]}]
    lset parts $index [join $values ,]
  }
  return [join $parts "\""]
}
set channel [open $out/gae_tile_$corner.raw.lib]
set lines [split [read $channel] \n]
close $channel
set channel [open $out/gae_tile_$corner.lib w]
set kind ""
set delta 0
set table 0
set inside 0
foreach line $lines {
  set word [lindex [regexp -inline {^\s*([a-z_]+)} $line] 1]
  switch -- $word {
    timing {set kind ""; set early 0}
    timing_type {regexp {:\s*([a-z_]+)} $line -> kind}
    sdf_cond {set early 1}
    comment {set line "  comment : \"check tables widened by $view_margin ps against flat timing\";"}
  }
  if {$word in {rise_constraint fall_constraint} && $kind in {setup_rising hold_rising}} {
    set table 1
    set delta $view_margin
  } elseif {$word in {cell_rise cell_fall} && $kind eq "rising_edge"} {
    set table 1
    set delta [expr {$early ? -$view_margin : $view_margin}]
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
file delete $out/gae_tile_$corner.raw.lib

# Abstract, written with the SS view
if {$corner ne "ss"} {
  exit
}
foreach key {byte_rows result_rows band_rows} {
  set $key [[odb::dbIntProperty_find $block $key] getValue]
}
set band_bottom [expr {[[$block getCoreArea] yMin] + round((8 * $byte_rows + $result_rows) * $row_height * $dbu)}]
set band_top [expr {$band_bottom + round($band_rows * $row_height * $dbu)}]
set layer [$tech findLayer $band_layer]

# The band keep-outs are taken off first, or the merged shapes close the band.
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_factor $abstract_bloat $out/gae_tile.raw.lef

# Edge pins
set die [$block getDieArea]
set die_left [$die xMin]
set die_right [$die xMax]
set edge_pins [dict create]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == $die_left || [$box xMax] == $die_right} {
        dict lappend edge_pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[dict size $edge_pins] == 0} {
  error "no pin on the west or east edge"
}

# Drawn metal at the west and east edges
# The bloated obstruction covers the edge pins and runs along the edge as one shape wider than
# 25 nm. The router's checker then asks wide-metal spacing between it and a pin, and marks top vias
# that land on the pin from inside the outline. Near these edges the obstruction on the pins' layer
# is therefore the tile's metal as drawn, less the pins.
write_abstract_lef -bloat_factor 0 $out/gae_tile.drawn.lef
set edge_band [expr {round($abstract_edge_band * $dbu)}]
set drawn {}
set channel [open $out/gae_tile.drawn.lef]
set inside 0
while {[gets $channel line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS {set inside 1}
    LAYER {set current [lindex $words 1]}
    RECT {
      if {$inside && [dict exists $edge_pins $current]} {
        lappend drawn [list $current {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
      }
    }
  }
}
close $channel
file delete $out/gae_tile.drawn.lef

proc cut_rect {rect hole} {
  lassign $rect left bottom right top
  lassign $hole hole_left hole_bottom hole_right hole_top
  if {$hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom} {
    return [list $rect]
  }
  set pieces {}
  if {$hole_bottom > $bottom} {
    lappend pieces [list $left $bottom $right $hole_bottom]
  }
  if {$hole_top < $top} {
    lappend pieces [list $left $hole_top $right $top]
  }
  set low [expr {max($bottom, $hole_bottom)}]
  set high [expr {min($top, $hole_top)}]
  if {$hole_left > $left} {
    lappend pieces [list $left $low $hole_left $high]
  }
  if {$hole_right < $right} {
    lappend pieces [list $hole_right $low $right $high]
  }
  return $pieces
}

set edge_shapes [dict map {edge_layer boxes} $edge_pins {list}]
foreach rect $drawn {
  lassign $rect edge_layer left bottom right top
  foreach {low high} [list $die_left [expr {$die_left + $edge_band}] [expr {$die_right - $edge_band}] $die_right] {
    if {max($left, $low) >= min($right, $high)} {
      continue
    }
    set pieces [list [list [expr {max($left, $low)}] $bottom [expr {min($right, $high)}] $top]]
    foreach pin [dict get $edge_pins $edge_layer] {
      set pieces [concat {*}[lmap piece $pieces {cut_rect $piece $pin}]]
    }
    dict lappend edge_shapes $edge_layer {*}$pieces
  }
}

# Clock pin stubs
# Each clock pin in the band takes in the M6 metal of its own net there, so that every M6 shape
# that the top sees in the band is a pin.
set stubs [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach term [$block getBTerms] {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  if {[$box getTechLayer] ne $layer || [$box yMin] < $band_bottom || [$box yMax] > $band_top} {
    continue
  }
  set stub [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $iterator begin [[$term getNet] getWire]
  while {[$iterator next $shape]} {
    set pieces {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set low_x [tcl::mathfunc::min {*}[lmap part [$via getBoxes] {$part xMin}]]
      set low_y [tcl::mathfunc::min {*}[lmap part [$via getBoxes] {$part yMin}]]
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq $layer} {
          set dx [expr {[$shape xMin] - $low_x}]
          set dy [expr {[$shape yMin] - $low_y}]
          lappend pieces [list [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
        }
      }
    } elseif {[$shape getTechLayer] eq $layer} {
      lappend pieces [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    foreach piece $pieces {
      lassign $piece left bottom right top
      if {$bottom < $band_top && $top > $band_bottom} {
        set stub [list [expr {min([lindex $stub 0], $left)}] [expr {min([lindex $stub 1], $bottom)}] \
          [expr {max([lindex $stub 2], $right)}] [expr {max([lindex $stub 3], $top)}]]
      }
    }
  }
  dict set stubs [$term getName] [lmap value $stub {format %.3f [expr {$value / double($dbu)}]}]
}

# Band cut out of the M6 obstructions
set bottom_um [expr {$band_bottom / double($dbu)}]
set top_um [expr {$band_top / double($dbu)}]
set channel [open $out/gae_tile.raw.lef]
set lines [split [read $channel] \n]
close $channel
set channel [open $out/gae_tile.lef w]
set pin ""
set obstructions 0
set current ""
set banded {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN {set pin [lindex $words 1]}
    OBS {set obstructions 1}
    LAYER {set current [lindex $words 1]}
  }
  if {$obstructions && $current eq $band_layer && [lindex $words 0] eq "RECT"} {
    lassign [lrange $words 1 4] left bottom right top
    if {$bottom < $top_um && $top > $bottom_um} {
      if {$bottom < $bottom_um} {
        puts $channel [format "     RECT  %s %s %s %.3f ;" $left $bottom $right $bottom_um]
      }
      if {$top > $top_um} {
        puts $channel [format "     RECT  %s %.3f %s %s ;" $left $top_um $right $top]
      }
      continue
    }
  }
  if {$obstructions && [dict exists $edge_shapes $current] && [lindex $words 0] eq "RECT"} {
    lassign [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}] left bottom right top
    set inner_left [expr {max($left, $die_left + $edge_band)}]
    set inner_right [expr {min($right, $die_right - $edge_band)}]
    if {$inner_left == $left && $inner_right == $right} {
      puts $channel $line
    } elseif {$inner_left < $inner_right} {
      puts $channel [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        {*}[lmap value [list $inner_left $bottom $inner_right $top] {expr {$value / double($dbu)}}]]
    }
    continue
  }
  puts $channel $line
  if {$obstructions && [lindex $words 0] eq "LAYER" && [dict exists $edge_shapes $current] && $current ni $banded} {
    foreach shape [dict get $edge_shapes $current] {
      puts $channel [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $shape {expr {$value / double($dbu)}}]]
    }
    lappend banded $current
  }
  if {!$obstructions && [dict exists $stubs $pin] && [lindex $words 0] eq "LAYER" && $current eq $band_layer} {
    puts $channel "        RECT  [join [dict get $stubs $pin]] ;"
  }
}
close $channel
dict for {edge_layer shapes} $edge_shapes {
  if {[llength $shapes] > 0 && $edge_layer ni $banded} {
    error "no $edge_layer obstruction in the abstract for the metal at its west and east edges"
  }
}
file delete $out/gae_tile.raw.lef
