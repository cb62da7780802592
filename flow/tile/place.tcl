# Tile placement: timing-driven global placement, repair, legal placement
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Electrical limits for repair
# The fanout limit also gives the scan enable its buffer tree. The slew limit keeps the edge that a
# neighbour's register sees at an output sharp.
set_max_fanout $max_fanout [current_design]
set_max_transition $max_output_slew [all_outputs]

# Chain input registers
# They keep their SLVT, which the hops' windows need and which the repairs here would trade for area
# while a hop still has slack before its hold cells.
set hop_registers [hop_registers]
set_dont_touch $hop_registers

# Global placement
global_placement -timing_driven -density $place_density

# Repair
# Repair passes over nets that case analysis holds, so the scan enable is freed for the electrical
# repair to get its buffer tree, and then held low again as the functional constraints have it.
estimate_parasitics -placement
unset_case_analysis [get_ports w_scan_en]
repair_design
set_case_analysis 0 [get_ports w_scan_en]
repair_timing -setup -skip_pin_swap

# Spare cells
source [file join [file dirname [info script]] .. spares.tcl]
place_spares

# Legal placement
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
unset_dont_touch $hop_registers

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v

# Reports
set report [open [file rootname $::env(STAGE_OUT)].rpt w]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[[$block getCoreArea] area] / double($dbu) / $dbu}]
set counts [dict create cells 0 flops 0 buffers 0 taps 0 slvt 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match SDF* $name]} {dict incr counts flops}
  if {[regexp {^(BUF|HB)} $name]} {dict incr counts buffers}
  if {[string match *_SL $name]} {dict incr counts slvt}
}
puts $report [format "setup_wns_ss_ps %.1f" [worst_slack -max -corner slow]]
puts $report [format "setup_tns_ss_ps %.1f" [total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_ff_ps %.1f" [worst_slack -min -corner fast]]
puts $report [format "hold_tns_ff_ps %.1f" [total_negative_slack -min -corner fast]]
puts $report [format "utilization_pct %.1f" [expr {100 * $cell_area / $core_area}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
dict for {key value} $counts {
  puts $report "$key $value"
}
puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $report
