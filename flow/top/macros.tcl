# Memories of the leg, taps, and the fences of the boundary and AXI4 port registers
source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plan {key} {
  return [[odb::dbDoubleProperty_find $::block $key] getValue]
}

proc sites_up {length} {
  return [expr {ceil($length / $::site_width - 1e-9) * $::site_width}]
}

# Registers on the given nets, with the inverter or buffer that stands between
# A QN-only flop drives a pin through an inverter, so one such cell is followed.
proc registers_on {nets registers} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]]} {
        dict set found [$inst getName] $inst
      } elseif {[regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          set far_net [$pin getNet]
          if {$far_net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL" || $far_net eq $net} {
            continue
          }
          foreach far [$far_net getITerms] {
            if {[dict exists $registers [[$far getInst] getName]]} {
              dict set found [[$far getInst] getName] [$far getInst]
              dict set found [$inst getName] $inst
            }
          }
        }
      }
    }
  }
  return $found
}

proc cell_area {cells} {
  set area 0.0
  dict for {name inst} $cells {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc fence {name cells box} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  dict for {cell inst} $cells {
    $group addInst $inst
  }
}

proc place_memory {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set leg_right [plan leg_right]
set notch_bottom [plan notch_bottom]
set acc_master [$db findMaster fakeregfile_64x64]
set acc_width [um [$acc_master getWidth]]
set weight_master [$db findMaster fakeram_256x128]
set weight_width [um [$weight_master getWidth]]

# Registers of the leg
set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![$inst isBlock]} {
    dict set registers [$inst getName] 1
  }
}

# AXI4 port registers
# Every AXI4 input goes straight into a register and every output comes straight from one, with
# 290 ps left outside. Those registers line the notch edge in a channel sized for them at zone
# density, and the accumulator zone starts west of it.
set port_nets {}
foreach term [$block getBTerms] {
  if {[string match m_axi_* [$term getName]] && [$term getNet] ne "NULL"} {
    lappend port_nets [$term getNet]
  }
}
set port_registers [registers_on $port_nets $registers]
set port_area [cell_area $port_registers]
set port_height [expr {[[$block getCoreArea] yMax] / double($dbu) - $notch_bottom}]
set port_channel [expr {$macro_row_halo + $port_area * $area_growth / $zone_density / $port_height}]
set port_channel [sites_up [expr {max($port_channel, $port_channel_min)}]]

# Accumulator zone
# Set s is row s, bank b is column b from the west. A bank's two halves face each other across a
# channel that holds its read-modify-write pipeline, and neighbouring banks stand back to back,
# a small gap apart, since abutted their obstructions break the metal spacing rules.
# The zone fills the leg from the configuration strip to the AXI4 port channel, so the bank
# channels take up what the leg has beyond the macros.
set config_strip [plan config_strip]
set acc_span [expr {[plan leg_width] - $config_strip - $port_channel}]
set acc_channel [expr {floor(($acc_span / 4 - 2 * $acc_width) / $site_width) * $site_width}]
set acc_half [sites_up [expr {$acc_width + $acc_channel}]]
set acc_unit [sites_up [expr {$acc_half + $acc_width + $macro_back_gap}]]
set acc_west [expr {$leg_right - $port_channel - 4 * $acc_unit}]
set acc_rows [list [plan acc_bottom] [plan acc_upper]]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {u_acc_s([01])_b([0-3])_h([01])} [$inst getName] -> set bank half]} {
    error "accumulator macro [$inst getName] has no set, bank and half in its name"
  }
  set x [expr {$acc_west + $bank * $acc_unit + $half * $acc_half}]
  place_memory $inst $x [lindex $acc_rows $set] [expr {$half ? "R0" : "MY"}]
  incr placed
}
if {$placed != 16} {
  error "expected 16 accumulator macros, placed $placed"
}

