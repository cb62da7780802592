# core_clk arrival at the top's registers by branch of its tree, at one corner a session

proc fail {message} {
  puts "skew branches: FAIL ($message)"
  exit 1
}

foreach name {FLAT_SDC SKEW_BRANCHES_DEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name: no file [expr {[info exists ::env($name)] ? $::env($name) : {given}}]"
  }
}
if {[catch {source [file join [file dirname [info script]] flat_setup.tcl]} message]} {
  fail $message
}
set corner [lindex $corners 0]
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set path_count [expr {[info exists ::env(SKEW_BRANCHES_PATHS)] ? $::env(SKEW_BRANCHES_PATHS) : 20}]

# Placement of the top's cells
# The timer is linked from the netlists alone, so places come from the top's DEF. Names are
# compared without their escapes, which the DEF and the timer write differently.
set places [dict create]
set def [open $::env(SKEW_BRANCHES_DEF)]
set dbu 0
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[string match "COMPONENTS *" $line]} {
    break
  }
}
set in_components [expr {![eof $def]}]
while {$in_components && [gets $def line] >= 0} {
  if {[string match "END COMPONENTS*" $line]} {
    set in_components 0
    break
  }
  if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name master x y]} {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      dict set places [string map {\\ {}} $name] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  } elseif {![regexp {^\s*- \S+ \S+ ;} $line]} {
    close $def
    fail "unparsed DEF component line: [string range $line 0 100]"
  }
}
close $def
if {$in_components} {
  fail "$::env(SKEW_BRANCHES_DEF) ends inside its COMPONENTS"
}
if {$dbu == 0 || [dict size $places] == 0} {
  fail "no placed components in $::env(SKEW_BRANCHES_DEF)"
}

proc place_of {cell} {
  set key [string map {\\ {}} [get_full_name $cell]]
  return [expr {[dict exists $::places $key] ? [dict get $::places $key] : {}}]
}

# Register clock pins of the top
# Tile registers and the memories are left out, as in the skew check.
set registers [dict create]
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[regexp {^u_tile_[0-9]+/} $name] || [string match fake* [get_property $cell ref_name]]} {
    continue
  }
  dict set registers $name [get_property $pin arrival_max_rise]
}
if {[dict size $registers] == 0} {
  fail "no core_clk register found in the top"
}

# Tree walk from the port
# Every net below core_clk gets its parent, depth in cells, the clock gate above it and its
# branch. The chain of single loads from the port (delay buffers, the tree builder's root) ends
# at the first net that fans out, whose loads start the first-level branches.
set port_net [get_nets -of_objects [get_ports core_clk]]
set port_name [get_full_name $port_net]
set nets [dict create $port_name [dict create parent {} input {} driver core_clk depth 0 gate {} branch {} sub {} kind chain]]
set sinks [dict create]
set others [dict create]
set queue [list $port_net]
set root_nets {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set net_name [get_full_name $net]
  set info [dict get $nets $net_name]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[dict get $info kind] eq "chain" && $net_name ne $port_name && [llength $loads] > 1} {
    dict set nets $net_name kind root
    dict set info kind root
    lappend root_nets $net_name
  }
  foreach pin $loads {
    set pin_name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical]} {
      dict set sinks $pin_name [list $net_name hierarchy]
      continue
    }
    set ref [get_property $cell ref_name]
    if {[dict exists $registers $pin_name]} {
      dict set sinks $pin_name [list $net_name register]
      continue
    }
    if {[string match fake* $ref]} {
      dict set sinks $pin_name [list $net_name memory]
      continue
    }
    if {![regexp {^(BUF|HB|ICG)} $ref] || ([string match ICG* $ref] && [get_property $pin lib_pin_name] ne "CLK")} {
      dict incr others "$ref/[get_property $pin lib_pin_name]"
      continue
    }
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set child [expr {$output eq "" ? "" : [get_nets -quiet -of_objects $output]}]
    if {$child eq "" || [dict exists $nets [get_full_name $child]]} {
      continue
    }
    set child_name [get_full_name $child]
    set gate [expr {[string match ICG* $ref] ? [get_full_name $cell] : [dict get $info gate]}]
    switch [dict get $info kind] {
      chain {
        set kind chain
        set branch {}
        set sub {}
      }
      root {
        set kind branch
        set branch $child_name
        set sub {}
      }
      default {
        set kind below
        set branch [dict get $info branch]
        set sub [expr {[dict get $info sub] eq "" ? $child_name : [dict get $info sub]}]
      }
    }
    dict set nets $child_name [dict create parent $net_name input $pin_name driver [get_full_name $output] \
      depth [expr {[dict get $info depth] + 1}] gate $gate branch $branch sub $sub kind $kind]
    lappend queue $child
  }
}
if {[llength $root_nets] == 0} {
  fail "core_clk fans out nowhere below its port"
}

