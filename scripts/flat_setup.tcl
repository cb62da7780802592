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
# The top's SPEF comes first, then the tile's once under each instance, so that every tile
# instance carries its own extracted nets.
foreach corner $corners {
  set tag [string toupper $corner]
  foreach name [list FLAT_TOP_SPEF_$tag FLAT_TILE_SPEF_$tag] {
    if {![file readable $::env($name)]} {
      error "$name: no parasitics file $::env($name)"
    }
  }
  read_spef -corner $corner $::env(FLAT_TOP_SPEF_$tag)
  foreach tile $tiles {
    read_spef -corner $corner -path $tile $::env(FLAT_TILE_SPEF_$tag)
  }
}

# Parasitics coverage
# A driver may lack parasitics only where its net reaches no load, as an adder's unused carry
# does. A net that leaves through a hierarchy pin counts as loaded.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set partial 0
regexp {Found (\d+) partially} $annotation -> partial
set unloaded 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input || is_hierarchical == 1"]}]
  if {[llength $loads] == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
set parasitic_faults [expr {[llength $loaded] + $partial}]
set parasitic_note "parasitics: $unloaded drivers without any on nets without loads, [llength $loaded] on loaded nets, $partial with some pins left out"
if {[llength $loaded] > 0} {
  append parasitic_note ", first [lrange $loaded 0 4]"
}

# What the figures rest on
set estimated [expr {[info exists ::env(FLAT_ESTIMATED)] ? $::env(FLAT_ESTIMATED) : ""}]
set basis {}
foreach level {top tile} {
  set tag [string toupper $level]
  set kind [expr {$level in $estimated ? "estimated from placement" : "extracted"}]
  set files [lsort -unique [lmap corner $corners {set ::env(FLAT_${tag}_SPEF_[string toupper $corner])}]]
  lappend basis "$level: $::env(FLAT_${tag}_NETLIST), parasitics $kind ([join $files {, }])"
}
