# Flat timing of the crossings between the top and the tiles, one mode a session
source [file join [file dirname [info script]] flat_setup.tcl]

set mode $::env(FLAT_MODE)

# Clocks
# Before the top has a tree, its clock port drives every register on one unbuffered net, so
# propagated arrivals would mean nothing. The estimate then keeps every clock ideal. With a tree,
# the SDC is read as built, so that its port budgets count from the propagated mean arrival as in
# sign-off; read with ideal clocks, scan_in's budget counted from time zero and missed hold into
# tile 0 by 437 ps.
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

proc level {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile_[0-9]+)/} $name -> tile]} {
    return $tile
  }
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  return top
}

# Crossings
# Every path between two levels passes a west pin of some tile, since tile t meets tile t-1, or
# the top for tile 0, only there. The worst path into each endpoint through those pins is kept
# and filed under its start and end levels.
set west_pins [get_pins -quiet [lmap tile $tiles {string cat $tile /w_*}]]
if {[llength $west_pins] == 0} {
  error "no west pins found on the tiles"
}
set worst [dict create]
set counts [dict create]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set path_ends [find_timing_paths -through $west_pins -path_delay $delay -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
      set from [level [get_property $path_end startpoint]]
      set to [level [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      set key [list $from $to]
      dict incr counts [list {*}$key $corner $check]
      set entry [list {*}$key $corner $check]
      if {![dict exists $worst $entry] || $slack < [lindex [dict get $worst $entry] 0]} {
        dict set worst $entry [list $slack [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
}

# Report
puts "flat timing, mode $mode ($::env(FLAT_SDC)), clocks $clocks"
foreach line $basis {
  puts $line
}
if {$estimated ne "" || $clocks ne "propagated"} {
  puts "ESTIMATE: [join [concat [lmap level $estimated {string cat $level " parasitics from placement"}] \
    [expr {$clocks ne "propagated" ? {{ideal clocks}} : {}}]] {, }], so these figures are no sign-off"
}
puts $parasitic_note

set crossings [lsort -unique [lmap entry [dict keys $worst] {lrange $entry 0 1}]]
set order [concat port top $tiles]
set crossings [lsort -command [list apply {{order first second} {
  set a [lmap part $first {lsearch $order $part}]
  set b [lmap part $second {lsearch $order $part}]
  expr {[lindex $a 1] != [lindex $b 1] ? [lindex $a 1] - [lindex $b 1] : [lindex $a 0] - [lindex $b 0]}
}} $order] $crossings]

set failures 0
puts [format "%-10s %-10s %10s %10s %10s %10s %7s" from to setup_ss setup_ff hold_ss hold_ff paths]
foreach crossing $crossings {
  lassign $crossing from to
  if {$from eq $to} {
    continue
  }
  set row [list $from $to]
  set paths 0
  foreach {check corner} {setup ss setup ff hold ss hold ff} {
    set entry [list $from $to $corner $check]
    if {[dict exists $worst $entry]} {
      set slack [lindex [dict get $worst $entry] 0]
      lappend row [format %.1f $slack]
      if {$slack < 0} {
        incr failures
      }
      set paths [expr {max($paths, [dict get $counts $entry])}]
    } else {
      lappend row -
    }
  }
  puts [format "%-10s %-10s %10s %10s %10s %10s %7d" {*}$row $paths]
}

# Worst path of each failing crossing
dict for {entry value} $worst {
  lassign $entry from to corner check
  lassign $value slack start end
  if {$from ne $to && $slack < 0} {
    puts [format "violation: %s to %s, %s at %s, %.1f ps, %s -> %s" $from $to $check $corner $slack $start $end]
  }
}

set found [llength [lmap crossing $crossings {expr {[lindex $crossing 0] ne [lindex $crossing 1] ? 1 : [continue]}}]]
puts "crossings: $found, with negative slack: $failures (slacks in ps)"
set verdict [expr {$found > 0 && $failures == 0 && $parasitic_faults == 0 ? "PASS" : "FAIL"}]
if {$estimated ne "" || $clocks ne "propagated"} {
  set verdict "$verdict (estimate)"
}
puts "flat timing $mode: $verdict"
exit [expr {[string match PASS* $verdict] ? 0 : 1}]
