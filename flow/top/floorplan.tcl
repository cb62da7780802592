# Top floorplan: leg from the scan netlist and the macro zones, tile row along the south edge, notch blocked
source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc zone_width {area height least} {
  set width [expr {$::macro_row_halo + $area * $::area_growth / $::zone_density / $height}]
  return [snap_up [expr {max($least, $width)}] $::site_width]
}

# Masters
set tile_master [$db findMaster gae_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set acc_master [$db findMaster fakeregfile_64x64]
set acc_width [um [$acc_master getWidth]]
set acc_height [um [$acc_master getHeight]]
set weight_master [$db findMaster fakeram_256x128]
set weight_width [um [$weight_master getWidth]]
set weight_height [um [$weight_master getHeight]]

# Scan netlist and macro area of the leg
# Each flop is counted as the scan flop that replaces it in the layout. The logic of the feeder
# and result collector and that of the configuration registers is also summed, for the widths
# of the zones it fills.
set zones [dict create feeder $feeder_units config $config_units]
set scan_area 0.0
set macro_area 0.0
set zone_area [dict create feeder 0.0 config 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "gae_tile"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set scan_area [expr {$scan_area + $area}]
  foreach zone {feeder config} {
    if {[regexp "^([join [string map {. {[./]}} [dict get $zones $zone]] |])\[./\]" [$inst getName]]} {
      dict set zone_area $zone [expr {[dict get $zone_area $zone] + $area}]
      break
    }
  }
}
set leg_area [expr {($scan_area * $area_growth + $macro_area) / $target_utilization}]

# Leg height from the macro stack
# Weight macros stand on the south edge, the two accumulator rows sit above them.
set acc_bottom [expr {$core_margin_y + [snap_up [expr {$weight_height + $zone_gap}] $macro_grid_y]}]
set acc_upper [snap_up [expr {$acc_bottom + $acc_height + $acc_row_gap}] $macro_grid_y]
set leg_height [snap_up [expr {$acc_upper + $acc_height - $core_margin_y}] $row_height]

# Zone widths
# The feeder zone stands beside the weight macros against tile 0, and the configuration strip
# runs up the west edge. The AXI4 port channel takes its least width here.
set port_channel $port_channel_min
set feeder_width [zone_width [dict get $zone_area feeder] $weight_height $feeder_width_min]
set config_strip [zone_width [dict get $zone_area config] $leg_height $config_strip_min]

# Leg width held, at least what the macro zones need
set acc_zone_width [expr {8 * $acc_width + 4 * $acc_channel_min + $port_channel}]
set weight_zone_width [expr {4 * $weight_width + 2 * $weight_channel_min + $feeder_width}]
set zone_width [expr {$config_strip + max($acc_zone_width, $weight_zone_width)}]
if {$leg_width < $zone_width} {
  error [format "the leg's %.3f um are short of the %.2f um that the macro zones need" $leg_width $zone_width]
}
puts [format "leg: %.3f um wide from the area, held at %.3f um" [snap_up [expr {$leg_area / $leg_height}] 0.432] $leg_width]

puts [format "leg: scan netlist %.1f um2, macros %.1f um2, core %.1f um2 needed at %.0f%%" \
  $scan_area $macro_area $leg_area [expr {100 * $target_utilization}]]
puts [format "leg: %.3f x %.3f um (%.1f um2, %.1f%% planned), macro zones need %.2f um of width" \
  $leg_width $leg_height [expr {$leg_width * $leg_height}] \
  [expr {100 * ($scan_area * $area_growth + $macro_area) / ($leg_width * $leg_height)}] $zone_width]
puts [format "tile: %.3f x %.3f um, row %.3f um long" $tile_width $tile_height [expr {8 * $tile_width}]]
dict for {zone area} $zone_area {
  puts [format "zone %s: %.1f um2 of logic" $zone $area]
}
puts [format "zones: feeder %.2f um, configuration strip %.2f um" $feeder_width $config_strip]

# Outline
# The die is the full rectangle. The notch above the tile row is blocked further down.
set leg_right [expr {$core_margin_x + $leg_width}]
set row_right [expr {$leg_right + 8 * $tile_width}]
set core_right [expr {$row_right + $end_strip_width}]
set die_width [expr {$core_right + $core_margin_x}]
set die_height [expr {$leg_height + 2 * $core_margin_y}]
set notch_bottom [expr {$core_margin_y + $tile_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right [expr {$core_margin_y + $leg_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die: %.3f x %.3f um, notch %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width - $leg_right}] [expr {$die_height - $notch_bottom}]]

# Tile row
# Tile t abuts tile t-1, all in R0, so every east pin lands on its partner's west pin.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gae_tile" && [regexp {u_tile_([0-7])$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 8} {
  error "expected 8 tiles, found [dict size $tiles]"
}
dict for {index inst} $tiles {
  set x [expr {$leg_right + $index * $tile_width}]
  place_macro -macro_name [$inst getName] -location [list $x $core_margin_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Abutment check
set mismatches 0
for {set index 0} {$index < 7} {incr index} {
  set west_tile [dict get $tiles $index]
  set east_tile [dict get $tiles [expr {$index + 1}]]
  foreach iterm [$west_tile getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regsub {^e_} $pin w_ partner]} {
      continue
    }
    set partner_iterm [$east_tile findITerm $partner]
    set east_shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend east_shapes [list [[$box getTechLayer] getName] [$box yMin] [$box yMax] [$box xMax]]
      }
    }
    set west_shapes {}
    foreach mpin [[$partner_iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend west_shapes [list [[$box getTechLayer] getName] [$box yMin] [$box yMax] \
          [expr {[$box xMin] + [$tile_master getWidth]}]]
      }
    }
    if {$partner_iterm eq "NULL" || [lsort $east_shapes] ne [lsort $west_shapes]} {
      incr mismatches
    }
  }
}
puts "abutment: $mismatches east pins without a matching west pin"
if {$mismatches > 0} {
  error "tile pins do not abut"
}

