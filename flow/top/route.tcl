# Top routing: repair on the tree stage's global routes, antennas, detailed route
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set_max_fanout $max_fanout [current_design]
set_max_transition $max_output_slew [all_outputs]

# Global routes of the tree stage
# Signals stay on M2 to M7, so M8 and M9 carry only the grid. The tile feeds were balanced on these
# routes, and a fresh route moved tile arrivals at FF by up to 50 ps, so they are only updated for
# the repairs. Overflow stops the stage at the update, since a congested route only gets worse in
# detail.
file delete [file rootname $::env(STAGE_OUT)].congestion.rpt
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
estimate_parasitics -global_routing
global_route -start_incremental

# Repair on the global routes
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells

# Delay cells are weak, and one that hold repair put on a long wire broke the slew limit.
repair_design -case_ports

detailed_placement
global_route -end_incremental -congestion_report_file [file rootname $::env(STAGE_OUT)].congestion.rpt
estimate_parasitics -global_routing

# Antennas
# The kit's technology LEF has no antenna rules, so the check normally finds nothing.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# Detailed route
proc route_in_detail {} {
  detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -droute_end_iter $::route_iterations -output_drc [file rootname $::env(STAGE_OUT)].drc.rpt -verbose 1
}
proc violations {} {
  set report [open [file rootname $::env(STAGE_OUT)].drc.rpt]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  return $count
}

# A call that stops with a few violations left, where their count falls too slowly, is followed
# by further calls, which go on from its wires. The one after the first route left 23 at the AXI4
# pins and the tile row's east end.
route_in_detail
for {set pass 0} {$pass < $route_extra_passes && [violations] > 0} {incr pass} {
  puts "detailed route: [violations] violations left, another pass"
  route_in_detail
}
write_db [file rootname $::env(STAGE_OUT)]_detail.odb

# Clock balance on extracted wires
# The global routes price long clock wires unlike their extraction, so the row and the leg are
# balanced again once routed. Each round of the balance adds its delay buffers, takes the wires off
# every net whose pins were added, moved or resized, and routes and extracts again.
proc extract {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef [file rootname $::env(STAGE_OUT)].spef
  read_spef [file rootname $::env(STAGE_OUT)].spef
}
proc refresh_routes {places} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  route_in_detail
  clear_shorts
  extract
}

# Shorts left by an incremental route
# The router's incremental passes can leave a short between two of the rerouted nets, which
# extraction refuses. Those nets lose their wires and are routed afresh, twice at most.
proc clear_shorts {} {
  for {set round 0} {$round < 2} {incr round} {
    set report [open [file rootname $::env(STAGE_OUT)].drc.rpt]
    set shorted [dict create]
    set type ""
    foreach line [split [read $report] "\n"] {
      if {[regexp {violation type: (.*)$} $line -> type]} {
        continue
      }
      if {$type eq "Short" && [regexp {srcs:(.*)$} $line -> sources]} {
        foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
          set net [$::block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set shorted $name $net
          }
        }
      }
    }
    close $report
    if {[dict size $shorted] == 0} {
      return
    }
    puts "shorted nets routed again: [dict keys $shorted]"
    global_route -start_incremental
    dict for {name net} $shorted {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route_in_detail
  }
}
clear_shorts
extract
source [file join [file dirname [info script]] balance.tcl]

balance_clocks

# Hold and slew on extracted wires
# The global routes priced some long nets low: a delay cell that hold repair had put on a 22 fF
# net reached 517 ps of slew once routed. One round of repair on the extracted wires, after the
# clocks are balanced, mends such nets and the hold misses, and routes them again. The slew repair
# frees scan_en, whose tree from placement still left one net of 24 enable pins spread over 72 um
# at 337 ps, and may speed up a delay cell, so hold is repaired again after it.
proc repair_hold {} {
  unset_dont_use $::hold_cells
  unset_case_analysis [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent} message]} {
    puts "hold repair stopped: $message"
  }
  set_case_analysis 0 [get_ports scan_en]
  set_dont_use $::hold_cells
}
set places [cell_places]
global_route -start_incremental
repair_hold
unset_case_analysis [get_ports scan_en]
repair_design -case_ports
set_case_analysis 0 [get_ports scan_en]
repair_hold
detailed_placement
refresh_routes $places

# Extraction drops the router's patches, so a last pass puts them back.
route_in_detail

# Wires across the tile abutments
# Abutted pins need no wire, but a net without one has no parasitics, which sign-off takes for an
# open. Each such net gets a wire over its two pins.
set encoder [odb::dbWireEncoder]
set bridged 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [$net getWire] ne "NULL"
      || [lsearch -exact -not [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}] gae_tile] >= 0} {
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $iterms] west east
  set layer [[lindex [[lindex [[$west getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set half [expr {[$layer getWidth] / 2}]
  set y [expr {([[$west getBBox] yMin] + [[$west getBBox] yMax]) / 2}]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {[[$west getBBox] xMin] + $half}] $y
  $encoder addPoint [expr {[[$east getBBox] xMax] - $half}] $y
  $encoder end
  incr bridged
}
puts "abutted nets given a wire: $bridged"
check_antennas -report_file [file rootname $::env(STAGE_OUT)].antenna.rpt
global_connect

# The database is written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v

extract
source [file join [file dirname [info script]] report.tcl]