# Registers by branch
# A register hung straight on the chain or on a root net is its own branch, named by that net.
proc branch_of {net_name level} {
  set info [dict get $::nets $net_name]
  switch [dict get $info kind] {
    chain - root {
      return "$net_name (direct)"
    }
    branch {
      return [expr {$level == 1 ? $net_name : "$net_name (direct)"}]
    }
  }
  return [dict get $info [expr {$level == 1 ? "branch" : "sub"}]]
}

set reached [dict create]
dict for {pin entry} $sinks {
  lassign $entry net_name kind
  if {$kind eq "register"} {
    dict set reached $pin $net_name
  }
}
set missing {}
foreach pin [dict keys $registers] {
  if {![dict exists $reached $pin]} {
    lappend missing $pin
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] registers of the top not found below core_clk, first [lrange $missing 0 2]"
}

proc summary {pins} {
  set values [lmap pin $pins {dict get $::registers $pin}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $earliest $latest [expr {$sum / [llength $values]}] [expr {$latest - $earliest}]]
}

proc bounding_box {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set place [place_of [get_cells -of_objects [get_pins $pin]]]
    if {$place eq ""} {
      fail "no place in the DEF for [file dirname $pin]"
    }
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  return [format "(%.0f %.0f)-(%.0f %.0f)" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set header [format "%9s %9s %9s %9s %9s" registers earliest latest mean spread]
proc row {label pins {extra ""}} {
  lassign [summary $pins] count earliest latest mean spread
  puts [format "%-48s %9d %9.1f %9.1f %9.1f %9.1f  %s" $label $count $earliest $latest $mean $spread $extra]
}

proc group_by {script} {
  set groups [dict create]
  dict for {pin net_name} $::reached {
    dict lappend groups [uplevel 1 [list apply [list {pin net_name} $script] $pin $net_name]] $pin
  }
  return $groups
}

puts "skew branches at $corner, mode $::env(FLAT_MODE) ($::env(FLAT_SDC)), clocks propagated"
foreach line $basis {
  puts $line
}
puts "places: $::env(SKEW_BRANCHES_DEF)"
puts $parasitic_note
if {$estimated ne ""} {
  puts "ESTIMATE: [join [lmap level $estimated {string cat $level " parasitics from placement"}] {, }], so these figures are no sign-off"
}
set failures $parasitic_faults
if {[dict size $others] > 0} {
  puts "other loads on core_clk's tree, not followed: [dict get $others]"
}
puts "core_clk late arrival of the rising edge at the top's registers (ps), boxes in um"
puts [format "%-48s %s" all $header]
row all [dict keys $reached]

# First-level branches
foreach root $root_nets {
  set driver [dict get $nets $root driver]
  puts ""
  puts "(a) first-level branches below [file dirname $driver] (net $root, [dict get $nets $root depth] cells from the port)"
  puts [format "%-48s %s  %s" branch $header "sink box"]
  set groups [group_by {branch_of $net_name 1}]
  foreach branch [lsort -dictionary [dict keys $groups]] {
    row $branch [dict get $groups $branch] [bounding_box [dict get $groups $branch]]
  }
}

# Second-level branches
puts ""
puts "(a) second-level branches, under the first-level branch named"
puts [format "%-48s %s  %-24s %s" branch $header "sink box" "under"]
set groups [group_by {list [branch_of $net_name 2] [branch_of $net_name 1]}]
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key sub branch
  row $sub [dict get $groups $key] [format "%-24s %s" [bounding_box [dict get $groups $key]] $branch]
}

# Latest leaves
puts ""
puts "the ten leaf nets with the latest mean, their driver and the driver's parent"
puts [format "%-48s %s  %-40s %s" net $header driver parent]
set groups [group_by {set net_name}]
set leaves [lsort -real -decreasing -index 1 [lmap net_name [dict keys $groups] {
  list $net_name [lindex [summary [dict get $groups $net_name]] 3]
}]]
foreach entry [lrange $leaves 0 9] {
  set net_name [lindex $entry 0]
  set info [dict get $nets $net_name]
  set driver [get_pins [dict get $info driver]]
  set parent [dict get $info parent]
  set parent_driver [dict get $nets $parent driver]
  set parent_ref [expr {$parent_driver eq "core_clk" ? "port" : [get_property [get_cells -of_objects [get_pins $parent_driver]] ref_name]}]
  row $net_name [dict get $groups $net_name] [format "%-40s %s" "[get_property [get_cells -of_objects $driver] ref_name] [llength [get_pins -of_objects [get_nets $net_name] -filter {direction == input}]] loads" \
    "[file dirname $parent_driver] $parent_ref"]
}

# Parents of the leaves
# A memory clock pin hangs on a copy of a leaf buffer, driven from the leaf's own input, so it
# loads the parent's driver.
set memory_nets [dict create]
dict for {pin entry} $sinks {
  if {[lindex $entry 1] eq "memory"} {
    dict set memory_nets [lindex $entry 0] 1
  }
}
puts ""
puts "the ten nets above the leaves with the latest mean, their driver, its loads and delay"
puts [format "%-48s %s  %-24s %6s %8s %8s" net $header driver loads memories delay]
set groups [group_by {dict get $::nets $net_name parent}]
set parents [lsort -real -decreasing -index 1 [lmap net_name [dict keys $groups] {
  list $net_name [lindex [summary [dict get $groups $net_name]] 3]
}]]
foreach entry [lrange $parents 0 9] {
  set net_name [lindex $entry 0]
  set info [dict get $nets $net_name]
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set memory_loads 0
  foreach load $loads {
    set output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    if {$output ne "" && [dict exists $memory_nets [get_full_name [get_nets -of_objects $output]]]} {
      incr memory_loads
    }
  }
  set ref port
  set delay 0.0
  if {[dict get $info input] ne ""} {
    set ref [get_property [get_cells -of_objects [get_pins [dict get $info driver]]] ref_name]
    set delay [expr {[get_property [get_pins [dict get $info driver]] arrival_max_rise] \
      - [get_property [get_pins [dict get $info input]] arrival_max_rise]}]
  }
  row $net_name [dict get $groups $net_name] [format "%-24s %6d %8d %8.1f" $ref [llength $loads] $memory_loads $delay]
}

# Depth
puts ""
puts "cells from the port to the register"
puts [format "%-48s %s" depth $header]
set groups [group_by {dict get $::nets $net_name depth}]
foreach depth [lsort -integer [dict keys $groups]] {
  row $depth [dict get $groups $depth]
}

# Gated against ungated
puts ""
puts "(b) registers behind a clock gate and the others"
puts [format "%-48s %s" sinks $header]
set groups [group_by {expr {[dict get $::nets $net_name gate] eq "" ? "ungated" : "gated"}}]
foreach kind {ungated gated} {
  if {[dict exists $groups $kind]} {
    row $kind [dict get $groups $kind]
  }
}
set groups [group_by {dict get $::nets $net_name gate}]
dict unset groups {}
set gates [lsort -real -decreasing -index 1 [lmap gate [dict keys $groups] {
  list $gate [lindex [summary [dict get $groups $gate]] 3]
}]]
puts ""
puts "the ten clock gates with the latest mean, their clock pin, and their output"
puts [format "%-48s %s  %9s %9s" gate $header "gate CLK" "gate GCLK"]
foreach entry [lrange $gates 0 9] {
  set gate [lindex $entry 0]
  set clock_in [get_property [get_pins $gate/CLK] arrival_max_rise]
  set clock_out [get_property [get_pins $gate/GCLK] arrival_max_rise]
  row $gate [dict get $groups $gate] [format "%9.1f %9.1f" $clock_in $clock_out]
}

# Memory clock pins against their launching registers
# Each memory input is checked against one of its clock pins, which the library's check arcs
# name, and the registers in its fan-in launch into that pin's samples.
puts ""
puts "(c) memory clock pins against the mean arrival of the registers that launch into the inputs they sample"
puts [format "%-44s %9s %9s %9s %9s %9s" pin arrival registers mean latest difference]
set memory_rows 0
foreach cell [lsort -dictionary [lmap cell [get_cells -filter "ref_name =~ fake*" *] {get_full_name $cell}]] {
  set sampled [dict create]
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    foreach edge [get_timing_edges -to $pin] {
      set from [get_property $edge from_pin]
      if {[get_full_name [get_cells -of_objects $from]] eq $cell} {
        dict lappend sampled [get_full_name $from] $pin
      }
    }
  }
  if {[dict size $sampled] == 0} {
    fail "no clocked input found on $cell"
  }
  foreach clock_pin [lsort [dict keys $sampled]] {
    set launchers {}
    foreach start [get_fanin -to [dict get $sampled $clock_pin] -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[dict exists $registers $name]} {
        lappend launchers $name
      }
    }
    set arrival [get_property [get_pins $clock_pin] arrival_max_rise]
    if {[llength $launchers] == 0} {
      puts [format "%-44s %9.1f %9d" $clock_pin $arrival 0]
      continue
    }
    lassign [summary [lsort -unique $launchers]] count - latest mean
    puts [format "%-44s %9.1f %9d %9.1f %9.1f %+9.1f" $clock_pin $arrival $count $mean $latest [expr {$arrival - $mean}]]
    incr memory_rows
  }
}
if {$memory_rows == 0} {
  fail "no memory clock pin with launching registers"
}