# Notch
# The router of the network sits here, so we keep out cells, wires and straps on every layer.
set notch [list $leg_right $notch_bottom $die_width $die_height]
create_blockage -region $notch
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    create_obstruction -region $notch -layer [$layer getName]
  }
}

# Rows stop at the leg above the tile row
# The end strip also loses its top row, whose rail would lie half in the notch.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMax]] < $notch_bottom - 1e-6} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set sites [expr {int(round($leg_width / $site_width))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# End strip
# Tile 7's east inputs are tied by cells of this fence, one tie per pin at the pin's height, under
# dont_touch so that repair does not share them with loads elsewhere. The scan loop is a wire.
set end_strip [odb::dbRegion_create $block end_strip]
$end_strip setRegionType EXCLUSIVE
set strip_top [expr {$notch_bottom - $row_height}]
odb::dbBox_create $end_strip [expr {round($row_right * $dbu)}] [expr {round($core_margin_y * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($strip_top * $dbu)}]
set end_group [odb::dbGroup_create $end_strip end_strip]
set tile7 [dict get $tiles 7]
set tie_x [expr {round(($row_right + $macro_row_halo) * $dbu)}]
set old_ties {}
set tie_slots {}
foreach iterm [$tile7 getITerms] {
  set pin [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match e_* $pin] || ![$iterm isInputSignal]} {
    continue
  }
  set driver {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$other getInst] getMaster] getName]]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  dict set old_ties [$driver getName] $driver
  set name [string map {[ _ ] {}} $pin]
  set tie [odb::dbInst_create $block [$driver getMaster] end_strip_tie_$name]
  set tie_net [odb::dbNet_create $block end_strip_tied_$name]
  $iterm disconnect
  $iterm connect $tie_net
  foreach tie_pin [$tie getITerms] {
    if {[[$tie_pin getMTerm] getSigType] eq "SIGNAL"} {
      $tie_pin connect $tie_net
    }
  }
  set row [expr {int(([[$iterm getBBox] yMin] / double($dbu) - $core_margin_y) / $row_height)}]
  set row [expr {min($row, int(round(($strip_top - $core_margin_y) / $row_height)) - 1)}]
  dict incr tie_slots $row
  set slot [dict get $tie_slots $row]
  set row_bottom [expr {round(($core_margin_y + $row * $row_height) * $dbu)}]
  $tie setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $tie setLocation [expr {$tie_x + ($slot - 1) * [[$tie getMaster] getWidth]}] $row_bottom
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  $end_group addInst $tie
}

