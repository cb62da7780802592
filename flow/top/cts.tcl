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

# Memory clock pins off the clock
# The tree builder would put the memories on a tree of their own with the tiles, clocked well
# before the registers that launch into them, so they join the register tree once it stands.
set memory_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $memory_clock_pins $master]} {
    continue
  }
  foreach {pin inputs} [dict get $memory_clock_pins $master] {
    set iterm [$inst findITerm $pin]
    lappend memory_clocks [list $inst $pin [[$iterm getNet] getName] $inputs]
    $iterm disconnect
  }
}
puts "memory clock pins taken off: [llength $memory_clocks]"

# Tile clock pins off the clock
# The tree builder cannot place buffers over the tile row, and with the tiles as sinks it drove
# them from one leaf and delayed the whole leg to match (1.6 ns of slew, 750 ps of latency). Each
# tile gets a driver of its own below instead.
set tile_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gae_tile" && [regexp {u_tile_([0-7])$} [$inst getName] -> index]} {
    dict set tile_pins $index [$inst findITerm core_clk]
    [$inst findITerm core_clk] disconnect
  }
}

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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
# their registers by about 100 ps.
set tree [tree_nets core_clk]
set memory_index 0
foreach entry $memory_clocks {
  lassign $entry inst pin old_net inputs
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
  set copy [odb::dbInst_create $block [$leaf getMaster] memory_clock_buffer_$memory_index]
  set net [odb::dbNet_create $block memory_clock_$memory_index]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  $copy setLocation [expr {$x - round($memory_clock_offset * $dbu)}] $y
  $copy setPlacementStatus PLACED
  incr memory_index
  puts "[$inst getName]/$pin -> $chosen ([dict get $votes $chosen] of the [llength $nearby] launching registers' nearest)"
}

# Tile drivers
# Each tile's core_clk pin gets a driver of its own off the port net, in the boundary fence along
# tile 0 at the height of the band, and a wire along the tiles' M6 band.
set port_net [[$block findBTerm core_clk] getNet]
set band_y [[[dict get $tile_pins 0] getBBox] yMin]
set fence [$block findGroup tile0_boundary]
set driver_x [expr {round(([[odb::dbDoubleProperty_find $block leg_right] getValue] - $tile_driver_inset) * $dbu)}]
dict for {index iterm} $tile_pins {
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $tile_driver] tile_clock_driver_$index]
  set net [odb::dbNet_create $block tile_clock_$index]
  $net setSigType CLOCK
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $net
  $iterm connect $net
  $driver setLocation $driver_x [expr {$band_y + ($index - 4) * round($row_height * $dbu)}]
  $driver setPlacementStatus PLACED
  $fence addInst $driver
}
global_connect

# Wide far feeds
# Tile 7's feed is 480 um of M6. Triple width took its arrival at FF from 386 to 228 ps, which every
# nearer tile and the leg would otherwise have to wait for, and its slew to 385 ps, still over the
# tile's limit of 318. At four and five times the width the router tapered much of the wire and
# the global route priced it hundreds of picoseconds high. With all eight wide, the band over
# tile 0 overflowed.
dict for {index width} $tile_feed_widths {
  create_ndr -name tile_feed_$index -width [list M6 $width M7 $width] -spacing $tile_feed_spacing
  assign_ndr -ndr tile_feed_$index -net tile_clock_$index
}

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

# Global route to price the clock feeds
# The leg and cfg_clk are balanced to tile 0 here, on global routes, because the placement estimate
# priced the clock feeds far too high. The tiles among themselves are balanced in the route stage
# on extracted wires: the global routes priced the wide far feeds up to 600 ps apart from one
# setting to the next. The route stage keeps these routes and only updates them.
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
balance_clocks 0

# Balance kept
# Repair would resize the drivers and the copies of leaf buffers, and undo the balance.
foreach inst [$block getInsts] {
  if {[regexp {^(tile_clock_driver|memory_clock_buffer)} [$inst getName]]} {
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