# Clock paths of the latest and earliest registers
# The launch path of the worst path from each register shows its clock expanded; every line up to
# the register's clock pin must be read, and the pin's arrival must match.
# A register whose outputs reach no endpoint has no path from it, and the report of an
# unconstrained one leaves its clock unexpanded, so its stages come from the tree walk and the
# pins' own arrivals and slews.
proc walked_path {pin} {
  set net_name [dict get $::reached $pin]
  set points [list $pin]
  while {$net_name ne ""} {
    set info [dict get $::nets $net_name]
    set points [linsert $points 0 {*}[lsearch -all -inline -not [list [dict get $info input] [dict get $info driver]] {}]]
    set net_name [dict get $info parent]
  }
  set stages {}
  set previous 0.0
  foreach point $points {
    set object [expr {$point eq "core_clk" ? [get_ports core_clk] : [get_pins $point]}]
    set arrival [get_property $object arrival_max_rise]
    set fanout ""
    set ref in
    if {$point ne "core_clk"} {
      set ref [get_property [get_cells -of_objects $object] ref_name]
      if {[get_property $object direction] eq "output"} {
        set fanout [llength [get_pins -of_objects [get_nets -of_objects $object] -filter "direction == input"]]
      }
    } else {
      set fanout [llength [get_pins -of_objects [get_nets -of_objects $object] -filter "direction == input"]]
    }
    lappend stages [list $point $ref $fanout [get_property $object slew_max_rise] [expr {$arrival - $previous}] $arrival]
    set previous $arrival
  }
  return $stages
}

