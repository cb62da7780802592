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

# Row against the leg, then cfg_clk
# The row's tree is of equal lengths, so the tiles need no balance among themselves. Tile
# registers see the clock one tile insertion after their pins, and whichever of the row and the
# leg comes earlier at SS gets delay buffers ahead of its root. The configuration tree is far
# smaller than the leg's, so buffers ahead of its root bring its registers to the mean core_clk
# arrival at SS, and the crossings need no hold padding.
proc row_arrival {corner} {
  set total 0.0
  for {set index 0} {$index < 8} {incr index} {
    set total [expr {$total + [late_arrival u_tile_$index/core_clk $corner]}]
  }
  return [expr {$total / 8}]
}

proc report_row {} {
  foreach corner {slow fast} {
    set line "tile core_clk pins at $corner"
    for {set index 0} {$index < 8} {incr index} {
      append line [format " %.1f" [late_arrival u_tile_$index/core_clk $corner]]
    }
    puts $line
  }
}

# Registers of a tile see the clock this long after its core_clk pin at SS: the first entry, at a
# sharp edge, of the max_clock_tree_path table in the tile's slow view (ps).
proc tile_insertion {} {
  set channel [open $::env(TILE_LIB_SLOW)]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text -> delay]} {
    error "no max_clock_tree_path in $::env(TILE_LIB_SLOW)"
  }
  return $delay
}

proc balance_clocks {} {
  set ::tile_insertion [tile_insertion]
  puts "tile insertion at SS from its view: $::tile_insertion ps"
  report_row
  set port_net [[$::block findBTerm core_clk] getNet]
  foreach iterm [$port_net getITerms] {
    set name [[$iterm getInst] getName]
    if {$name ne "tile_clock_driver" && ![string match row_clock_delay* $name]} {
      set root $name
    }
  }
  set row [expr {[row_arrival slow] + $::tile_insertion}]
  set leg [mean_clock_arrival core_clk slow]
  if {$leg < $row} {
    set added [balance [list [list $root/A core_clk $row]] slow core_clk_delay]
    puts [format "leg: mean core_clk arrival %.1f ps at SS against %.1f ps in the tiles, %d delay buffers" \
      [mean_clock_arrival core_clk slow] $row $added]
  } else {
    set goal [expr {$leg - $::tile_insertion}]
    set added [balance [list [list tile_clock_driver/A u_tile_0/core_clk $goal]] slow row_clock_delay]
    puts [format "row: tile registers at %.1f ps at SS against the leg's %.1f ps, %d delay buffers" \
      [expr {[row_arrival slow] + $::tile_insertion}] $leg $added]
  }
  report_row

  set goal [mean_clock_arrival core_clk slow]
  set cfg_root [[lindex [[[$::block findBTerm cfg_clk] getNet] getITerms] 0] getInst]
  set added [balance [list [list [$cfg_root getName]/A cfg_clk $goal]] slow cfg_clk_delay]
  puts [format "cfg_clk: mean arrival %.1f ps at SS against core_clk %.1f ps, %d delay buffers" \
    [mean_clock_arrival cfg_clk slow] $goal $added]
}
