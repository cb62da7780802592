# Top finish: final netlist, filler in every gap, final database and DEF
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Names
# Verilog cannot give a net and an instance one name, which the stages' own cells could.
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $names [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  error "[llength $clashes] nets share an instance's name, such as [lindex $clashes 0]"
}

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
