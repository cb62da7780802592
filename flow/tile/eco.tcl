# Tile ECO on the routed database: delay cells for the endpoints short of the hold margin on
# extracted wires, then an incremental route
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
exclude_repeaters
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef $::env(STAGE_SPEF)

proc slack_to {pin delay corner} {
  get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin] 0] slack
}

# Score of an endpoint: hold counts up to its margin, then setup. A change that leaves setup under
# its own margin scores nothing.
proc score {pin} {
  set setup [slack_to $pin max slow]
  if {$setup < $::setup_floor} {
    return [expr {-1e6 + 1000 * $setup}]
  }
  expr {1000 * min([slack_to $pin min fast], $::hold_target) + min($setup, 100)}
}

# Margins of an endpoint: an input hop's or the tile's own
proc set_margins {pin} {
  set path [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
  if {[[get_property $path startpoint] is_top_level_port]} {
    set ::hold_target $::eco_port_hold_margin
    set ::setup_floor $::eco_port_setup_margin
  } else {
    set ::hold_target $::eco_hold_margin
    set ::setup_floor $::eco_setup_margin
  }
}

# Hold cells in a row ahead of a pin, nearest first
proc hold_chain {pin} {
  set chain {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    if {![string match hold* [get_full_name $inst]]} {
      break
    }
    lappend chain $inst
    set pin [get_pins -of_objects $inst -filter "direction==input"]
  }
  return $chain
}

proc master_of {inst} {
  get_property [get_lib_cells -of_objects $inst] name
}

# The best swap of one cell of a chain, as {score inst cell}, the chain left as it was
proc best_swap {pin chain best} {
  set choice [list $best {} {}]
  foreach inst $chain {
    set master [master_of $inst]
    foreach cell $::eco_delay_cells {
      replace_cell $inst $cell
      set score [score $pin]
      if {$score > [lindex $choice 0]} {
        set choice [list $score $inst $cell]
      }
    }
    replace_cell $inst $master
  }
  return $choice
}

# Delay cells
# Repair on estimated wires leaves input hops a few picoseconds short of the hold margin once they
# are extracted, and there setup at SS and hold at FF share one small window, which a whole delay
# cell often overshoots. Each such endpoint therefore takes the best of these changes: another
# delay cell in place of one of its hold cells, a new small delay cell ahead of it, or both, since a
# faster cell in the chain and a new one can add less hold than either alone. Nothing else is kept.
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set endpoints [lmap path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $eco_hold_margin] {get_property $path endpoint}]
set added 0
set swapped 0
foreach pin $endpoints {
  set_margins $pin
  set chain [hold_chain $pin]
  lassign [best_swap $pin $chain [score $pin]] best swap_inst swap_cell
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set new [insert_buffer -buffer_cell [lindex $eco_insert_cells 0] -load_pins $pin -buffer_name hold_eco -net_name hold_eco \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  set new_cell ""
  foreach cell $eco_insert_cells {
    replace_cell $new $cell
    lassign [best_swap $pin $chain [score $pin]] score inst alternative
    if {$score > $best} {
      lassign [list $score $cell $inst $alternative] best new_cell swap_inst swap_cell
    }
  }
  if {$new_cell ne ""} {
    replace_cell $new $new_cell
    incr added
  } else {
    remove_buffers $new
  }
  if {$swap_inst ne ""} {
    replace_cell $swap_inst $swap_cell
    incr swapped
  }
}
set short [lmap path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $eco_hold_margin] {get_property $path endpoint}]
puts "eco: [llength $endpoints] endpoints under $eco_hold_margin ps, $added delay cells added, $swapped swapped, [llength $short] still under"

