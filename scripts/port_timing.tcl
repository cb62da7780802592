# Worst setup and hold of each port group of the top, with the tiles as their views, at one corner
# One corner a session, as sign-off times it: with two loaded, the port budgets' reference pin is
# chosen for both and read 49 ps worse on m_axi_rready at SS.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners [list $::env(PORT_CORNER)]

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
  foreach macro {fakeregfile_64x64 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  read_liberty -corner $corner $::env(PORT_TILE_LIB_$tag)
}
read_verilog $::env(PORT_NETLIST)
link_design mamey_gae
foreach corner $corners {
  read_spef -corner $corner $::env(PORT_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

# Port groups and the time left inside the block by the outside budget (ps)
# The budgets are those of the constraints: 833 - 290 - 25 on AXI4, 1,666 - 750 - 25 on AXI4-Lite.
set groups [list \
  "AXI4 inputs" [get_ports -filter "direction == input" m_axi_*] 518 \
  "AXI4 outputs" [get_ports -filter "direction == output" m_axi_*] 518 \
  "AXI4-Lite inputs" [get_ports -filter "direction == input" s_axil_*] 891 \
  "AXI4-Lite outputs, irq" [get_ports -filter "direction == output" {s_axil_* irq}] 891 \
  "scan_in" [get_ports scan_in] "" \
  "scan_out" [get_ports scan_out] ""]

set corner [lindex $corners 0]
puts "port timing at $corner, mode $::env(PORT_MODE) ($::env(PORT_SDC)), tiles by their views"
puts [format "%-24s %6s %10s %10s %12s" group ports setup_$corner hold_$corner inside_used]
set missing 0
foreach {name ports inside} $groups {
  set row [list $name [llength $ports]]
  set worst_setup ""
  foreach {check delay} {setup max hold min} {
    foreach corner $corners {
      set direction [get_property [lindex $ports 0] direction]
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      set path_ends [find_timing_paths $option $ports -path_delay $delay -scenes $corner -group_path_count 1]
      if {[llength $path_ends] == 0} {
        lappend row -
        continue
      }
      set worst [lindex $path_ends 0]
      foreach path_end $path_ends {
        if {[get_property $path_end slack] < [get_property $worst slack]} {
          set worst $path_end
        }
      }
      set slack [get_property $worst slack]
      lappend row [format %.1f $slack]
      if {$check eq "setup" && ($worst_setup eq "" || $slack < $worst_setup)} {
        set worst_setup $slack
        set worst_path "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
      }
    }
  }
  if {[lsearch -exact [lrange $row 2 end] -] >= 0 && [string match AXI* $name]} {
    incr missing
  }
  lappend row [expr {$inside ne "" && $worst_setup ne "" ? [format "%.1f of %d" [expr {$inside - $worst_setup}] $inside] : "-"}]
  puts [format "%-24s %6s %10s %10s %12s" {*}$row]
  if {$worst_setup ne ""} {
    puts "    worst setup: $worst_path"
  }
  unset -nocomplain worst_path
}
puts "port timing $corner: [expr {$missing ? "FAIL ($missing AXI groups without a path)" : "PASS"}]"
exit [expr {$missing > 0}]
