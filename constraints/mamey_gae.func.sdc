# mamey_gae, functional mode (ps, fF)

# Clocks
# cfg_clk is divided from the source of core_clk outside the block and rises on every second
# core_clk edge, so the two are defined edge-aligned and timed as one synchronous system.
# The periods come from the speed grade (constraints/grade.sdc).
source [file join [file dirname [info script]] grade.sdc]
set core_period $grade_core_period
set cfg_period [expr {2 * $grade_core_period}]
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2.0}]] [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk cfg_clk}]

# Scan enable held low
# Functional operation runs with scan_en low, so the enable carries no timing here.
set_case_analysis 0 [get_ports scan_en]
# Each tile passes the enable on to the next through its own buffers, which its timing view
# gives as an arc with no function, so the constant is set again at every tile's enable pin.
set_case_analysis 0 [get_pins u_tile_*/w_scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports -filter "direction == output" m_axi_*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only macros
# The accumulator and weight SRAMs have only a typical view, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# AXI4 manager
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_outside -max 290 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 290 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# AXI4-Lite subordinate and interrupt
set lite_inputs [get_ports -filter "direction == input" s_axil_*]
set lite_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$cfg_outside -max 750 $lite_inputs
set_input_delay {*}$cfg_outside -min 0 $lite_inputs
set_output_delay {*}$cfg_outside -max 750 $lite_outputs
set_output_delay {*}$cfg_outside -min 0 $lite_outputs

# Scan ports
# The tester's side of the scan ports is not specified. Each keeps the 166 ps outside that a fifth of
# the 833 ps period gave, so the faster grade shortens no port budget.
set scan_side 166
set_input_delay {*}$core_outside -max $scan_side [get_ports scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in]
set_output_delay {*}$core_outside -max $scan_side [get_ports scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out]
# scan_out carries the chain only while scan_en is high. Here it shows the chain's last register,
# which nothing outside samples, so only its hold is checked.
set_false_path -setup -to [get_ports scan_out]

# Asynchronous resets
# Each reset is asserted at any time and goes to a two-stage synchronizer of its own clock, and
# to the port gates that hold the valids and readies low. These paths keep a bound of one period
# of that clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# No hold check on the asynchronous core reset, which is synchronized before use.
set_false_path -hold -from [get_ports core_rst_n]
# The configuration reset has the same bound in its own clock's period.
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
# No hold check on the asynchronous configuration reset, which is synchronized before use.
set_false_path -hold -from [get_ports cfg_rst_n]
