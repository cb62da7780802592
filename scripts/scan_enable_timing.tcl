# Settling of scan_en at every scan enable of the flat design, one corner a session
source [file join [file dirname [info script]] flat_setup.tcl]

if {[llength $corners] != 1} {
  error "one corner a session, got $corners"
}
set corner [lindex $corners 0]
set stated [dict create max [expr {$::env(SCAN_EN_WAIT_PS)}] min [expr {$::env(SCAN_EN_HOLD_PS)}]]

# Clocks and scan_en
# The mode constraints hold scan_en constant, so its paths are timed here with the functional
# constraints and scan_en changing at a core_clk edge at the pins.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_tile_*/w_scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]

# Scan enables
# Flip-flops and clock gates alike take the enable on pin SE. A spare flip-flop has its SE tied
# off and stays out of the count.
set expected [dict create]
set tied 0
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set drivers [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
  set tie [expr {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]}]
  if {$net eq "" || $tie} {
    incr tied
    continue
  }
  dict set expected [get_full_name $pin] [expr {[string match ICG* [get_property $cell ref_name]] ? "gate" : "flop"}]
}
if {[dict size $expected] == 0} {
  error "no scan enable pins found"
}

# Latest and earliest arrival at each enable
# The wait from a change of scan_en to the next edge that may capture is that edge less the setup
# slack. The change must also come after the edge before it by as much as the hold slack is short.
set kinds [dict create]
dict for {pin kind} $expected {
  dict incr kinds $kind
}
set verdict PASS
puts "scan enable timing at [string toupper $corner], scan_en changing at a core_clk edge at the pins"
puts "constraints: $::env(FLAT_SDC) with scan_en and u_tile_*/w_scan_en free"
foreach line $basis {
  puts $line
}
puts $parasitic_note
if {$parasitic_faults > 0} {
  set verdict FAIL
}
puts "tied off (spares): $tied"
foreach delay {max min} {
  set path_ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -scenes $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached [dict create]
  set found [dict create flop 0 gate 0]
  set worst_arrival [dict create flop {} gate {}]
  set worst {}
  foreach path_end $path_ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $expected $endpoint] || [dict exists $reached $endpoint]} {
      continue
    }
    set kind [dict get $expected $endpoint]
    set arrival [get_property $path_end arrival]
    set slack [get_property $path_end slack]
    dict set reached $endpoint 1
    dict incr found $kind
    if {$delay eq "max"} {
      set need [expr {[get_property [get_property $path_end endpoint_clock] period] - $slack}]
      set first [expr {[dict get $worst_arrival $kind] eq "" || $arrival > [lindex [dict get $worst_arrival $kind] 0]}]
    } else {
      set need [expr {max(0.0, -$slack)}]
      set first [expr {[dict get $worst_arrival $kind] eq "" || $arrival < [lindex [dict get $worst_arrival $kind] 0]}]
    }
    if {$first} {
      dict set worst_arrival $kind [list $arrival $endpoint]
    }
    if {$worst eq "" || $need > [lindex $worst 0]} {
      set worst [list $need $endpoint [get_full_name [get_property $path_end endpoint_clock]]]
    }
  }

  # Report
  set word [expr {$delay eq "max" ? "latest" : "earliest"}]
  puts "$word arrival:"
  foreach kind {flop gate} {
    set label [expr {$kind eq "flop" ? "flip-flop enables" : "clock-gate test enables"}]
    puts "  $label: [dict get $found $kind] of [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] reached"
    if {[dict get $worst_arrival $kind] ne ""} {
      lassign [dict get $worst_arrival $kind] arrival pin
      puts [format "  %s arrival at %s: %.1f ps (%s)" $word $label $arrival $pin]
    }
  }
  set missing [lmap pin [dict keys $expected] {expr {[dict exists $reached $pin] ? [continue] : $pin}}]
  if {[llength $missing] > 0} {
    puts "  not reached: [llength $missing], first [lrange $missing 0 4]"
    set verdict FAIL
  }
  if {$worst eq ""} {
    puts "  no path from scan_en"
    set verdict FAIL
    continue
  }
  lassign $worst need pin clock
  set limit [dict get $stated $delay]
  set name [expr {$delay eq "max" ? "wait from a change of scan_en to the next edge" : "hold of scan_en after an edge"}]
  puts [format "  %s: %.1f ps (%s, %s), stated %.1f ps" $name $need $pin $clock $limit]
  if {$need > $limit} {
    set verdict FAIL
  }
}
puts "scan enable timing $corner: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
