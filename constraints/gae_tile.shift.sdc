# gae_tile, scan shift mode (ps, fF)

# core_clk
set period 5000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan enable held high
# Shift runs with scan_en high, so the enable and e_scan_en, which only passes it on, carry no
# timing here, and the switch between shift and capture is not timed.
set_case_analysis 1 [get_ports w_scan_en]

# Neighbour drivers and loads
set chain_inputs [get_ports {w_act_* w_wgt_* e_res_* w_cfg_shift* w_pos* w_rst_n w_scan_fwd}]
set chain_outputs [get_ports {e_act_* e_wgt_* w_res_* e_cfg_shift* e_pos* e_rst_n e_scan_fwd}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $chain_inputs
set_load 3 $chain_outputs

# Clock drivers and loads
# A repeater drives about 80 um of M6 trunk and the next repeater or tile clock pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk clk_rep_w_in clk_rep_c_in}]
set_load 25 [get_ports {clk_rep_w_out clk_rep_c_out}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports e_scan_ret]
set_load 3 [get_ports w_scan_ret]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Chain hops
# A hop between abutted tiles is register to register and uses about 530 ps at SS.
# Each tile gets half of it, so the neighbour's side is the rest of the period.
set hop_side 265
set_input_delay {*}$outside -max [expr {$period - $hop_side}] $chain_inputs
set_output_delay {*}$outside -max [expr {$period - $hop_side}] $chain_outputs

# Hop hold
# The fastest neighbour register reaches its pin 20 ps after its clock at FF, and the two tiles'
# clock branches may differ by up to 50 ps, so new data can arrive 30 ps before our edge.
# The sending side has to show those 20 ps (output minimum of -10 against 10 ps of uncertainty).
set_input_delay {*}$outside -min -30 $chain_inputs
set_output_delay {*}$outside -min -10 $chain_outputs

# Clock repeaters
# The repeaters pass the top's trunk and clock nothing here. The trunk brings the edge 10 ps after
# the last repeater, and all but 100 ps of the period is left outside the output, which keeps each
# pass one strong buffer.
set repeater_side 100
set_input_delay {*}$outside -max 10 [get_ports {clk_rep_w_in clk_rep_c_in}]
set_input_delay {*}$outside -min 0 [get_ports {clk_rep_w_in clk_rep_c_in}]
set_output_delay {*}$outside -max [expr {$period - $repeater_side}] [get_ports {clk_rep_w_out clk_rep_c_out}]
set_output_delay {*}$outside -min 0 [get_ports {clk_rep_w_out clk_rep_c_out}]

# Scan return
# The return runs straight through the tile and the top chains eight such passes into scan_out,
# so each pass gets 150 ps, 10 of them outside.
set return_side 150
set_input_delay {*}$outside -max 10 [get_ports e_scan_ret]
set_input_delay {*}$outside -min 0 [get_ports e_scan_ret]
set_output_delay {*}$outside -max [expr {$period - $return_side}] [get_ports w_scan_ret]
set_output_delay {*}$outside -min 0 [get_ports w_scan_ret]
