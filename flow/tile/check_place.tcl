# Gate on the placed tile: constraints that match nothing, unconstrained endpoints, illegal fixed
# instances and unconnected supplies each fail the run
set failures {}

# Queries that find nothing, noted while the constraints are read
# Each name or pattern of a query is looked up on its own, so one stray name in a list is caught.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::_matched_$command
  proc ::$command args [string map [list COMMAND $command] {
    set found [::_matched_COMMAND {*}$args]
    if {"-quiet" in $args} {
      return $found
    }
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    } elseif {"-of_objects" ni $args && "-filter" ni $args} {
      foreach pattern [lindex $args end] {
        if {[llength [::_matched_COMMAND {*}[lrange $args 0 end-1] -quiet $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return $found
  }]
}
set unmatched {}
source [file join [file dirname [info script]] setup.tcl]
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints
estimate_parasitics -placement
worst_slack -max
set report $::env(CHECK_DIR)/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay > $report
if {[file size $report] > 0} {
  lappend failures "unconstrained endpoints or ports, see $report"
}

# Placement, pre-placed cells and macros included
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend failures "unplaced [$inst getName]"
    continue
  }
  if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "fixed instance [$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "fixed instance [$inst getName] off the manufacturing grid"
  }
}
set report $::env(CHECK_DIR)/placement.rpt
if {[catch {check_placement -verbose -report_file_name $report} message]} {
  lappend failures "illegal placement: $message"
}

# Supplies: every supply pin on its net, and each net's grid joined to its pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(CHECK_DIR)/$net.grid.rpt} message]} {
    lappend failures "supply $net not joined: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  puts "placement gate: [llength $failures] failures"
  exit 1
}
puts "placement gate: PASS ([file tail $::env(SDC_FILE)])"
