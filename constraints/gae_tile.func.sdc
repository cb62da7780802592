# gae_tile, functional mode (ps, fF)

# core_clk
# The period is the speed grade's (constraints/grade.sdc).
source [file join [file dirname [info script]] grade.sdc]
set period $grade_core_period
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan enable held low
# Functional operation runs with scan_en low, so the enable and e_scan_en, which only passes it on,
# carry no timing here.
set_case_analysis 0 [get_ports w_scan_en]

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
# A hop between abutted tiles is register to register. The neighbour's side keeps the 568 ps that
# the tile's limits give it, so at 769 ps each tile has 201 ps for its side of the hop.
set hop_outside 568
set_input_delay {*}$outside -max $hop_outside $chain_inputs
set_output_delay {*}$outside -max $hop_outside $chain_outputs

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
# The return runs straight through the tile and the top chains eight such passes into scan_out.
# Each pass keeps the 683 ps outside that the tile's limits give, 86 ps for the pass at 769 ps.
set return_outside 683
set_input_delay {*}$outside -max 10 [get_ports e_scan_ret]
set_input_delay {*}$outside -min 0 [get_ports e_scan_ret]
set_output_delay {*}$outside -max $return_outside [get_ports w_scan_ret]
set_output_delay {*}$outside -min 0 [get_ports w_scan_ret]
