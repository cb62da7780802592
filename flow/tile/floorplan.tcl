# Tile floorplan: outline held, rows by PE row, clock band
source [file join [file dirname [info script]] setup.tcl]

# Scan netlist area
# Each flop is counted as the scan flop that replaces it after this step.
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set scan_area [expr {$scan_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core_target [expr {$scan_area * $area_growth / $target_utilization}]

# Control rows between PE rows 7 and 8
# They hold the result chain below the clock band and the chain controls above it.
set result_pins 0
set control_pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match w_res_* $name]} {
    incr result_pins
  } elseif {[regexp {^w_} $name] && ![regexp {^w_(act|wgt)_data} $name]} {
    incr control_pins
  }
}
set pin_step [expr {$control_pin_tracks * $pin_track_pitch}]
set result_rows [expr {int(ceil(($result_pins + 1) * $pin_step / $row_height))}]
set upper_rows [expr {int(ceil(($control_pins + 1) * $pin_step / $row_height))}]
set control_rows [expr {$result_rows + $band_rows + $upper_rows}]

# Height in whole PE rows, width held
set core_rows [expr {$pe_rows * $byte_rows + $control_rows}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "scan netlist area %.1f um2, core %.2f x %.2f um (%.1f um2), %d rows per PE row, %d control rows" \
  $scan_area $core_width $core_height [expr {$core_width * $core_height}] $byte_rows $control_rows]
puts [format "expected routed utilization %.1f%% (the area's own core would be %.2f um wide)" \
  [expr {100.0 * $scan_area * $area_growth / ($core_width * $core_height)}] [expr {$core_target / $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Plan figures for later steps
foreach {key value} [list byte_rows $byte_rows result_rows $result_rows band_rows $band_rows control_rows $control_rows] {
  odb::dbIntProperty_create $block $key $value
}
odb::dbDoubleProperty_create $block scan_area $scan_area
set plan [open [file rootname $::env(STAGE_OUT)].plan w]
foreach key {scan_area byte_rows result_rows band_rows control_rows} {
  puts $plan "set $key [set $key]"
}
close $plan

# Clock band
# M6 over these rows is kept for the top's clock trunk, so the tile routes and straps nothing there.
set dbu [$block getDbUnitsPerMicron]
set band_bottom [expr {$core_margin_y + (8 * $byte_rows + $result_rows) * $row_height}]
set band_top [expr {$band_bottom + $band_rows * $row_height}]

# Clock repeaters under the band
set repeater_row [expr {8 * $byte_rows + $result_rows + $band_rows / 2}]
set row [lindex [$block getRows] $repeater_row]
set orient [$row getOrient]
set row_y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
foreach {pattern x} [list u_clk_rep_w* [expr {$core_margin_x + $repeater_west_offset}] \
                          u_clk_rep_c* [expr {$core_margin_x + $core_width / 2}]] {
  set inst [lindex [get_cells -hierarchical $pattern] 0]
  set x [expr {round($x / $site_width) * $site_width}]
  place_inst -name [get_full_name $inst] -location [list $x $row_y] -orientation $orient -status FIRM
  set_dont_touch $inst
  foreach pin [get_pins -of_objects $inst] {
    set_dont_touch [get_nets -of_objects $pin]
  }
}

# Band keep-out, open over the repeaters so their pins can be reached
set layer [$tech findLayer $band_layer]
set edges [list 0]
foreach pattern {u_clk_rep_w* u_clk_rep_c*} {
  set box [[$block findInst [get_full_name [lindex [get_cells -hierarchical $pattern] 0]]] getBBox]
  lappend edges [expr {[$box xMin] - $dbu}] [expr {[$box xMax] + $dbu}]
}
lappend edges [expr {round($die_width * $dbu)}]
foreach {left right} $edges {
  odb::dbObstruction_create $block $layer $left [expr {round($band_bottom * $dbu)}] $right [expr {round($band_top * $dbu)}]
}

# Boundary registers
# Registers that take a chain input or drive a chain output are held in a strip along their own
# edge, so every hop between tiles stays a short wire from register to register.
set boundary [dict create west {} east {}]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^(w|e)_(act|wgt|res|cfg_shift|pos|rst_n)} $name -> side]} {
    continue
  }
  set side [dict get {w west e east} $side]
  set input [expr {[$term getIoType] eq "INPUT"}]
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isOutputSignal] == $input} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match DFF* [$master getName]]} {
      dict lappend boundary $side $inst
    } elseif {!$input && [regexp {^(BUF|INV)} [$master getName]]} {
      dict lappend boundary $side $inst
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          dict lappend boundary $side [[[$pin getNet] getFirstOutput] getInst]
        }
      }
    }
  }
}

# A register between a west input and an east output (the reset) belongs to neither edge.
set west [lsort -unique [dict get $boundary west]]
set east [lsort -unique [dict get $boundary east]]
set both [lmap inst $west {expr {$inst in $east ? $inst : [continue]}}]
set core [$block getCoreArea]
foreach side {west east} {
  set members [lmap inst [set $side] {expr {$inst in $both ? [continue] : $inst}}]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set sites [expr {int(ceil($area / $boundary_density / $core_height / $site_width))}]
  set width [expr {round($sites * $site_width * $dbu)}]
  set region [odb::dbRegion_create $block ${side}_boundary]
  $region setRegionType INCLUSIVE
  if {$side eq "west"} {
    odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + $width}] [$core yMax]
  } else {
    odb::dbBox_create $region [expr {[$core xMax] - $width}] [$core yMin] [$core xMax] [$core yMax]
  }
  set group [odb::dbGroup_create $region ${side}_boundary]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "%s boundary: %d cells in a strip %.2f um wide" $side [llength $members] [expr {$width / double($dbu)}]]
}

# Taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
