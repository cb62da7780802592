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
  puts $channel $line
  if {!$obstructions && [dict exists $stubs $pin] && [lindex $words 0] eq "LAYER" && $current eq $band_layer} {
    puts $channel "        RECT  [join [dict get $stubs $pin]] ;"
  }
}
close $channel
file delete $out/gae_tile.raw.lef
