# Libraries and design for a top stage
source [file join [file dirname [info script]] settings.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_cells {fakeregfile_64x64 fakeram_256x128}

# Slow and fast corners
# The memories have one typical view, so it serves both corners.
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
foreach corner {slow fast} {
  foreach macro $macro_cells {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_liberty -corner slow $::env(TILE_LIB_SLOW)
read_liberty -corner fast $::env(TILE_LIB_FAST)

# Design
if {[info exists ::env(STAGE_NETLIST)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(TILE_LEF)
  read_verilog $::env(STAGE_NETLIST)
  link_design mamey_gae
} else {
  read_db $::env(STAGE_IN)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Settings of the layout tool's own
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}

# M8 and M9 resistance
# The platform gives the two power layers none, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
