# Timing-driven placement of the leg and the end strip
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Tie cells
# Each load gets its own tie next to it; the end strip's ties are under dont_touch and stay.
# Synthesis takes ties of every threshold, and one LVT tie drove 50 loads over the whole die.
foreach vt {R L SL} {
  repair_tie_fanout TIELOx1_ASAP7_75t_$vt/L
  repair_tie_fanout TIEHIx1_ASAP7_75t_$vt/H
}

# Ties of the far tiles in the end strip
# A tie in the leg drove tile 7's repeater input over 480 um of wire, with 575 ps of slew against
# the tile's limit of 320. The ties of the tiles nearer the end strip than the leg stand there,
# under dont_touch, since repair otherwise moves a tie at a block's pin back to the nearest row of
# the leg and puts a buffer behind it.
set leg_right [expr {round([[odb::dbDoubleProperty_find $block leg_right] getValue] * $dbu)}]
set row_right [expr {round([[odb::dbDoubleProperty_find $block row_right] getValue] * $dbu)}]
set end_group [$block findGroup end_strip]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] ne "gae_tile"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] - $leg_right > $row_right - [$box xMax]} {
      $end_group addInst $inst
      $inst setLocation [expr {$row_right + round($macro_row_halo * $dbu)}] [$box yMin]
      $inst setDoNotTouch 1
      incr moved
      break
    }
  }
}
puts "ties moved to the end strip: $moved"