proc clock_path {pin} {
  with_output_to_variable text {
    report_checks -from [get_pins $pin] -path_delay max -unconstrained -format full_clock_expanded \
      -fields {fanout cap slew input_pin} -digits 1
  }
  set stages {}
  if {[string match "*No paths found*" $text] || [string match "*Path Group: unconstrained*" $text]} {
    return [walked_path $pin]
  }
  set started 0
  set edge {}
  foreach line [split $text \n] {
    if {!$started} {
      if {[regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+clock core_clk \(rise edge\)$} $line -> - edge]} {
        set started 1
      }
      continue
    }
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+clock (source latency|network delay \(propagated\))$} $line]} {
      continue
    }
    if {[regexp {^\s+\S+ \(net\)$} $line]} {
      continue
    }
    if {[regexp {^\s*(?:(\d+)\s+([0-9.]+)\s+)?([0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) [\^v] (\S+) \((\S+)\)$} \
        $line -> fanout cap slew delay time point ref]} {
      lappend stages [list $point $ref $fanout $slew $delay [expr {$time - $edge}]]
      if {$point eq $pin} {
        return $stages
      }
      continue
    }
    fail "unparsed report line at $pin: [string trim $line]"
  }
  fail "no clock path to $pin in the timing report: [string range [string trim $text] 0 200]"
}

