# Libraries and design for a tile stage
source [file join [file dirname [info script]] settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Slow and fast corners
define_corners slow fast
foreach vt {R L SL} {
  foreach corner {slow fast} {
    set tag [dict get {slow SS fast FF} $corner]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }
  }
}

# Design
if {[info exists ::env(STAGE_NETLIST)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_verilog $::env(STAGE_NETLIST)
  link_design gae_tile
} else {
  read_db $::env(STAGE_IN)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Cells kept out of repair
# The smallest drive strengths crowd the pins, except the delay cells that hold repair needs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
unset_dont_use {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Repeater passes
# The repeaters are fixed cells under dont_touch that no repair can change, so the stages after the
# tree leave their passes out of timing. Sign-off times them with the committed constraints.
proc exclude_repeaters {} {
  set_false_path -from [get_ports {clk_rep_w_in clk_rep_c_in}] -to [get_ports {clk_rep_w_out clk_rep_c_out}]
}

# Hold repair, first of the tile's own paths and then of the input hops, each with its own cells
proc repair_hold {} {
  set hops [get_ports $::hop_inputs]
  set_false_path -hold -from $hops
  set_dont_use $::hold_cells_kept_out
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
  unset_dont_use $::hold_cells_kept_out
  unset_path_exceptions -hold -from $hops

  set_dont_use $::hop_hold_cells_kept_out
  repair_timing -hold -hold_margin $::hop_hold_margin -max_buffer_percent $::hold_buffer_percent
  unset_dont_use $::hop_hold_cells_kept_out
}

# Registers that take a chain input from its pin, straight or through buffers and delay cells
proc hop_registers {} {
  set registers {}
  foreach term [$::block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL"} {
      continue
    }
    set nets [list [$term getNet]]
    for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend registers [get_cells [$inst getName]]
          } elseif {[regexp {^(BUF|HB)} $master] && [$inst getFirstOutput] ne "NULL"} {
            lappend next [[$inst getFirstOutput] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return $registers
}
