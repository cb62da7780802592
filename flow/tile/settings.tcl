# Tile layout settings, by stage

# Floorplan
# Cells, taps and the tree grew by 12.3% from the scan netlist to the routed tile at RTL freeze.
# The core is sized half a point above the 58% target, so the routed figure stays at or above it.
set target_utilization 0.585
set area_growth 1.123
set pe_rows 16
set byte_rows 13
set row_height 0.27
set site_width 0.054
set core_margin_x 0.432
set core_margin_y 0.54
set tap_distance 25
set boundary_density 0.4

# Chain pins
set pin_layer M4
set pin_track_offset 0.012
set pin_track_pitch 0.048
set control_pin_tracks 2

# Clock band for the top's trunk
set band_layer M6
set band_rows 8
set band_track_offset 0.016
set band_track_pitch 0.064
set repeater_west_offset 1.08

# Power grid
set supply_layer M6
set strap_pitch 5.4
set m6_strap_width 0.288

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set routing_adjustment 0.25
set band_window_x 0.5
set band_window_y 0.128
set route_iterations 64

# Placement
set place_density 0.65
set max_fanout 24
set max_output_slew 80

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_wire_layer M5

# Repair after the tree
set hold_margin 8
set hold_buffer_percent 15

# ECO on the routed tile
set eco_hold_margin 7
set eco_setup_margin 12
set eco_insert_cells {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
  HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
}
set eco_delay_cells [concat $eco_insert_cells {
  HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
  HB3xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R
}]

# Fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Abstract
set abstract_bloat 10