# Input hops short of setup
# Repair on estimated wires can leave an input hop with hold to spare and setup short. A faster cell
# in its hold chain gives setup back while hold stays at its margin, a cell at a time.
set late [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $eco_port_setup_margin] {get_property $path endpoint}]
set recovered 0
foreach pin $late {
  set_margins $pin
  if {$::setup_floor != $eco_port_setup_margin} {
    continue
  }
  set chain [hold_chain $pin]
  for {set step 0} {$step < 3} {incr step} {
    lassign [best_swap $pin $chain [score $pin]] best swap_inst swap_cell
    if {$swap_inst eq ""} {
      break
    }
    replace_cell $swap_inst $swap_cell
    incr recovered
  }
}
set still [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $eco_port_setup_margin] {get_property $path endpoint}]
puts "eco: [llength $late] endpoints under $eco_port_setup_margin ps of setup, $recovered cells swapped, [llength $still] still under"

# Legal places
# Cells that are legal stay where they are unless a new or larger cell needs their room, which
# near the crowded edge strips it often does.
detailed_placement
check_placement -verbose
global_connect

# Wires of every net whose pins were added, moved or resized go, so that the router takes them anew.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file [file rootname $::env(STAGE_OUT)].congestion.rpt

detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations -output_drc [file rootname $::env(STAGE_OUT)].drc.rpt -verbose 1
check_antennas -report_file [file rootname $::env(STAGE_OUT)].antenna.rpt
global_connect

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUT)].spef
read_spef [file rootname $::env(STAGE_OUT)].spef

# Threshold recovery
# SLVT logic cells go to LVT of the same footprint where setup allows, which needs no new routing.
# The tree, the hold cells, the chain input registers and the spares keep theirs.
proc worst_slack_at {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set hop_names [lmap cell [hop_registers] {get_full_name $cell}]
set candidates {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [regexp {^(clk|hold|spare)} $name] || [regexp {^(ICG|TAP|FILL)} $master]
      || $name in $hop_names} {
    continue
  }
  set slack [worst_slack_at $inst]
  if {$slack > $recovery_slack} {
    lappend candidates [list $slack $inst $master]
  }
}
set recovered 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst master
  replace_cell $inst [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
  if {[worst_slack_at $inst] < $recovery_floor} {
    replace_cell $inst $master
  } else {
    incr recovered
  }
}
puts "eco: [llength $candidates] SLVT cells with over $recovery_slack ps of setup, $recovered of them now LVT"

# Threshold trim
# The cells added above were timed without their wires. On the extracted wires, an input hop short of
# either margin takes another threshold for a cell of its hold chain, which keeps the cell's size
# and place and so needs no new routing. Each hop takes up to four such swaps, each the best one.
proc flavors {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [master_of $inst] {} base
  lmap vt {R L SL} {expr {"${base}_ASAP7_75t_$vt"}}
}
set short_hold [lmap path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $eco_port_hold_margin] {get_property $path endpoint}]
set short_setup [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $eco_port_setup_margin] {get_property $path endpoint}]
set trimmed 0
set names {}
foreach pin [concat $short_hold $short_setup] {
  if {[get_full_name $pin] in $names} {
    continue
  }
  lappend names [get_full_name $pin]
  set_margins $pin
  if {$::setup_floor != $eco_port_setup_margin} {
    continue
  }
  set chain [hold_chain $pin]
  for {set step 0} {$step < 4} {incr step} {
    set choice [list [score $pin] {} {}]
    foreach inst $chain {
      set master [master_of $inst]
      foreach cell [flavors $inst] {
        if {$cell eq $master} {
          continue
        }
        replace_cell $inst $cell
        set value [score $pin]
        if {$value > [lindex $choice 0]} {
          set choice [list $value $inst $cell]
        }
      }
      replace_cell $inst $master
    }
    lassign $choice value inst cell
    if {$inst eq ""} {
      break
    }
    replace_cell $inst $cell
    incr trimmed
  }
}
puts "eco: [llength $names] input hops short of a margin on extracted wires, $trimmed threshold swaps"
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
source [file join [file dirname [info script]] report.tcl]