# Weight zone
# The four weight macros stand on the south edge between the configuration strip and the feeder
# zone, in two pairs that face a channel each. The read multiplexer and the load path sit in
# those channels, and the feeder's stream registers between the pairs and tile 0.
set feeder_width [plan feeder_width]
set weight_span [expr {[plan leg_width] - $config_strip - $feeder_width}]
set weight_channel [expr {floor(($weight_span / 2 - 2 * $weight_width) / $site_width) * $site_width}]
set weight_half [sites_up [expr {$weight_width + $weight_channel}]]
set weight_unit [sites_up [expr {$weight_half + $weight_width + $macro_back_gap}]]
set weight_west [expr {$leg_right - $feeder_width - 2 * $weight_unit}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {u_wgt_([0-3])} [$inst getName] -> index]} {
    error "weight macro [$inst getName] has no index in its name"
  }
  set pair [expr {$index / 2}]
  set side [expr {$index % 2}]
  set x [expr {$weight_west + $pair * $weight_unit + $side * $weight_half}]
  place_memory $inst $x $core_margin_y [expr {$side ? "R0" : "MY"}]
  incr placed
}
if {$placed != 4} {
  error "expected 4 weight macros, placed $placed"
}
puts [format "channels: %.2f um in each bank, %.2f um in each weight pair" $acc_channel $weight_channel]

# Power of the memories per bump cell and per 40 um window
# Each macro's power is spread over its outline. Bump cells lie on a 40 um grid from the die's
# origin, and the window slides in 1 um steps.
set memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    lappend memories [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
      [expr {[dict get $macro_power_mw $master] / $area}]]
  }
}
set left [expr {max(0.0, [tcl::mathfunc::min {*}[lmap memory $memories {lindex $memory 0}]] - $bump_pitch)}]
set right [tcl::mathfunc::max {*}[lmap memory $memories {lindex $memory 2}]]
set top [tcl::mathfunc::max {*}[lmap memory $memories {lindex $memory 3}]]
set worst_window 0.0
set worst_cell 0.0
for {set x [expr {floor($left)}]} {$x <= $right} {set x [expr {$x + 1.0}]} {
  for {set y 0.0} {$y <= $top} {set y [expr {$y + 1.0}]} {
    set power 0.0
    foreach memory $memories {
      lassign $memory x1 y1 x2 y2 density
      set dx [expr {min($x2, $x + $bump_pitch) - max($x1, $x)}]
      set dy [expr {min($y2, $y + $bump_pitch) - max($y1, $y)}]
      if {$dx > 0 && $dy > 0} {
        set power [expr {$power + $dx * $dy * $density}]
      }
    }
    if {$power > $worst_window} {
      set worst_window $power
      set worst_window_at [list $x $y]
    }
    set column [expr {$x / $bump_pitch}]
    set row [expr {$y / $bump_pitch}]
    set on_grid [expr {abs($column - round($column)) < 1e-6 && abs($row - round($row)) < 1e-6}]
    if {$on_grid && $power > $worst_cell} {
      set worst_cell $power
      set worst_cell_at [list $x $y]
    }
  }
}
puts [format "memory power: %.2f mW in the worst bump cell at (%.0f, %.0f)" $worst_cell {*}$worst_cell_at]
puts [format "memory power: %.2f mW in the worst window at (%.0f, %.0f)" $worst_window {*}$worst_window_at]
if {$worst_cell > $bump_limit_mw} {
  error "a bump cell carries more than $bump_limit_mw mW of memory power"
}

# Taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo \
  -halo_width_y $macro_row_halo

# Tile 0 boundary registers
# The feeder's and weight store's output registers and the result input register connect to tile
# 0's west pins. A fence along tile 0 holds them at boundary density, so that each hop into the
# tile is as short as the hops between tiles.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gae_tile" && [regexp {u_tile_0$} [$inst getName]]} {
    set tile0 $inst
  }
}
set tile_nets {}
foreach iterm [$tile0 getITerms] {
  if {[$iterm getNet] ne "NULL" && [string match w_* [[$iterm getMTerm] getName]]} {
    lappend tile_nets [$iterm getNet]
  }
}
set boundary [registers_on $tile_nets $registers]
set boundary_area [cell_area $boundary]
set fence_width [expr {$macro_row_halo + $boundary_area / $boundary_density / ($notch_bottom - $core_margin_y)}]
set fence_width [sites_up [expr {max($boundary_width, $fence_width)}]]
fence tile0_boundary $boundary [list [expr {$leg_right - $fence_width}] $core_margin_y $leg_right $notch_bottom]
puts [format "tile 0 boundary: %d cells, %.1f um2, fence %.2f um wide" \
  [dict size $boundary] $boundary_area $fence_width]

# AXI4 port fence
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
fence axi_port $port_registers [list [expr {$leg_right - $port_channel}] $notch_bottom $leg_right $core_top]
puts [format "AXI4 port: %d cells, %.1f um2, fence %.2f um wide" [dict size $port_registers] $port_area $port_channel]

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
