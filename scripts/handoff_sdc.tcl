# One level's constraints of one mode written out whole, with the hand-off SPEF of each corner judged
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners {ss ff tt}

# Libraries
# The memories have one typical view, which serves every corner. The top reads each tile by its
# view of that corner, as sign-off does.
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {R L SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }
  }
  if {$level ne "gae_tile"} {
    foreach macro {fakeregfile_64x64 fakeram_256x128} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    read_liberty -corner $corner $::env(HANDOFF_TILE_LIB_$tag)
  }
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# Parasitics of each corner
# A driver may lack parasitics only where its net reaches no load. An output port counts as a load,
# and an input port that nothing reads (the byte-address bits of AXI4-Lite) as none.
set faults 0
foreach corner $corners {
  set spef $::env(HANDOFF_SPEF_[string toupper $corner])
  read_spef -corner $corner $spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set partial 0
  regexp {Found (\d+) partially} $annotation -> partial
  set loaded 0
  set unloaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] == 0 && [get_ports -quiet -of_objects $net -filter "direction == output"] eq ""} {
      incr unloaded
    } else {
      incr loaded
    }
  }
  puts "parasitics $corner: $spef, $loaded loaded nets without parasitics, $partial partly annotated, $unloaded drivers without loads"
  incr faults [expr {$loaded + $partial}]
}

# Constraints as read after the tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
write_sdc $::env(HANDOFF_SDC_OUT)
if {![file exists $::env(HANDOFF_SDC_OUT)] || [file size $::env(HANDOFF_SDC_OUT)] == 0} {
  error "no constraints written to $::env(HANDOFF_SDC_OUT)"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "constraints $level $mode: $::env(HANDOFF_SDC_IN) written to $::env(HANDOFF_SDC_OUT), clocks $clocks"
puts "handoff sdc $level $mode: [expr {$faults ? "FAIL" : "PASS"}]"
exit [expr {$faults > 0}]
