# Tile pins: chain bytes by PE row on both edges, controls and results between, clock pins in the band
source [file join [file dirname [info script]] setup.tcl]

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
foreach key {byte_rows result_rows band_rows control_rows} {
  set $key [[odb::dbIntProperty_find $block $key] getValue]
}

# One pin pair: the west pin and its east partner at the same height and layer
proc place_pair {name y} {
  global pin_layer die_width
  place_pin -pin_name w_$name -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name e_$name -layer $pin_layer -location [list $die_width $y] -force_to_die_boundary
}

# Names spread evenly on pin tracks over a span of rows
proc spread {names first_row rows} {
  global core_bottom row_height pin_track_offset pin_track_pitch
  set bottom [expr {$core_bottom + $first_row * $row_height}]
  set step [expr {$rows * $row_height / [llength $names]}]
  set i 0
  foreach name $names {
    set y [expr {$bottom + ($i + 0.5) * $step}]
    set track [expr {round(($y - $pin_track_offset) / $pin_track_pitch)}]
    place_pair $name [expr {$pin_track_offset + $track * $pin_track_pitch}]
    incr i
  }
}

# Activation and weight bytes, PE rows 0 to 7 below the control rows and 8 to 15 above
for {set r 0} {$r < $pe_rows} {incr r} {
  set first_row [expr {$r * $byte_rows + ($r >= 8 ? $control_rows : 0)}]
  set names {}
  foreach chain {act wgt} {
    for {set bit [expr {8 * $r}]} {$bit < 8 * $r + 8} {incr bit} {
      lappend names "${chain}_data\[$bit\]"
    }
  }
  spread $names $first_row $byte_rows
}

# Result chain below the clock band
set names {res_valid}
for {set bit 0} {$bit < 3} {incr bit} {lappend names "res_tile\[$bit\]"}
for {set bit 0} {$bit < 32} {incr bit} {lappend names "res_data\[$bit\]"}
spread $names [expr {8 * $byte_rows}] $result_rows

# Chain controls, static inputs and scan above the clock band
set names {act_valid act_first act_hand act_drain act_layer}
for {set bit 0} {$bit < 4} {incr bit} {lappend names "act_node\[$bit\]"}
lappend names wgt_valid
for {set bit 0} {$bit < 4} {incr bit} {lappend names "wgt_index\[$bit\]"}
for {set bit 0} {$bit < 5} {incr bit} {lappend names "cfg_shift\[$bit\]"}
for {set bit 0} {$bit < 3} {incr bit} {lappend names "pos\[$bit\]"}
lappend names rst_n scan_en scan_fwd scan_ret
set upper_first [expr {8 * $byte_rows + $result_rows + $band_rows}]
spread $names $upper_first [expr {$control_rows - $result_rows - $band_rows}]

# Clock pins on M6 in the band, over the repeaters
# The top's trunk reaches them from the band; core_clk starts the tile's own tree at the centre.
set band_middle [expr {$core_bottom + (8 * $byte_rows + $result_rows + $band_rows / 2.0) * $row_height}]
set band_y [expr {$band_track_offset + round(($band_middle - $band_track_offset) / $band_track_pitch) * $band_track_pitch}]
foreach {pattern prefix} {u_clk_rep_w* clk_rep_w u_clk_rep_c* clk_rep_c} {
  set box [[$block findInst [get_full_name [lindex [get_cells -hierarchical $pattern] 0]]] getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  place_pin -pin_name ${prefix}_in -layer $band_layer -location [list [expr {$left + 0.2}] $band_y]
  place_pin -pin_name ${prefix}_out -layer $band_layer -location [list [expr {$right - 0.2}] $band_y]
}
place_pin -pin_name core_clk -layer $band_layer -location [list [expr {$right + 0.6}] $band_y]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
