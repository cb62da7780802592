# Repair buffers of a layout stage by the net and unit that they serve
# Run by make top-buffers, from the placed database
read_db $::env(BUFFER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that repair put in, by the names it gives them
proc inserted {inst} {
  regexp {^(rebuffer|split|max_length|load_slew|max_cap|wire|fanout|buffer|hold|clone)} [$inst getName]
}

proc single_input {inst} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      if {$found ne ""} {
        return ""
      }
      set found [$iterm getNet]
    }
  }
  return $found
}

# The net that a chain of inserted cells hangs from, and the cell that drives it
proc root_of {net} {
  set seen {}
  while {![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list $net port]
    }
    set input [single_input $driver]
    if {![inserted $driver] || $input eq ""} {
      return [list $net [$driver getName]]
    }
    set net $input
  }
  return [list $net loop]
}

proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] < 2} {
    return "(no module name)"
  }
  set unit [lindex $parts 0]
  if {$unit eq "u_agg_unit"} {
    set unit $unit.[regsub {_h[01]$|\[.*} [regsub {_s[01]_b[0-3]} [lindex $parts 1] {}] {}]
  }
  return $unit
}

set by_net [dict create]
set by_unit [dict create]
set by_prefix [dict create]
set area_by_prefix [dict create]
foreach inst [$block getInsts] {
  if {![inserted $inst]} {
    continue
  }
  set master [$inst getMaster]
  regexp {^[a-z_]+} [$inst getName] prefix
  dict incr by_prefix $prefix
  if {![dict exists $area_by_prefix $prefix]} {
    dict set area_by_prefix $prefix 0.0
  }
  dict set area_by_prefix $prefix [expr {[dict get $area_by_prefix $prefix] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set input [single_input $inst]
  if {$input eq ""} {
    continue
  }
  lassign [root_of $input] net driver
  dict incr by_net [$net getName]
  if {$driver eq "port"} {
    dict incr by_unit "port [$net getName]"
  } else {
    dict incr by_unit [unit_of $driver]
  }
}

set report [open $::env(BUFFER_REPORT) w]
puts $report [format "%-16s %7s %9s" kind cells area_um2]
dict for {prefix count} $by_prefix {
  puts $report [format "%-16s %7d %9.1f" $prefix $count [dict get $area_by_prefix $prefix]]
}
puts $report ""
puts $report [format "%-40s %7s" unit cells]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts $report [format "%-40s %7d" $unit $count]
}
puts $report ""
puts $report [format "%-40s %7s" net cells]
set shown 0
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $by_net] {
  if {[incr shown] > 30} {
    break
  }
  puts $report [format "%-40s %7d" $name $count]
}
close $report
