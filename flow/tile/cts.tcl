# Tile clock tree from core_clk, then setup and hold repair at both corners
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_max_fanout $max_fanout [current_design]
set_max_transition $max_output_slew [all_outputs]
exclude_repeaters

# Clock wires
# The platform prices clock wires at about 51 ohm/um, while the tree is routed on M5 at about 19.
set_wire_rc -clock -layer $clock_wire_layer

# Chain input registers
# They keep their SLVT through every repair below, which the hops' windows need and which setup
# repair would trade away.
set hop_registers [hop_registers]

# Tree
# The repeater nets carry the top's trunk and stay as they are, since no clock is defined on them.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$::env(CTS_ARGS)
source [file join [file dirname [info script]] .. spares.tcl]
keep_spare_flops

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
exclude_repeaters
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Setup repair
# The tree builder stops on a flop under dont_touch, so the chain input registers are held only now.
set_dont_touch $hop_registers
repair_design
repair_timing -setup -skip_pin_swap

# Hold repair
# The scan enable is freed, so that the shift paths from QN to SI get their hold cells whatever
# conditions a library puts on them. The margin covers the few picoseconds that hold loses once
# the tile is timed flat inside the top.
unset_case_analysis [get_ports w_scan_en]
unset_dont_touch $hop_registers
repair_hold
set_dont_touch $hop_registers
set_case_analysis 0 [get_ports w_scan_en]
repair_timing -setup -skip_pin_swap
puts "chain input registers kept in SLVT: [llength $hop_registers]"

# Legal placement
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
unset_dont_touch $hop_registers

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
source [file join [file dirname [info script]] report.tcl]
