# Scan: kit scan flops in place of plain ones, then one chain from scan_in to tile 0 by location
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flop swap
# Each DFFHQNx<n> becomes SDFHx<n> of its own threshold, under the same name and in the same
# fence. Both have only an inverted output, so the function is unchanged while scan_en is low.
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name] && ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    error "$name on [$inst getName] has no scan flop of the same kind"
  }
  if {![info exists drive]} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  lappend flops $inst
  unset drive
}
puts "scan flops: [llength $flops]"

# Clock gates open in shift
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
      error "clock gate [$inst getName] has its test enable off scan_en"
    }
  }
}

# Rough placement to order the chain
global_placement -density $place_density

# Chain order
# The configuration flops come first, then the core flops. Within each clock, flops are taken in
# columns of about four microns from west to east, up and down in turn, so the chain starts by
# the configuration registers on the west side and ends by tile 0's boundary registers.
set cfg_flops {}
foreach cell [all_registers -clock cfg_clk -cells] {
  dict set cfg_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core [$block getCoreArea]
set column_width [expr {4 * $dbu}]
set height [$core dy]
set columns [expr {[$core dx] / $column_width + 1}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set column [expr {($x - [$core xMin]) / $column_width}]
  set along [expr {$column % 2 ? $height - ($y - [$core yMin]) : $y - [$core yMin]}]
  set domain [expr {[dict exists $cfg_flops [$inst getName]] ? 0 : 1}]
  lappend keyed [list [expr {(($domain * $columns) + $column) * 2 * $height + $along}] $inst]
}
set order {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend order [lindex $item 1]
}

# Ends of the chain
# The RTL joins scan_in straight to tile 0's w_scan_fwd until now. The top's flops go in between.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gae_tile" && [regexp {u_tile_0$} [$inst getName]]} {
    set tile_input [$inst findITerm w_scan_fwd]
  }
}
set input_net [$tile_input getNet]
$tile_input disconnect

# Stitch
# A flop whose output nothing reads gets a net of its own for the chain.
set unread 0
set previous $input_net
set cfg_count 0
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block scan_chain_[incr unread]]
  }
  set previous [$output getNet]
  incr cfg_count [dict exists $cfg_flops [$inst getName]]
}
$tile_input connect $previous
puts "chain scan_in -> $cfg_count cfg_clk and [expr {[llength $order] - $cfg_count}] core_clk flops -> tile 0"
global_connect

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
