# Tile routing: global route with repair on its wires, antennas, detailed route
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_max_fanout $max_fanout [current_design]
set_max_transition $max_output_slew [all_outputs]
exclude_repeaters

# Clock band keep-out
# The floorplan leaves the band open over the two repeaters for the clock pins. All of each opening
# but a window around those pins is closed here, so no other net takes M6 tracks in the band.
foreach key {byte_rows result_rows band_rows} {
  set $key [[odb::dbIntProperty_find $block $key] getValue]
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom [expr {[$core yMin] + round((8 * $byte_rows + $result_rows) * $row_height * $dbu)}]
set band_top [expr {$band_bottom + round($band_rows * $row_height * $dbu)}]
set layer [$tech findLayer $band_layer]
set closed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box yMin] <= $band_bottom && [$box yMax] >= $band_top} {
    lappend closed [list [$box xMin] [$box xMax]]
  }
}
set windows {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer && [$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
        lappend windows [list [expr {[$box xMin] - round($band_window_x * $dbu)}] [expr {[$box yMin] - round($band_window_y * $dbu)}] \
          [expr {[$box xMax] + round($band_window_x * $dbu)}] [expr {[$box yMax] + round($band_window_y * $dbu)}]]
      }
    }
  }
}
set windows [lsort -integer -index 0 $windows]
set x [[$block getDieArea] xMin]
foreach span [concat [lsort -integer -index 0 $closed] [list [list [[$block getDieArea] xMax] 0]]] {
  lassign $span left right
  if {$left > $x} {
    set inside {}
    foreach window $windows {
      lassign $window window_left window_bottom window_right window_top
      if {($window_left + $window_right) / 2 > $x && ($window_left + $window_right) / 2 < $left} {
        lappend inside [list [expr {max($window_left, $x)}] $window_bottom [expr {min($window_right, $left)}] $window_top]
      }
    }
    if {[llength $inside] == 0} {
      error "band opening [expr {$x / double($dbu)}] to [expr {$left / double($dbu)}] um holds no clock pin"
    }
    set low [tcl::mathfunc::min {*}[lmap window $inside {lindex $window 1}]]
    set high [tcl::mathfunc::max {*}[lmap window $inside {lindex $window 3}]]
    odb::dbObstruction_create $block $layer $x $band_bottom $left $low
    odb::dbObstruction_create $block $layer $x $high $left $band_top
    set from $x
    foreach window $inside {
      if {[lindex $window 0] > $from} {
        odb::dbObstruction_create $block $layer $from $low [lindex $window 0] $high
      }
      set from [lindex $window 2]
    }
    if {$from < $left} {
      odb::dbObstruction_create $block $layer $from $low $left $high
    }
  }
  set x [expr {max($x, $right)}]
}

# Global route
# Overflow stops the stage here, since a congested route only gets worse in detail.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file [file rootname $::env(STAGE_OUT)].congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
set hop_registers [hop_registers]
set_dont_touch $hop_registers
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_touch $hop_registers
unset_case_analysis [get_ports w_scan_en]
repair_hold
set_case_analysis 0 [get_ports w_scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file rootname $::env(STAGE_OUT)].congestion.rpt
estimate_parasitics -global_routing

# Antennas
# The kit's technology LEF has no antenna rules, so the check normally finds nothing.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# Detailed route
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations -output_drc [file rootname $::env(STAGE_OUT)].drc.rpt -verbose 1
check_antennas -report_file [file rootname $::env(STAGE_OUT)].antenna.rpt
global_connect

# The database is written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUT)].spef
read_spef [file rootname $::env(STAGE_OUT)].spef
source [file join [file dirname [info script]] report.tcl]
