# Stage figures of the top, written beside the stage's database
set dbu [$block getDbUnitsPerMicron]
set leg_right [expr {round([[odb::dbDoubleProperty_find $block leg_right] getValue] * $dbu)}]
set leg_area [expr {[[odb::dbDoubleProperty_find $block leg_width] getValue] * [[odb::dbDoubleProperty_find $block leg_height] getValue]}]

# Cells of the leg
# Standard cells with taps and the memories count over the leg's core; fill, the tile row and the
# end strip are left out.
set counts [dict create cells 0 flops 0 buffers 0 clock_buffers 0 hold_cells 0 taps 0 fill 0 slvt 0 end_strip_cells 0]
set areas [dict create cells 0.0 taps 0.0 fill 0.0 hold 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {$name eq "gae_tile"} {
    continue
  }
  if {[[$inst getBBox] xMin] >= $leg_right} {
    if {[$master getType] ne "CORE_WELLTAP" && ![string match FILLER* $name]} {
      dict incr counts end_strip_cells
    }
    continue
  }
  switch -glob -- $name {
    TAPCELL* {set kind taps}
    FILLER* - DECAP* {set kind fill}
    default {set kind [expr {[$master isBlock] ? "macros" : "cells"}]}
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {$kind ne "cells"} {
    if {$kind ne "macros"} {
      dict incr counts $kind
    }
    continue
  }
  dict incr counts cells
  if {[string match SDF* $name]} {dict incr counts flops}
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      dict incr counts clock_buffers
    }
  }
  if {[string match *_SL $name]} {dict incr counts slvt}
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold_cells
    dict set areas hold [expr {[dict get $areas hold] + $area}]
  }
}

# Clock arrival at a pin, early and late, from the timer's report
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set report [open [file rootname $::env(STAGE_OUT)].rpt w]
puts $report [format "setup_wns_ss_ps %.1f" [worst_slack -max -corner slow]]
puts $report [format "setup_tns_ss_ps %.1f" [total_negative_slack -max -corner slow]]
puts $report [format "setup_wns_ff_ps %.1f" [worst_slack -max -corner fast]]
puts $report [format "hold_wns_ff_ps %.1f" [worst_slack -min -corner fast]]
puts $report [format "hold_tns_ff_ps %.1f" [total_negative_slack -min -corner fast]]
puts $report [format "hold_wns_ss_ps %.1f" [worst_slack -min -corner slow]]

# Clock arrival at the registers, the memories and the tiles
# Register figures are the earliest, mean and latest late arrival at the flops; memory and tile
# figures the earliest and latest pin.
set register_pins [dict create]
foreach clock {core_clk cfg_clk} {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[string match SDF* [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]]} {
      dict lappend register_pins $clock $pin
    }
  }
}
foreach corner {slow fast} {
  dict for {clock pins} $register_pins {
    set late {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
      if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> value]} {
        lappend late $value
      }
    }
    if {[llength $late] > 0} {
      puts $report [format "%s_registers_%s_ps %.1f %.1f %.1f" $clock $corner [tcl::mathfunc::min {*}$late] \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
    }
  }
  set pins [dict create memories {} tiles [get_pins -quiet u_tile_*/core_clk]]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $memory_clock_pins $master]} {
      foreach pin [dict keys [dict get $memory_clock_pins $master]] {
        dict lappend pins memories [get_pins [$inst getName]/$pin]
      }
    }
  }
  dict for {label group} $pins {
    set late {}
    foreach pin $group {
      lappend late [lindex [pin_arrival $pin $corner] 1]
    }
    set late [lsearch -all -inline -not $late {}]
    if {[llength $late] > 0} {
      puts $report [format "core_clk_%s_%s_ps %.1f %.1f" $label $corner [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
    }
  }
}

puts $report [format "leg_utilization_pct %.1f" \
  [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $leg_area}]]
puts $report [format "leg_core_area_um2 %.1f" $leg_area]
puts $report [format "leg_cell_area_um2 %.1f" [dict get $areas cells]]
puts $report [format "leg_tap_area_um2 %.1f" [dict get $areas taps]]
puts $report [format "leg_macro_area_um2 %.1f" [dict get $areas macros]]
puts $report [format "hold_area_um2 %.1f" [dict get $areas hold]]
puts $report [format "hold_area_pct %.2f" [expr {100 * [dict get $areas hold] / [dict get $areas cells]}]]
dict for {key value} $counts {
  puts $report "$key $value"
}
puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
  > [file rootname $::env(STAGE_OUT)]_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance fanout} \
  > [file rootname $::env(STAGE_OUT)]_hold.rpt
