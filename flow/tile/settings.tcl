# Tile layout settings, by stage

# Floorplan
# Cells, taps and the tree grew by 12.3% from the scan netlist to the routed tile at RTL freeze.
# The core was sized then half a point above the 58% target, so the routed figure stays at or
# above it. The outline is now held at that size (58.752 um wide), so that every pin and the top's
# abutment stay where release 1.3 has them, and the area only reports the expected utilization.
set target_utilization 0.585
set area_growth 1.123
set die_width 58.752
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

# Spare cells
# A grid at this pitch (um) leaves every cell within about one pitch of a group. The units that a
# late fix most likely touches get a group of their own at their densest spot: the chain controls
# at both edges, the item tags and ring control, the weight select and the result chain.
set spare_pitch 24
set spare_keepout {2.16 5.4}
set spare_units {
  chain_west 1 {rst_n_q* pos_q* shift_q* act_valid_q* act_first_q* act_hand_q* act_drain_q* act_layer_q*
                act_node_q* wgt_valid_q* wgt_index_q*}
  chain_east 1 {e_act_valid* e_act_first* e_act_hand* e_act_drain* e_act_layer* e_act_node* e_wgt_valid*
                e_wgt_index* e_pos* e_cfg_shift*}
  item_control 1 {item1_* item2_* u_ring.entry_valid* u_ring.hand_valid* u_ring.hand_odd*}
  weight_select 1 {u_weights.g_shadow*.u_gate.* u_weights.u_active_gate.*}
  result_west 1 {u_merge.res_valid* u_merge.res_tile* u_fifo.read_ptr* u_fifo.write_ptr* u_fifo.g_entry*.u_gate.*}
  result_east 1 {res_valid_q* res_tile_q*}
}

# Clock tree
# An input hop is timed from the register at the mean clock arrival, with no credit for the tree that
# it shares with the input register, so each corner's derate on the whole insertion delay comes off
# the hop's window (about 30 ps at SS and 18 ps at FF from a 180 ps tree). SLVT buffers cut the
# insertion delay by about a quarter.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_wire_layer M5

# Repair after the tree
set hold_margin 8
set hold_buffer_percent 15

# Threshold recovery
# On the extracted ECO, SLVT logic whose paths keep this much setup slack at SS (ps) goes to LVT,
# and back if that leaves less than the floor. This keeps the SLVT share under its bar and the
# leakage down.
set recovery_slack 40
set recovery_floor 20

# Hold cells
# Hold repair pads the tile's own paths with LVT delay cells and buffers, and then the input hops
# with SLVT ones. A cell's delay grows from FF to SS by about 2.05 times in RVT, 1.85 in LVT and
# 1.7 in SLVT, so an input hop held back for hold at FF keeps more of its setup window at SS.
# The hops' padding is about 800 cells, which the SLVT share can take.
set hold_cells_kept_out {HB*_ASAP7_75t_R HB*_ASAP7_75t_SL BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}
set hop_hold_cells_kept_out {HB*_ASAP7_75t_R HB*_ASAP7_75t_L BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
set hop_inputs {w_act_* w_wgt_* e_res_* w_cfg_shift* w_pos* w_rst_n w_scan_fwd}
set hop_hold_margin 4

# ECO on the routed tile
set eco_hold_margin 7
set eco_setup_margin 12

# An input hop's hold counts from the port budget, not from a neighbour's real launch, so flat
# timing in the top does not eat into it. Its margins cover only what sign-off's extraction and
# reference register read differently: here hold at FF reads up to 2 ps better and setup at SS
# 2 to 4 ps worse than at sign-off.
set eco_port_hold_margin 4
set eco_port_setup_margin -2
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

# Abstract and timing views
set abstract_bloat 10
set view_margin 3