# Ties left without loads
dict for {name driver} $old_ties {
  foreach tie_pin [$driver getITerms] {
    set net [$tie_pin getNet]
    if {$net ne "NULL" && [$tie_pin isOutputSignal] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      break
    }
  }
}
puts "end strip: [llength [$end_group getInsts]] ties"

# Plan figures for later steps
foreach {key value} [list leg_width $leg_width leg_height $leg_height notch_bottom $notch_bottom \
    leg_right $leg_right row_right $row_right acc_bottom $acc_bottom acc_upper $acc_upper \
    feeder_width $feeder_width config_strip $config_strip \
    scan_area $scan_area macro_area $macro_area] {
  odb::dbDoubleProperty_create $block $key $value
}

# Pins on the notch edge
# AXI4 faces the router in the notch. core_clk enters at the inner corner, where the tree's root
# sits, and core_rst_n beside it, since it also gates the AXI4 valid and ready outputs. The write
# channels come next, above the result collector, and the read channels above them, by the
# accumulator zone. Pins alternate between M4 and M6 and stop two M4 pitches short of the notch's
# obstruction, which the pin placer takes as too near otherwise.
set notch_ports [list core_clk core_rst_n]
foreach channel {b aw w ar r} {
  set names {}
  foreach port [get_ports m_axi_${channel}*] {
    lappend names [get_full_name $port]
  }
  lappend notch_ports {*}[lsort -dictionary $names]
}
set low [expr {$notch_bottom + $notch_pin_margin}]
set high [expr {$die_height - $notch_pin_margin}]
set step [expr {($high - $low) / ([llength $notch_ports] - 1)}]
set track_pitch [dict create M4 0.048 M6 0.064]
set track_offset [dict create M4 0.012 M6 0.016]
set pin_width [dict create M4 0.024 M6 0.032]
set pin_length 0.192
set index 0
foreach port $notch_ports {
  set layer [lindex $pin_hor_layers [expr {$index % 2}]]
  set pitch [dict get $track_pitch $layer]
  set offset [dict get $track_offset $layer]
  set y [expr {round(($low + $index * $step - $offset) / $pitch) * $pitch + $offset}]
  set x [expr {$leg_right - $notch_pin_gap - $pin_length / 2}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $pin_length [dict get $pin_width $layer]]
  incr index
}
puts [format "notch edge: %d pins, %.3f um apart" [llength $notch_ports] $step]

# Pins on the die's edges
# AXI4-Lite, irq and the configuration clock and reset face the west edge by the configuration
# registers. scan_in and scan_en go straight to tile 0's chain, so both sit on the south edge
# under the feeder. The top's flops follow the return out of tile 0 westward and end at the
# configuration strip's south end, so scan_out takes the west edge's south end.
set west_ports [concat [get_ports s_axil_*] [get_ports {irq cfg_clk cfg_rst_n}]]
set west_split [expr {$core_margin_y + $scan_pin_span}]
set_io_pin_constraint -pin_names $west_ports -region left:$west_split-[expr {$die_height - $core_margin_y}]
set_io_pin_constraint -pin_names [get_ports scan_out] -region left:$core_margin_y-$west_split
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in}] \
  -region bottom:[expr {$leg_right - $scan_pin_span}]-[expr {$leg_right - 1.0}]
place_pins -hor_layers [lindex $pin_hor_layers 0] -ver_layers $pin_ver_layer \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks \
  -exclude top:* -exclude right:* -exclude bottom:$leg_right-$die_width

# Pins of the previous release
# The chip's floorplan and the tiles' abutments are fixed, so every signal pin goes back to its
# place in the previous release's abstract, which the pin placer would move with the netlist.
set pin_list [open $::env(PIN_REFERENCE)]
set frozen 0
while {[gets $pin_list line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "shape" || [lindex $fields 1] in {VDD VSS}} {
    continue
  }
  lassign $fields kind port index layer x1 y1 x2 y2
  if {$index != 1 || [$block findBTerm $port] eq "NULL"} {
    error "pin list: $port has more than one shape or is not a port"
  }
  place_pin -pin_name $port -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr frozen
}
close $pin_list
set signal_ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$frozen != $signal_ports} {
  error "pin list: $frozen pins for $signal_ports signal ports"
}
puts "pins of the previous release: $frozen placed"

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
