# Tile finish: final netlist, filler in every gap, final database and DEF
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
exclude_repeaters

# The netlist is written ahead of the filler, which has no timing view.
write_verilog [file rootname $::env(STAGE_OUT)].v

filler_placement $filler_cells
check_placement -verbose
global_connect

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUT)].spef
read_spef [file rootname $::env(STAGE_OUT)].spef
source [file join [file dirname [info script]] report.tcl]
