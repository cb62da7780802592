# Flat design of the top and its tiles at SS and FF, with each level's parasitics
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : {ss ff}}]

# Libraries
# The memories have one typical view, so it serves both corners.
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
}

# Netlists
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST} {
  if {![file readable $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mamey_gae

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == gae_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  error "expected 8 tile instances, found [llength $tiles]: $tiles"
}

# Cells without a timing view
# Only the physical cells may stay black boxes. A tile left empty or an unknown cell stops the run.
set unknown [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical]} {
    dict incr unknown [get_property $cell ref_name]
  }
}
dict for {master count} $unknown {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    error "$count instances of $master have no timing view"
  }
}

# Parasitics
# One SPEF a corner holds the top's nets and every tile instance's, each under its path, because
# the timer keeps only the last SPEF read into a corner.
foreach corner $corners {
  set spef $::env(FLAT_SPEF_[string toupper $corner])
  if {![file readable $spef]} {
    error "no parasitics file $spef"
  }
  read_spef -corner $corner $spef
}

# What the figures rest on
set estimated [expr {[info exists ::env(FLAT_ESTIMATED)] ? $::env(FLAT_ESTIMATED) : ""}]
set basis {}
foreach {level netlist} [list top $::env(FLAT_TOP_NETLIST) tile $::env(FLAT_TILE_NETLIST)] {
  set kind [expr {$level in $estimated ? "estimated from placement" : "extracted"}]
  lappend basis "$level: $netlist, parasitics $kind"
}