# Port buffers
# Sign-off wants a buffer, an inverter or a register at every port that switches. Synthesis buffers most
# ports, and the rest (the resets, handshakes that meet gates, outputs from gates) get one here,
# under dont_touch so that repair keeps it. The clocks and scan_en, which case
# analysis holds, are left out.
# A buffer on an AXI4 port stands in the port fence beside its pin and register. Outside it, the
# 256 read data buffers crowded the fence's west side, where global routing found 127% of what
# detailed routing can fill.
# An output whose net also drives another output's buffer (synthesis fans m_axi_wstrb[1] to [15]
# out of the port net of [0], and scan_out into s_axil_rdata[11]) gets a buffer of its own, and
# those loads move ahead of it. On the port net they put one port's outside load into another
# port's path, and the block's timing view then read m_axi_wstrb[3] and [17] about 260 ps later
# than the layout does.
set port_group [$block findGroup axi_port]
set buffered 0
set fenced 0
set separated 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  set name [$term getName]
  if {$net eq "NULL" || $name in {core_clk cfg_clk scan_en} || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  set shared {}
  if {[$term getIoType] eq "OUTPUT"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [llength [[$other getNet] getBTerms]] > 0} {
          lappend shared $iterm
          set bare 1
          break
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getMaster]
    if {[$term getIoType] eq "INPUT" && [$iterm isInputSignal] && ![regexp {^(BUF|HB|INV|SDF)} [$cell getName]]} {
      set bare 1
    }
    if {[$term getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp {^(BUF|HB|INV|TIE|SDF)} [$cell getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch $buffer
    incr buffered
    set feed [[[sta::sta_to_db_inst $buffer] findITerm A] getNet]
    foreach iterm $shared {
      $iterm disconnect
      $iterm connect $feed
      incr separated
    }
    if {[string match m_axi_* $name]} {
      $port_group addInst [sta::sta_to_db_inst $buffer]
      incr fenced
    }
  }
}
puts "ports given a buffer: $buffered, $fenced of them in the AXI4 port fence, $separated other ports' buffers moved off their nets"

# Electrical limits for repair
# The fanout limit also gives scan_en, which case analysis holds, its buffer tree. The slew limit
# keeps the edges that the router in the notch and the AXI4-Lite host see sharp.
set_max_fanout $max_fanout [current_design]
set_max_transition $max_output_slew [all_outputs]

# Global placement
global_placement -timing_driven -density $place_density

# Repair
# Nets of ports under case analysis are only buffered with -case_ports, and repair takes a net
# that case analysis holds for one without transitions, so scan_en's tree met only the fanout
# limit and broke the slew limit at over 100 pins. Its tree is built here with the enable live,
# as in shift, so that its buffers are legalized with the rest of the leg. Later stages keep it
# constant, so it is repaired with a margin for the routed wires: with none, one net of the tree
# (a buffer driving 15 others) reached 380 ps once routed, and with 30% 25 pins reached 358 ps.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $scan_enable_slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap

# Spare cells over the leg
source [file join [file dirname [info script]] .. spares.tcl]
set core [$block getCoreArea]
place_spares [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [[odb::dbDoubleProperty_find $block leg_right] getValue] [expr {[$core yMax] / double($dbu)}]]

# Legal placement
detailed_placement
check_placement -verbose

# Notch left empty
set leg_right [expr {round([[odb::dbDoubleProperty_find $block leg_right] getValue] * $dbu)}]
set notch_bottom [expr {round([[odb::dbDoubleProperty_find $block notch_bottom] getValue] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $leg_right && [$box yMax] > $notch_bottom} {
    incr intruders
  }
}
if {$intruders > 0} {
  error "$intruders cells stand in the notch"
}

global_connect
estimate_parasitics -placement

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v

# Leg utilization
# Standard cells with taps and the memories over the leg's core; the tile row and end strip are left out.
set leg_area [expr {[[odb::dbDoubleProperty_find $block leg_width] getValue] * [[odb::dbDoubleProperty_find $block leg_height] getValue]}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 flops 0 buffers 0 taps 0 slvt 0 end_strip_cells 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {$name eq "gae_tile"} {
    continue
  }
  if {[[$inst getBBox] xMin] >= $leg_right} {
    if {[$master getType] ne "CORE_WELLTAP"} {
      dict incr counts end_strip_cells
    }
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[regexp {^(S?DFF|SDF)} $name]} {dict incr counts flops}
  if {[regexp {^(BUF|HB)} $name]} {dict incr counts buffers}
  if {[string match *_SL $name]} {dict incr counts slvt}
}

# Reports
set report [open [file rootname $::env(STAGE_OUT)].rpt w]
puts $report [format "setup_wns_ss_ps %.1f" [worst_slack -max -corner slow]]
puts $report [format "setup_tns_ss_ps %.1f" [total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_ff_ps %.1f" [worst_slack -min -corner fast]]
puts $report [format "hold_tns_ff_ps %.1f" [total_negative_slack -min -corner fast]]
puts $report [format "leg_utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $leg_area}]]
puts $report [format "leg_core_area_um2 %.1f" $leg_area]
puts $report [format "leg_cell_area_um2 %.1f" $cell_area]
puts $report [format "leg_macro_area_um2 %.1f" $macro_area]
dict for {key value} $counts {
  puts $report "$key $value"
}
puts $report [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
close $report

# Where each unit went
# Mean position of each unit's cells, with the aggregation unit split into its parts.
set units {}
foreach inst [$block getInsts] {
  set parts [split [string map {\\ {}} [$inst getName]] .]
  if {[llength $parts] < 2 || [[$inst getMaster] isBlock]} {
    continue
  }
  set unit [lindex $parts 0]
  if {$unit eq "u_agg_unit" && [llength $parts] > 2} {
    set unit $unit.[regsub {\[.*} [lindex $parts 1] {}]
  }
  lassign [$inst getLocation] x y
  dict update units $unit entry {
    lassign [expr {[info exists entry] ? $entry : {0 0 0}}] count sum_x sum_y
    set entry [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
}
set unit_report [open [file rootname $::env(STAGE_OUT)]_units.rpt w]
puts $unit_report [format "%-32s %7s %9s %9s" unit cells x_um y_um]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count sum_x sum_y
  puts $unit_report [format "%-32s %7d %9.1f %9.1f" $unit $count \
    [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
}
close $unit_report

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
  > [file rootname $::env(STAGE_OUT)]_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance fanout} \
  > [file rootname $::env(STAGE_OUT)]_hold.rpt
