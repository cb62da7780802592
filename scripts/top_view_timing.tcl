# Worst setup and hold at every port of the top, timed from its layout or from its own view, at one corner in one mode
set method $::env(TOP_TIMING_METHOD)
set corner $::env(TOP_TIMING_CORNER)
set mode $::env(TOP_TIMING_MODE)
set tag [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(TOP_TIMING_OUT)

foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib.gz
  }
}

# The top's layout, with the tiles as their views
if {$method eq "top"} {
  foreach macro {fakeregfile_64x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
  }
  read_liberty $::env(TOP_TIMING_TILE_LIB)
  read_db $::env(TOP_TIMING_DB)
  read_spef $::env(TOP_TIMING_SPEF)
}

# The top's own view in a shell of its ports
# The shell's ports take the netlist's declarations, so buses keep their ranges.
if {$method eq "view"} {
  read_liberty $::env(TOP_TIMING_VIEW_LIB)
  set channel [open $::env(TOP_TIMING_NETLIST)]
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range port]} {
      lappend declarations [list $direction [string trim $range] $port]
    } elseif {[llength $declarations] > 0 && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $channel
  if {[llength $declarations] == 0} {
    error "no port declarations in $::env(TOP_TIMING_NETLIST)"
  }
  set shell [file rootname $out].shell.v
  set channel [open $shell w]
  puts $channel "// Written by scripts/top_view_timing.tcl from the port declarations of $::env(TOP_TIMING_NETLIST)"
  puts $channel "module mamey_gae_shell ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
  foreach entry $declarations {
    lassign $entry direction range port
    puts $channel "  $direction $range $port;"
  }
  puts $channel "  mamey_gae u_block ([join [lmap entry $declarations {format {.%s(%s)} [lindex $entry 2] [lindex $entry 2]}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $shell
  link_design mamey_gae_shell
}

# Constraints of the mode with plain port delays
# The port delays count from the clock's ideal edge here, and the comparison adds the clock
# arrival at the register that the budgets count from, the one nearest the mean. On the view's side the
# lines on the memories and the tiles are left out, since those are inside the view. The view's
# delay arcs carry no derate, so the mode's own derates apply to them, as they do to the tile's
# views in the top.
set channel [open $::env(TOP_TIMING_SDC)]
set lines [split [read $channel] \n]
close $channel
set sdc [file rootname $out].sdc
set channel [open $sdc w]
puts $channel "# Written by scripts/top_view_timing.tcl from $::env(TOP_TIMING_SDC), port delays from the ideal edge"
foreach line $lines {
  set line [regsub -all {\[at_mean_arrival ([a-z_]+)\]} $line {[list -clock \1]}]
  # Files that the constraints source are named from the original.
  set line [string map [list {[info script]} "{$::env(TOP_TIMING_SDC)}"] $line]
  if {$method eq "view" && [regexp {u_tile_|get_lib_cells} $line]} {
    continue
  }
  puts $channel $line
}
close $channel
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set channel [open $out w]
puts $channel [join {method mode corner port direction check slack start end} \t]

# Early and late clock arrival at the budgets' reference register, from the layout only
if {$method eq "top"} {
  foreach clock {core_clk cfg_clk} {
    set pin [lindex [at_mean_arrival $clock] 3]
    with_output_to_variable text {report_arrival -digits 2 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    foreach side {early late} {
      puts $channel [join [list $method $mode $corner $clock clock reference_$side [set $side] [get_full_name $pin] -] \t]
    }
  }
}

set start_time [clock seconds]
set count 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in {core_clk cfg_clk}} {
    continue
  }
  set direction [get_property [get_ports $port] direction]
  if {$direction ni {input output}} {
    continue
  }
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set path_ends [find_timing_paths $option [get_ports $port] -path_delay $delay -group_path_count 1]
    if {[llength $path_ends] == 0} {
      puts $channel [join [list $method $mode $corner $port $direction $check - - -] \t]
      continue
    }
    set worst [lindex $path_ends 0]
    foreach path_end $path_ends {
      if {[get_property $path_end slack] < [get_property $worst slack]} {
        set worst $path_end
      }
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts $channel [join [list $method $mode $corner $port $direction $check [format %.2f [get_property $worst slack]] $start $end] \t]
  }
  incr count
}
close $channel
puts "top view timing $method $mode $corner: $count ports in [expr {[clock seconds] - $start_time}] s"
