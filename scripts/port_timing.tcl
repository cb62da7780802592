# Worst setup and hold of each port group of the top, with the tiles as their views, at one corner
# One corner a session, as sign-off times it: with two loaded, the port budgets' reference pin is
# chosen for both and read 49 ps worse on m_axi_rready at SS.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners [list $::env(PORT_CORNER)]

define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {R L SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }
  }
  foreach macro {fakeregfile_64x64 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  read_liberty -corner $corner $::env(PORT_TILE_LIB_$tag)
}
read_verilog $::env(PORT_NETLIST)
link_design mamey_gae
foreach corner $corners {
  read_spef -corner $corner $::env(PORT_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# Port groups, their clock, the outside delay of the constraints and the time that this leaves
# inside the block (ps): the period less the outside delay and the 25 ps of uncertainty, 454 ps on
# AXI4 and 763 ps on AXI4-Lite at the 769 ps grade. The scan ports get a fifth of the period outside.
proc inside {clock outside} {
  expr {int(round([get_property [get_clocks $clock] period] - $outside - 25))}
}
set groups [list \
  "AXI4 inputs" [get_ports -filter "direction == input" m_axi_*] core_clk 290 [inside core_clk 290] \
  "AXI4 outputs" [get_ports -filter "direction == output" m_axi_*] core_clk 290 [inside core_clk 290] \
  "AXI4-Lite inputs" [get_ports -filter "direction == input" s_axil_*] cfg_clk 750 [inside cfg_clk 750] \
  "AXI4-Lite outputs, irq" [get_ports -filter "direction == output" {s_axil_* irq}] cfg_clk 750 [inside cfg_clk 750] \
  "scan_in" [get_ports scan_in] core_clk 166 "" \
  "scan_out" [get_ports scan_out] core_clk 166 ""]

# Port delays against the mean clock arrival
# The budgets count from the mean clock arrival at the registers. The constraints say this with a
# reference pin, the register nearest the mean, but the timer then takes that register's own
# derated arrival: early, with the common part of the trees credited back, when it captures an
# output, and late when it launches an input. On c4036b5 at SS that put the AXI4 outputs 2.0 ps and
# the inputs 37.6 ps after the mean of 536.9 ps. Sign-off's timer takes the late arrival both ways. So each port's delays are set again here
# from the clock's edge moved by the mean. PORT_REFERENCE=register keeps the constraints' delays,
# which the reference check below must then fail.
set reference [expr {[info exists ::env(PORT_REFERENCE)] ? $::env(PORT_REFERENCE) : "mean"}]
if {$reference ni {mean register}} {
  puts "port timing: FAIL (PORT_REFERENCE is $reference, not mean or register)"
  exit 1
}
set means {}
foreach clock {core_clk cfg_clk} {
  dict set means $clock [mean_clock_arrival $clock]
  if {[dict get $means $clock] <= 0} {
    puts "port timing: FAIL (no propagated arrival at the registers of $clock)"
    exit 1
  }
}
if {$reference eq "mean"} {
  foreach {name ports clock outside inside} $groups {
    set mean [dict get $means $clock]
    if {[get_property [lindex $ports 0] direction] eq "input"} {
      set_input_delay -clock $clock -max [expr {$outside + $mean}] $ports
      set_input_delay -clock $clock -min $mean $ports
    } else {
      set_output_delay -clock $clock -max [expr {$outside - $mean}] $ports
      set_output_delay -clock $clock -min [expr {-$mean}] $ports
    }
  }
}

# Clock reference of a path as it was timed, from its report (ps)
# An input's external delay line holds its launch edge, the reference and the outside delay. An
# output's holds the required time, which adds the capture edge, the uncertainty and the reference
# and takes off the outside delay. Each is read back against the mean.
proc timed_reference {port direction check outside} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  with_output_to_variable report [list report_checks $option $port -path_delay $delay -format full -digits 3]
  set number {(-?[0-9]+\.[0-9]+)}

  # The report can hold a path of another group first, such as the reset's maximum delay into the
  # AXI4 valid outputs, which has no clock edge: keep the first path that is timed from a clock.
  set text ""
  foreach path [lrange [split [string map [list "Startpoint:" \x01] $report] \x01] 1 end] {
    if {[regexp -line "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)" $path]} {
      set text $path
      break
    }
  }
  set edges [regexp -all -inline -line "^\\s*$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)" $text]
  if {![regexp -line "^\\s*$number\\s+$number\\s+\[v^\]?\\s*$direction external delay" $text -> external_delay external_time]} {
    return ""
  }
  if {$direction eq "input"} {
    if {[llength $edges] < 4} { return "" }
    return [expr {$external_time - [lindex $edges 2] - ($check eq "setup" ? $outside : 0)}]
  }
  if {[llength $edges] < 8 || ![regexp -line "^\\s*$number\\s+$number\\s+clock uncertainty" $text -> uncertainty]} {
    return ""
  }
  return [expr {$external_time - [lindex $edges 6] - $uncertainty + ($check eq "setup" ? $outside : 0)}]
}

set corner [lindex $corners 0]
puts "port timing at $corner, mode $::env(PORT_MODE) ($::env(PORT_SDC)), tiles by their views, ports against the $reference"
puts "mean clock arrival at $corner: [join [lmap {clock mean} $means {format "%s %.1f ps" $clock $mean}] {, }]"
puts [format "%-24s %6s %10s %10s %12s %20s" group ports setup_$corner hold_$corner inside_used reference_setup_hold]
set missing 0
set off_mean {}
foreach {name ports clock outside inside} $groups {
  set direction [get_property [lindex $ports 0] direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set row [list $name [llength $ports]]
  set timed {}
  set worst_setup ""
  foreach {check delay} {setup max hold min} {
    set path_ends [find_timing_paths $option $ports -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $path_ends] == 0} {
      lappend row -
      lappend timed -
      continue
    }
    set worst [lindex $path_ends 0]
    foreach path_end $path_ends {
      if {[get_property $path_end slack] < [get_property $worst slack]} {
        set worst $path_end
      }
    }
    set slack [get_property $worst slack]
    lappend row [format %.1f $slack]
    if {$check eq "setup"} {
      set worst_setup $slack
      set worst_path "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
    }

    # The reference is read on the worst path's own port.
    set port [get_property $worst [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
    set at [timed_reference [get_full_name $port] $direction $check $outside]
    if {$at eq ""} {
      lappend timed ?
      lappend off_mean "$name $check (report not read)"
    } else {
      lappend timed [format %.1f $at]
      if {abs($at - [dict get $means $clock]) > 0.01} {
        lappend off_mean "$name $check [format %.1f $at]"
      }
    }
  }
  if {[lsearch -exact [lrange $row 2 end] -] >= 0 && [string match AXI* $name]} {
    incr missing
  }
  lappend row [expr {$inside ne "" && $worst_setup ne "" ? [format "%.1f of %d" [expr {$inside - $worst_setup}] $inside] : "-"}]
  lappend row [join $timed " "]
  puts [format "%-24s %6s %10s %10s %12s %20s" {*}$row]
  if {$worst_setup ne ""} {
    puts "    worst setup: $worst_path"
  }
  unset -nocomplain worst_path
}

set faults {}
if {$missing} {
  lappend faults "$missing AXI groups without a path"
}
if {[llength $off_mean]} {
  lappend faults "clock reference off the mean: [join $off_mean {, }]"
}
puts "port timing $corner: [expr {[llength $faults] ? "FAIL ([join $faults {; }])" : "PASS"}]"
exit [expr {[llength $faults] > 0}]
