# Stage figures, written beside the stage's database
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[[$block getCoreArea] area] / double($dbu) / $dbu}]

set counts [dict create cells 0 flops 0 buffers 0 clock_buffers 0 hold_cells 0 taps 0 fill 0 slvt 0]
set areas [dict create cells 0.0 taps 0.0 fill 0.0 hold 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  switch -glob -- $name {
    TAPCELL* {set kind taps}
    FILLER* - DECAP* {set kind fill}
    default {set kind cells}
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
  if {$kind ne "cells"} {
    continue
  }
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

set report [open [file rootname $::env(STAGE_OUT)].rpt w]
puts $report [format "setup_wns_ss_ps %.1f" [worst_slack -max -corner slow]]
puts $report [format "setup_tns_ss_ps %.1f" [total_negative_slack -max -corner slow]]
puts $report [format "setup_wns_ff_ps %.1f" [worst_slack -max -corner fast]]
puts $report [format "hold_wns_ff_ps %.1f" [worst_slack -min -corner fast]]
puts $report [format "hold_tns_ff_ps %.1f" [total_negative_slack -min -corner fast]]
puts $report [format "hold_wns_ss_ps %.1f" [worst_slack -min -corner slow]]

# Clock arrival at the registers, derates included
foreach corner {slow fast} {
  with_output_to_variable latency {report_clock_latency -corner $corner -digits 1}
  if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\s*\n\s*([-0-9.]+) skew} $latency -> early late skew]} {
    puts $report "clock_latency_${corner}_ps $early $late"
    puts $report "clock_skew_${corner}_ps $skew"
  }
}
puts $report [format "cell_area_um2 %.1f" [dict get $areas cells]]
puts $report [format "tap_area_um2 %.1f" [dict get $areas taps]]
puts $report [format "utilization_pct %.1f" [expr {100 * ([dict get $areas cells] + [dict get $areas taps]) / $core_area}]]
puts $report [format "hold_area_um2 %.1f" [dict get $areas hold]]
puts $report [format "hold_area_pct %.2f" [expr {100 * [dict get $areas hold] / [dict get $areas cells]}]]
dict for {key value} $counts {
  puts $report "$key $value"
}
puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $report
