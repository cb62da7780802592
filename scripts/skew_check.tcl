# Clock arrival at every register of the flat design, at one corner a session
source [file join [file dirname [info script]] flat_setup.tcl]

set corner [lindex $corners 0]
set target $::env(SKEW_TARGET)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Register clock pins by level
# Memories are left out: they are no sinks of the tree.
set memories [dict create]
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *] {
  dict set memories [get_full_name $cell] 1
}
proc arrivals {clock} {
  set result [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[dict exists $::memories [file dirname $name]]} {
      continue
    }
    set level [expr {[regexp {^(u_tile_[0-9]+)/} $name -> tile] ? $tile : "top"}]
    dict lappend result $level [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $result
}

proc spread {values} {
  set late [lmap value $values {lindex $value 0}]
  set early [lmap value $values {lindex $value 1}]
  set sum 0.0
  foreach value $late {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$early]]
}

proc print_row {label values} {
  lassign [spread $values] count earliest latest mean
  puts [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" $label $count $earliest $latest $mean [expr {$latest - $earliest}]]
}

puts "skew check at $corner, mode $::env(FLAT_MODE) ($::env(FLAT_SDC)), clocks propagated"
foreach line $basis {
  puts $line
}
puts $parasitic_note
if {$estimated ne ""} {
  puts "ESTIMATE: [join [lmap level $estimated {string cat $level " parasitics from placement"}] {, }], so these figures are no sign-off"
}

# A top without a tree drives its registers straight from the clock port
set port_net [get_nets -quiet core_clk]
if {$port_net ne ""} {
  set direct [llength [get_pins -quiet -of_objects $port_net -filter "direction == input"]]
  puts "core_clk port net: $direct loads on it directly[expr {$direct > 64 ? ", so the top has no clock tree yet" : ""}]"
}

set failures $parasitic_faults
set core [arrivals core_clk]
if {[dict size $core] == 0} {
  error "no core_clk register found"
}
puts "core_clk arrival of the rising edge at the registers (ps, late arrivals)"
puts [format "%-10s %9s %9s %9s %9s %9s" level registers earliest latest mean spread]
set all {}
foreach level [lsort -dictionary [dict keys $core]] {
  print_row $level [dict get $core $level]
  lappend all {*}[dict get $core $level]
}
print_row all $all
foreach level [concat top $tiles] {
  if {![dict exists $core $level]} {
    puts "no core_clk register found in $level"
    incr failures
  }
}
lassign [spread $all] count earliest latest mean early_earliest
set skew [expr {$latest - $earliest}]
puts [format "core_clk skew: %.1f ps over %d registers (%.1f ps with the early and late derates), target %.0f ps" \
  $skew $count [expr {$latest - $early_earliest}] $target]
if {$skew > $target} {
  incr failures
}

# cfg_clk against core_clk in the leg
set cfg [arrivals cfg_clk]
if {![dict exists $cfg top]} {
  error "no cfg_clk register found in the leg"
}
puts "cfg_clk against core_clk at the leg's registers (ps, late arrivals)"
puts [format "%-10s %9s %9s %9s %9s %9s" clock registers earliest latest mean spread]
print_row cfg_clk [dict get $cfg top]
print_row core_clk [dict get $core top]
set both [concat [dict get $cfg top] [dict get $core top]]
print_row both $both
lassign [spread [dict get $cfg top]] - - - cfg_mean
lassign [spread [dict get $core top]] - - - core_mean
lassign [spread $both] - both_earliest both_latest
set leg_spread [expr {$both_latest - $both_earliest}]
puts [format "cfg_clk mean arrival %+.1f ps from core_clk's, spread over both %.1f ps, target %.0f ps" \
  [expr {$cfg_mean - $core_mean}] $leg_spread $target]
if {$leg_spread > $target} {
  incr failures
}

set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
if {$estimated ne ""} {
  set verdict "$verdict (estimate)"
}
puts "skew check $corner: $verdict"
exit [expr {$failures > 0}]
