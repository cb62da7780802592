# Tile layout settings, by stage

# Floorplan
set target_utilization 0.58
set area_growth 1.2
set pe_rows 16
set row_height 0.27
set site_width 0.054
set core_margin_x 0.432
set core_margin_y 0.54
set tap_distance 25
set boundary_density 0.5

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

# Placement
set place_density 0.65
set max_fanout 24
set max_output_slew 80