proc print_path {pin} {
  set net_name [dict get $::reached $pin]
  set info [dict get $::nets $net_name]
  set gate [expr {[dict get $info gate] eq "" ? "ungated" : "gate [dict get $info gate]"}]
  set place [place_of [get_cells -of_objects [get_pins $pin]]]
  puts [format "%s %.1f ps, branch %s / %s, %s, %d cells, at (%.1f %.1f)" $pin [dict get $::registers $pin] \
    [branch_of $net_name 1] [branch_of $net_name 2] $gate [dict get $info depth] {*}$place]
  set stages [clock_path $pin]
  set arrival [lindex $stages end 5]
  if {abs($arrival - [dict get $::registers $pin]) > 0.15} {
    fail "clock path to $pin ends at $arrival ps, not at its arrival [dict get $::registers $pin] ps"
  }
  set last {}
  foreach stage $stages {
    lassign $stage point ref fanout slew delay time
    set cell [file dirname $point]
    set distance ""
    if {$last ne "" && $fanout eq "" && $cell ne "."} {
      set from [place_of [get_cells $last]]
      set to [place_of [get_cells $cell]]
      if {$from ne "" && $to ne ""} {
        set distance [format "%.1f um" [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
      }
    }
    if {$fanout ne ""} {
      set last [expr {$cell eq "." ? "" : $cell}]
    }
    puts [format "  %-52s %-20s %7s %7.1f %7.1f %9.1f  %s" $point $ref $fanout $slew $delay $time $distance]
  }
}

set ordered [lsort -real -index 1 [lmap pin [dict keys $reached] {list $pin [dict get $registers $pin]}]]
foreach {label list} [list latest [lreverse [lrange $ordered end-[expr {$path_count - 1}] end]] \
    earliest [lrange $ordered 0 [expr {$path_count - 1}]]] {
  puts ""
  puts "(d) the $path_count $label registers and their clock paths (pin, cell, fanout, slew, delay, arrival in ps, wire length from the driver)"
  foreach entry $list {
    print_path [lindex $entry 0]
  }
}

puts ""
if {$failures > 0} {
  puts "skew branches: FAIL ($failures parasitic faults)"
  exit 1
}
puts "skew branches $corner: complete, [dict size $reached] registers, [llength $root_nets] roots"
exit 0
