# Synthesis of one level with gatesyn, driven by tools.mk
set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner, three thresholds
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    lappend libs $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_${date}.lib.gz
  }
}
foreach macro $::env(SYNTH_MACROS) {
  lappend libs $lib_dir/$macro.lib
}
read_liberty $libs

# Cells barred
# Every flop needs a scan twin, so the Q-output, asynchronous and latch cells stay out, and the
# scan flops and clock gates come only from the layout's scan step and the RTL.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  SDF* ICG*
}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_port_buffer BUFx2_ASAP7_75t_R
set_thread_count $::env(THREADS)

read_rtl -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages -removed $out/removed.txt
write_netlist $out/$design.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt

# Threshold mix
# SLVT cells must stay under 32% of all cells.
set netlist [open $out/$design.v]
set text [read $netlist]
close $netlist
set cells [regexp -all -line {^\s+\S+_ASAP7_75t_(R|L|SL)\s} $text]
set slvt [regexp -all -line {^\s+\S+_ASAP7_75t_SL\s} $text]
puts [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]
if {$slvt >= 0.32 * $cells} {
  error "SLVT share over 32%"
}
