# Scan: kit scan flops in place of plain ones, then the top's flops from tile 0's return to scan_out by location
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
# The core flops come first, then the configuration flops. Within each clock, flops are taken in
# columns of about four microns from tile 0 westward, up and down in turn. Columns are counted from
# the west edge, and the even ones run south, so the chain ends at the south end of the
# configuration strip, by scan_out.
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
  set along [expr {$column % 2 ? $y - [$core yMin] : $height - ($y - [$core yMin])}]
  set domain [expr {[dict exists $cfg_flops [$inst getName]] ? 1 : 0}]
  lappend keyed [list [expr {(($domain * $columns) + $columns - 1 - $column) * 2 * $height + $along}] $inst]
}
set order {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend order [lindex $item 1]
}

# Last flop
# scan_out loads whatever flop ends the chain, and a synchronizer's first stage must feed its second
# stage alone. If the order ends on a flop whose output goes to one other flop and nothing else, as
# such a stage does, the nearest flop before it that is none takes the end.
proc feeds_one_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return 0
    }
    set load [lindex $loads 0]
    set cell [[[$load getInst] getMaster] getName]
    if {[regexp {^(DFF|SDF)} $cell]} {
      return [expr {[[$load getMTerm] getName] eq "D"}]
    }
    if {![regexp {^(BUF|HB|INV)} $cell]} {
      return 0
    }
    set net [[[$load getInst] getFirstOutput] getNet]
  }
  return 0
}
set last [expr {[llength $order] - 1}]
while {$last >= 0 && [feeds_one_flop [lindex $order $last]]} {
  incr last -1
}
if {$last < 0} {
  error "every flop of the chain feeds one other flop alone"
}
set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

# Ends of the chain
# The tiles' chain stays as the RTL has it, from scan_in into tile 0's w_scan_fwd and back out of
# its w_scan_ret. The top's flops go between that return and scan_out.
set tile_return [[$block findInst u_tile_0] findITerm w_scan_ret]
set output_term [$block findBTerm scan_out]
set return_net [$output_term getNet]
if {$return_net ne [$tile_return getNet]} {
  error "scan_out is not driven straight from u_tile_0/w_scan_ret"
}
$output_term disconnect
$return_net rename scan_return

# Stitch
# A flop whose output nothing reads gets a net of its own for the chain.
set unread 0
set previous $return_net
set core_count 0
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block scan_chain_[incr unread]]
  }
  set previous [$output getNet]
  incr core_count [expr {![dict exists $cfg_flops [$inst getName]]}]
}
$output_term connect $previous
puts "chain tile 0 return -> $core_count core_clk and [expr {[llength $order] - $core_count}] cfg_clk flops -> scan_out"
puts "last flop: [[lindex $order end] getName]"
global_connect

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
