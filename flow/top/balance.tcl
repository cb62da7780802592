# Clock balance of the tiles, the leg and cfg_clk by delay buffers ahead of their drivers
# A stage that sources this defines refresh_routes, which brings routes and parasitics up to date
# after the edits of a round, given the cells' places before them.

# Late clock arrival at a pin
proc late_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins $pin]}
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no core_clk arrival at $pin"
  }
  return $late
}

# Mean arrival at the registers of a clock, or the arrival at one pin
proc arrival {target corner} {
  if {$target in {core_clk cfg_clk}} {
    return [mean_clock_arrival $target $corner]
  }
  return [late_arrival $target $corner]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Delay buffers ahead of load pins until each target comes late enough
# Each entry is {load_pin target goal}. Each round inserts what the nominal delay of a buffer says
# each entry lacks, rounded down, and refreshes the routes. A measured step would chase the far
# feeds, whose routes move by some 40 ps from one global route to the next. Buffers are only
# added, so a target that is already late stays as it is.
proc balance {entries corner name} {
  set step [dict get $::delay_buffer_step $corner]
  set counts [dict create]
  for {set round 0} {$round < $::balance_rounds} {incr round} {
    set edits {}
    foreach entry $entries {
      lassign $entry load_pin target goal
      set gap [expr {$goal - [arrival $target $corner]}]
      if {$gap > $::clock_balance_tolerance} {
        lappend edits [list $load_pin [expr {max(1, int($gap / $step))}]]
      }
    }
    if {[llength $edits] == 0} {
      break
    }
    set places [cell_places]
    global_route -start_incremental
    foreach edit $edits {
      lassign $edit load_pin count
      # The driver is under dont_touch, which would refuse a buffer ahead of its pin.
      set load [get_cells -of_objects [get_pins $load_pin]]
      unset_dont_touch $load
      for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $load_pin] \
          -buffer_name $name -net_name $name]
        set_dont_touch $buffer
      }
      set_dont_touch $load
      dict incr counts $load_pin $count
    }
    detailed_placement
    refresh_routes $places
  }
  return [tcl::mathop::+ 0 {*}[dict values $counts]]
}

# Tiles, then the leg, then cfg_clk
# Hold between tiles cannot be repaired at the top, and FF is its corner, so the tiles are
# balanced there, on extracted wires only. The feeds are mostly wire and the delay buffers are cells, so the nearer tiles
# come later than the far ones at SS, where the chain steps have setup in hand. Tile 0's registers
# see the clock one tile insertion after its pin, and its feed and the leg's tree are both mostly
# cells, so the leg is balanced to that at SS and holds at FF too. The configuration tree is far
# smaller than the leg's, so buffers ahead of its root bring its registers to the mean core_clk
# arrival at SS, and the crossings need no hold padding.
proc balance_clocks {with_tiles} {
  if {$with_tiles} {
    set farthest 0.0
    for {set index 0} {$index < 8} {incr index} {
      set farthest [expr {max($farthest, [late_arrival u_tile_$index/core_clk fast])}]
    }
    set entries {}
    for {set index 0} {$index < 8} {incr index} {
      lappend entries [list tile_clock_driver_$index/A u_tile_$index/core_clk $farthest]
    }
    set added [balance $entries fast tile_clock_delay]
  } else {
    set added 0
  }
  set line "tiles: $added delay buffers, core_clk pins at FF"
  for {set index 0} {$index < 8} {incr index} {
    append line [format " %.1f" [late_arrival u_tile_$index/core_clk fast]]
  }
  puts $line

  set port_net [[$::block findBTerm core_clk] getNet]
  foreach iterm [$port_net getITerms] {
    if {![string match tile_clock* [[$iterm getInst] getName]]} {
      set root [[$iterm getInst] getName]
    }
  }
  set goal [expr {[late_arrival u_tile_0/core_clk slow] + $::tile_insertion}]
  set added [balance [list [list $root/A core_clk $goal]] slow core_clk_delay]
  puts [format "leg: mean core_clk arrival %.1f ps at SS against %.1f ps in tile 0, %d delay buffers" \
    [mean_clock_arrival core_clk slow] $goal $added]

  set goal [mean_clock_arrival core_clk slow]
  set cfg_root [[lindex [[[$::block findBTerm cfg_clk] getNet] getITerms] 0] getInst]
  set added [balance [list [list [$cfg_root getName]/A cfg_clk $goal]] slow cfg_clk_delay]
  puts [format "cfg_clk: mean arrival %.1f ps at SS against core_clk %.1f ps, %d delay buffers" \
    [mean_clock_arrival cfg_clk slow] $goal $added]
}
