# Top layout settings, by stage

# Floorplan
# Cells grew by 26% from the scan netlist to the routed leg at RTL freeze. The leg is sized a point
# above the 52% target, so the routed figure stays at or above it: at half a point it came out at
# 51.99%, since the new floorplan routes with fewer cells than the freeze's.
set target_utilization 0.53
set area_growth 1.26
# The leg's width is now held at release 1.3's, which fixes the outline, every pin and the tiles'
# places, and the area only reports the planned utilization.
set leg_width 200.880
set row_height 0.27
set site_width 0.054
set core_margin_x 0.432
set core_margin_y 2.16
# The end strip's rows hold one pitch of M5 straps beside tile 7's row halo, so both supplies reach them.
set end_strip_width 6.48
set tap_distance 25
set macro_row_halo 1.08

# Macro zones in the leg
# Zone widths grow from these least values with the area of the logic that fills them.
set acc_channel_min 16.2
set acc_row_gap 12.96
set weight_channel_min 16.2
set zone_gap 15.12
set macro_grid_y 2.16
set zone_density 0.6
set port_channel_min 5.4
set macro_back_gap 0.2
set feeder_units {u_feeder u_result_collect}
set feeder_width_min 21.6
set config_units {u_cfg_regs u_cfg_reset_sync}
set config_strip_min 5.4
set boundary_width 5.4
set boundary_density 0.5

# Bump cells and macro power
set bump_pitch 40.0
set bump_limit_mw 9.0
set macro_power_mw {fakeregfile_64x64 3.0 fakeram_256x128 8.0}

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layer M5
set pin_spacing_tracks 2
set notch_pin_margin 1.08
set notch_pin_gap 0.096
set scan_pin_span 10.0

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 1.08
set m5_macro_width 0.216
set m5_macro_pitch 2.16
set m5_macro_offset 0.54
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 2.7
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.7
set m7_edge_inset 2.16
set m7_macro_pitch 4.32
set m7_macro_offset 1.08
# M8 at its maximum width, 1.2 um apart, so every strap meets the M9 under each bump column.
set m8_width 2.0
set m8_pitch 6.4
set m8_offset 1.6
# M9 straps of each net in a group under its column of bumps, VDD in the cell's west half and VSS in
# its east half. The kit's rules allow M9 no wider than 2 um and want 1 um between wide straps, so
# the straps stand at a 3 um step, with 3 um between the groups. VDD, whose drop is the larger,
# has seven straps (0.5 to 20.5 um in the cell) and VSS five (23.5 to 37.5 um); each pad lies over
# five of its net's. The grid generator silently drops a strap 2 um or less from another of its
# net, so it draws every second strap and the grid script copies each one 3 um east, with its
# vias to M8, wherever the group goes on.
set m9_width 2.0
set m9_step 6.0
set m9_twin_step 3.0
set m9_groups {VDD {1.5 4} VSS {24.5 3}}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set band_cut_margin 0.5
set tile_edge_reach 1.0

# Extraction rules' sheet resistance of the power layers
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.0
set route_iterations 64
set route_extra_passes 2

# Placement
set place_density uniform
set port_buffer BUFx4_ASAP7_75t_R
set max_fanout 24
set max_output_slew 80
set scan_enable_slew_margin 50

# Spare cells
# A grid at this pitch (um) over the leg leaves every cell within about one pitch of a group. The
# configuration registers, the layer control and the AXI4 read and write ports get groups of their
# own at their densest spots. No group stands in a fence or within the margins (um) beside a
# macro, wider on its pin side, where the macros' pins and supply straps take the tracks.
set spare_pitch 24
set spare_keepout {2.16 5.4}
set spare_units {
  config 3 {u_cfg_regs.*}
  layer_control 2 {u_layer_ctrl.*}
  read_port 2 {u_agg_unit.u_read.*}
  write_port 2 {u_result_collect.u_write_port.*}
}

# Clock tree
# Each memory clock pin is hung on the register tree after the tree is built, on the branch of
# the registers that launch into the inputs it samples.
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_wire_layer M5
set memory_clock_pins {
  fakeregfile_64x64 {rclk {ren_in raddr_in*} wclk {wen_in waddr_in* wdata_in*}}
  fakeram_256x128 {clk {ce_in we_in addr_in* wd_in*}}
}
set memory_clock_voters 8
set memory_clock_offset 3.0
# A gate in the RTL's size drives a memory clock pin (25 fF) in some 190 ps at SS, so each memory's
# gate is swapped for the kit's strongest one, about as fast as the leaf buffer copy it replaces.
set memory_clock_gate ICGx8DC_ASAP7_75t_R
# The row tree's driver stands in the boundary fence, this far inside the leg's east edge.
set tile_driver BUFx16f_ASAP7_75t_R
set tile_driver_inset 2.0
set row_clock_width {M6 *2 M7 *2}
set row_clock_spacing {M6 *2 M7 *2}
set delay_buffer BUFx4_ASAP7_75t_R
set balance_rounds 4
# Delay of one such buffer ahead of a clock driver (ps), as measured on tile 0's feed
set delay_buffer_step {fast 17 slow 34}
set clock_balance_tolerance 10

# Repair after the tree
set hold_margin 5
set hold_buffer_percent 10
set hold_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}

# Fill
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
