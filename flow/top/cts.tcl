# Top clock trees for core_clk and cfg_clk, memory clock pins on the register tree, then setup and
# hold repair at both corners
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set_max_fanout $max_fanout [current_design]
set_max_transition $max_output_slew [all_outputs]

# Clock wires
# The platform prices clock wires at about 51 ohm/um, while the tree is routed on M5 at about 19.
set_wire_rc -clock -layer $clock_wire_layer

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Memory clock pins off the clock
# The tree builder would put the memories on a tree of their own with the tiles, clocked well
# before the registers that launch into them, so they join the register tree once it stands. A
# memory clock behind its own clock gate comes off at the gate's clock pin instead.
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $memory_clock_pins $master]} {
    continue
  }
  foreach {pin inputs} [dict get $memory_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    set gate [driver_of [$iterm getNet]]
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
      if {[llength [[$iterm getNet] getITerms]] != 2} {
        error "clock gate [$gate getName] drives more than [$inst getName]/$pin"
      }
      set iterm [$gate findITerm CLK]
    } else {
      set gate ""
    }
    lappend memory_clocks [list $inst $pin [[$iterm getNet] getName] $inputs $gate]
    $iterm disconnect
  }
}
puts "memory clock pins taken off: [llength $memory_clocks],\
  [llength [lsearch -all -not [lmap entry $memory_clocks {lindex $entry 4}] {}]] of them at their clock gates"

# Tile clock pins off the clock
# The row's tree runs through the tiles' repeaters, which the netlist already joins. Its pins come
# off their nets for the tree builder, which would otherwise buffer those nets in the leg or take
# the tiles as sinks of the leg's tree, and go back on once the leg's tree stands.
set row_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gae_tile"} {
    continue
  }
  foreach pin {core_clk clk_rep_w_in clk_rep_w_out clk_rep_c_in clk_rep_c_out} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^TIE} [[$driver getMaster] getName]]} {
      continue
    }
    lappend row_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "tile clock and repeater pins taken off: [llength $row_pins]"

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)
source [file join [file dirname [info script]] .. spares.tcl]
keep_spare_flops

