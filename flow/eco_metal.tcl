# Metal-only ECO on a level's final database: spares taken into use and nets rewired from a description
set ::clock_tree_built 1
source $::env(ECO_SETUP)
source [file join [file dirname [info script]] spares.tcl]
if {[info procs exclude_repeaters] ne ""} {
  exclude_repeaters
}
set out [file rootname $::env(STAGE_OUT)]
set eco_top_layer $::env(ECO_TOP_LAYER)

# Cells and wires of the base
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}
proc wire_prints {} {
  set prints [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set prints [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $prints
}
set base_cells [cell_states]
set base_wires [wire_prints]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}
proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

# Slack through every load that an edit moves, on the base's extraction and again at the end
proc load_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set setup [find_timing_paths -path_delay max -corner slow -through [get_pins $pin]]
    set hold [find_timing_paths -path_delay min -corner fast -through [get_pins $pin]]
    lappend slacks [list [get_property $setup slack] [get_property $hold slack]]
  }
  return $slacks
}
set moved_loads {}
set description [open $::env(ECO_FILE)]
foreach line [split [read $description] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[lindex $words 0] eq "connect" && ![string match ${spare_prefix}* [lindex $words 1]]} {
    if {[[find_iterm [lindex $words 1] [lindex $words 2]] isInputSignal]} {
      lappend moved_loads [lindex $words 1]/[lindex $words 2]
    }
  }
}
close $description
read_spef $::env(ECO_BASE_SPEF)
set base_slacks [load_slacks $moved_loads]

# Description
# One edit a line, tab or space separated, # for comments:
#   take INSTANCE            a free spare cell into use; its inputs leave the group's ties
#   net NAME                 a new net
#   connect INSTANCE PIN NET the pin leaves its net, if it has one, for NET
#   disconnect INSTANCE PIN
proc spare_ties_of {inst} {
  regexp {^(.*_g[0-9]+)_} [$inst getName] -> group
  list ${group}_low ${group}_high
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
    $net setDoNotTouch 0
  }
}

set taken {}
set description [open $::env(ECO_FILE)]
set line_number 0
foreach line [split [read $description] "\n"] {
  incr line_number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    take {
      set inst [find_inst [lindex $words 1]]
      if {![string match ${spare_prefix}* [$inst getName]]} {
        error "eco line $line_number: [$inst getName] is no spare cell"
      }
      set ties [spare_ties_of $inst]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        if {[$iterm isOutputSignal] || [$net getName] ni $ties} {
          error "eco line $line_number: [$inst getName] is not free ([[$iterm getMTerm] getName] on [$net getName])"
        }
        touch $net
        $iterm disconnect
      }
      lappend taken $inst
    }
    net {
      if {[$block findNet [lindex $words 1]] ne "NULL" || [$block findInst [lindex $words 1]] ne "NULL"} {
        error "eco line $line_number: the name [lindex $words 1] is taken"
      }
      touch [odb::dbNet_create $block [lindex $words 1]]
    }
    connect {
      lassign $words verb name pin net_name
      set iterm [find_iterm $name $pin]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco line $line_number: no net $net_name"
      }
      [$iterm getInst] setDoNotTouch 0
      touch [$iterm getNet]
      touch $net
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    disconnect {
      lassign $words verb name pin
      set iterm [find_iterm $name $pin]
      [$iterm getInst] setDoNotTouch 0
      touch [$iterm getNet]
      $iterm disconnect
    }
    default {
      error "eco line $line_number: unknown edit [lindex $words 0]"
    }
  }
}
close $description

# Every touched net has one driver and a load, and no input of a taken spare floats.
foreach inst $taken {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
dict for {name net} $touched {
  set drivers 0
  set pins 0
  foreach term [$net getBTerms] {
    incr drivers [expr {[$term getIoType] eq "INPUT"}]
    incr pins
  }
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
    incr pins
  }
  # A tie whose last load an edit took keeps its output alone, as a free spare does.
  set lone_tie 0
  if {$pins == 1 && [llength [$net getITerms]] == 1} {
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    set lone_tie [string match TIE* [$master getName]]
  }
  if {$pins == 0 || $lone_tie} {
    continue
  }
  if {$drivers != 1 || $pins < 2} {
    error "eco: net $name has $drivers drivers and $pins pins"
  }
}
puts "eco: [llength $taken] spare cells taken, [dict size $touched] nets touched: [lsort [dict keys $touched]]"

# Routes of the touched nets
# Their old wires go, and the incremental global route gives them guides on the layers below the
# ones the ECO keeps.
set_routing_layers -signal $min_routing_layer-$eco_top_layer -clock $min_clock_layer-$eco_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$eco_top_layer $routing_adjustment
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out.congestion.rpt
# Every net that the edits left alone is held as a special net while the router works, so that only
# the touched nets are routed, below the layers that the ECO keeps. With the level's top layer the
# router would put some new wires there, and a lower top layer reroutes every net that uses it.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  $net setSpecial
  lappend held $net
}
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $eco_top_layer \
  -droute_end_iter $route_iterations -output_drc $out.drc.rpt -verbose 1
foreach net $held {
  $net clearSpecial
}
check_antennas -report_file $out.antenna.rpt

# Fill again, and nothing of the base moved
# The rows have no gap, so the filler step finds nothing to fill; a cell that had moved would leave one.
set fill_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]]
filler_placement $filler_cells
global_connect
set changed {}
dict for {name state} [cell_states] {
  if {![dict exists $base_cells $name]} {
    lappend changed "$name added"
  } elseif {[dict get $base_cells $name] ne $state} {
    lappend changed "$name [dict get $base_cells $name] -> $state"
  }
}
foreach name [dict keys $base_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "$name removed"
  }
}
if {[llength $changed] > 0} {
  error "eco: [llength $changed] cells changed, such as [lindex $changed 0]"
}

# Nets whose wires differ from the base
set rerouted {}
set new_wires [wire_prints]
dict for {name print} $new_wires {
  if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $print} {
    lappend rerouted $name
  }
}
set others [lmap name $rerouted {expr {[dict exists $touched $name] ? [continue] : $name}}]
puts "eco: cells unchanged ([dict size $base_cells]), filler [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] FILLER*]] of $fill_before"
puts "eco: [llength $rerouted] nets with new wires, [llength $others] of them untouched by the edits: [lrange $others 0 19]"

# The netlist leaves the filler out, as the base's does.
set fillers [lsort -unique [lmap inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  expr {[string match FILLER* $name] ? $name : [continue]}
}]]
write_db $::env(STAGE_OUT)
write_def $out.def
write_verilog -remove_cells $fillers $out.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef
foreach pin $moved_loads before $base_slacks after [load_slacks $moved_loads] {
  puts [format "eco: slack through %s, setup at SS %.1f -> %.1f ps, hold at FF %.1f -> %.1f ps" $pin \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}
source $::env(ECO_REPORT)