# Ungated nets of each tree
# Buffers only, so every net below a port carries its clock in phase. Gated branches are left out.
proc tree_nets {port} {
  set nets [dict create]
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The tree net above a clock pin: its own net, or the one that feeds the gate in front of it
proc tree_net_of {net tree} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[dict exists $tree [$net getName]]} {
      return [$net getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Memory clock pins on the register tree
# Each pin gets a copy of the leaf buffer that clocks most of the nearest registers launching into
# the inputs it samples, driven from that buffer's own input, so it sees the clock when they do
# and hold repair only pads those hops. Hung on the leaf itself, two or three memory pins slowed
# their registers by about 100 ps. A gated pin's clock gate takes the copy's place, beside the
# pin.
set tree [tree_nets core_clk]
set memory_index 0
set memory_gates {}
set memory_loads {}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc output_arrival {inst} {
  with_output_to_variable text {report_arrival -scene slow -digits 1 [get_pins [$inst getName]/Y]}
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no core_clk arrival at [$inst getName]/Y"
  }
  return $late
}

set feed_arrivals [dict create]
foreach entry $memory_clocks {
  lassign $entry inst pin old_net inputs gate
  set pins {}
  foreach pattern $inputs {
    lappend pins {*}[get_pins -quiet [$inst getName]/$pattern]
  }
  lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
  set nearby {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    set clock_inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {[[$clock_inst getMaster] isBlock]} {
      continue
    }
    set clock_net [[sta::sta_to_db_pin $start] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    set name [tree_net_of $clock_net $tree]
    if {$name ne ""} {
      lassign [$clock_inst getLocation] x y
      lappend nearby [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $name]
    }
  }
  # Write data comes from registers all over the bank's pipeline, so only the nearest vote.
  set votes [dict create]
  foreach candidate [lrange [lsort -integer -index 0 $nearby] 0 [expr {$memory_clock_voters - 1}]] {
    dict incr votes [lindex $candidate 1]
  }
  if {[dict size $votes] == 0} {
    error "no launching register of [$inst getName]/$pin sits on the core_clk tree"
  }
  set chosen [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set leaf [driver_of [dict get $tree $chosen]]
  set feed [[$leaf findITerm A] getNet]
  set feed_driver [driver_of $feed]
  if {$feed_driver ne "" && ![dict exists $feed_arrivals [$feed getName]]} {
    dict set feed_arrivals [$feed getName] [output_arrival $feed_driver]
  }
  if {$gate ne ""} {
    $gate swapMaster [[ord::get_db] findMaster $memory_clock_gate]
    [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    $gate setLocation [expr {$x - round($memory_clock_offset * $dbu)}] $y
    $gate setPlacementStatus PLACED
    lappend memory_gates [$gate getName]
    lappend memory_loads [list [$inst getName]/$pin [$gate getName]/CLK $pins]
    puts "[$inst getName]/$pin -> $chosen by [$gate getName] ([dict get $votes $chosen] of the [llength $nearby] launching registers' nearest)"
    continue
  }
  set copy [odb::dbInst_create $block [$leaf getMaster] memory_clock_buffer_$memory_index]
  set net [odb::dbNet_create $block memory_clock_$memory_index]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  $copy setLocation [expr {$x - round($memory_clock_offset * $dbu)}] $y
  $copy setPlacementStatus PLACED
  lappend memory_loads [list [$inst getName]/$pin [$copy getName]/A $pins]
  incr memory_index
  puts "[$inst getName]/$pin -> $chosen ([dict get $votes $chosen] of the [llength $nearby] launching registers' nearest)"
}

# Clock gates enabled from an interface port
# Such a gate's enable has the port's budget against the gate's own clock, which the tree gives well
# before the registers' mean (some 250 ps at SS for the read port's main gate, whose enable from
# m_axi_rvalid came 26 ps short at 769 ps). SLVT takes about 25 ps off a gate's enable setup.
set interface_inputs [lmap port [get_ports -filter "direction == input" {m_axi_* s_axil_*}] {get_full_name $port}]
set port_gates {}
foreach inst [$block getInsts] {
  if {![regexp {^(ICG\w+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} {
    continue
  }
  set enable [get_pins -quiet [$inst getName]/ENA]
  if {[llength $enable] == 0} {
    continue
  }
  set ports {}
  foreach start [get_fanin -to $enable -startpoints_only -flat] {
    if {[get_full_name $start] in $interface_inputs} {
      lappend ports [get_full_name $start]
    }
  }
  if {[llength $ports] == 0} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  lappend port_gates [$inst getName]

  # The ports' own buffers go to SLVT too, about 10 ps each.
  foreach port $ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set buffer [$iterm getInst]
      if {[regexp {^(BUF\w+)_ASAP7_75t_(R|L)$} [[$buffer getMaster] getName] -> buffer_base]} {
        # Port buffers stand under dont_touch, which keeps repair off them, not this choice.
        set held [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        $buffer swapMaster [[ord::get_db] findMaster ${buffer_base}_ASAP7_75t_SL]
        $buffer setDoNotTouch $held
        lappend port_gates [$buffer getName]
      }
    }
  }
}
puts "clock gates enabled from an interface port and their port buffers, now SLVT: [llength $port_gates] $port_gates"

# Feed drivers resized
# The memory loads come on after the tree builder has sized the buffers above the leaves, whose
# registers then ran up to 80 ps late. Each buffer that took loads gets the size that brings its
# output nearest to its arrival before them.
estimate_parasitics -placement
dict for {name before} $feed_arrivals {
  set driver [driver_of [$block findNet $name]]
  set loaded [output_arrival $driver]
  set sizes {}
  foreach master $clock_buffers {
    $driver swapMaster [[ord::get_db] findMaster $master]
    lappend sizes [list [expr {abs([output_arrival $driver] - $before)}] $master]
  }
  lassign [lindex [lsort -real -index 0 $sizes] 0] gap master
  $driver swapMaster [[ord::get_db] findMaster $master]
  puts [format "memory feed %s: %.1f ps before the loads, %.1f with them, %.1f as %s" \
    [$driver getName] $before $loaded [output_arrival $driver] $master]
}

# Row tree on
# The trunk's first repeater, in tile 0, gets a driver of its own off the port net, in the boundary
# fence along tile 0 at the height of the band. Its delay buffers set the row against the leg.
set port_net [[$block findBTerm core_clk] getNet]
set row_nets {}
foreach entry $row_pins {
  lassign $entry iterm name
  if {$name eq [$port_net getName]} {
    set trunk_input $iterm
    continue
  }
  $iterm connect [$block findNet $name]
}
# An unused repeater's output has no load and needs no rule.
foreach entry $row_pins {
  set name [lindex $entry 1]
  if {$name ne [$port_net getName] && [llength [[$block findNet $name] getITerms]] > 1 && $name ni $row_nets} {
    lappend row_nets $name
  }
}
set band_y [[$trunk_input getBBox] yMin]
set fence [$block findGroup tile0_boundary]
set driver_x [expr {round(([[odb::dbDoubleProperty_find $block leg_right] getValue] - $tile_driver_inset) * $dbu)}]
set driver [odb::dbInst_create $block [[ord::get_db] findMaster $tile_driver] tile_clock_driver]
set trunk_net [odb::dbNet_create $block tile_clock_trunk]
[$driver findITerm A] connect $port_net
[$driver findITerm Y] connect $trunk_net
$trunk_input connect $trunk_net
$driver setLocation $driver_x $band_y
$driver setPlacementStatus PLACED
$fence addInst $driver
lappend row_nets [$trunk_net getName]
global_connect

# Row nets
# Every segment of the row's tree is wide and spaced, so that the longest (126 um of M6 from tile 0
# to tile 2) stays well inside the tiles' slew limit and neighbours couple little.
create_ndr -name row_clock -width $row_clock_width -spacing $row_clock_spacing
foreach name $row_nets {
  set net [$block findNet $name]
  $net setSigType CLOCK
  assign_ndr -ndr row_clock -net $name
  set_dont_touch [get_nets $name]
}
puts "row clock nets: $row_nets"

# Nets between tiles
# A tile's east pins abut the next tile's west pins, so these nets have no wire, and a buffer on
# one would be legalized into the leg hundreds of microns away.
set abutted 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 2 && [llength [$net getBTerms]] == 0
      && [lsearch -exact -not [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}] gae_tile] < 0} {
    set_dont_touch [get_nets [$net getName]]
    incr abutted
  }
}
puts "nets between tiles under dont_touch: $abutted"

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Global route to price the row's tree
# The placement estimate prices the row's M6 segments far too high, so the row and the leg are
# balanced on global routes here and again on extracted wires in the route stage, which keeps
# these routes and only updates them.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
file delete [file rootname $::env(STAGE_OUT)].congestion.rpt
global_route -congestion_report_file [file rootname $::env(STAGE_OUT)].congestion.rpt -verbose
estimate_parasitics -global_routing

# Clock balance
source [file join [file dirname [info script]] balance.tcl]
proc refresh_routes {places} {
  global_route -end_incremental
  estimate_parasitics -global_routing
}
balance_clocks

# Memory clocks at their launching registers
# Where a memory's launching registers sit behind clock gates of their own, the leaf copy or the
# memory's gate hangs on the net above those gates, and the memory saw the clock a leaf buffer, a
# gate and the buffer below it (some 100 to 145 ps at SS) before its registers. Delay buffers ahead
# of the copy or the gate bring such a memory clock pin to the mean late arrival at SS of every
# register that launches into the inputs it samples.
set memory_entries {}
foreach load $memory_loads {
  lassign $load clock_pin load_pin pins
  set arrivals {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    set clock_inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {[[$clock_inst getMaster] isBlock] || [get_property $start direction] ne "input"} {
      continue
    }
    lappend arrivals [late_arrival [get_full_name $start] slow]
  }
  if {[llength $arrivals] == 0} {
    error "no launching register of $clock_pin"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set pin_arrival [late_arrival $clock_pin slow]
  puts [format "%s: %.1f ps at SS against %.1f ps, the mean of %d launching registers" \
    $clock_pin $pin_arrival $mean [llength $arrivals]]
  if {$mean - $pin_arrival > [dict get $delay_buffer_step slow]} {
    lappend memory_entries [list $load_pin $clock_pin $mean]
  }
}
set added [balance $memory_entries slow memory_clock_delay]
puts "memory clocks brought to their registers: [llength $memory_entries] pins, $added delay buffers"
foreach entry $memory_entries {
  puts [format "%s: %.1f ps at SS" [lindex $entry 1] [late_arrival [lindex $entry 1] slow]]
}

# Balance kept
# Repair would resize the drivers and the copies of leaf buffers, and undo the balance.
foreach inst [$block getInsts] {
  if {[regexp {^(tile_clock_driver|memory_clock_buffer|memory_clock_delay)} [$inst getName]] || [$inst getName] in $memory_gates} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Setup repair
# Repair goes on the global routes, which price the tile feeds as routed, and they follow its edits.
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -skip_pin_swap

# Hold repair
# The scan enable is freed so that the shift paths from QN to SI get their hold cells too. The
# delay cells are allowed here alone. Repair stops with an error at its buffer cap, and the stage
# goes on with what it reached.
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells
repair_timing -setup -skip_pin_swap

# Legal placement
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
source [file join [file dirname [info script]] report.tcl]
