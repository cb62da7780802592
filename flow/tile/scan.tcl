# Scan: kit scan flops in place of plain ones, then one chain from w_scan_fwd to e_scan_fwd by location
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set scan_enable [[$block findBTerm w_scan_en] getNet]

# Flop swap
# Each DFFHQNx<n> becomes SDFHx<n> of its own threshold, under the same name. Both have only an
# inverted output, so the function is unchanged while the enable is low.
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

  # Chain input registers
  # A register that takes a chain input straight from its pin is SLVT, whose setup at SS and hold
  # at FF leave the hop's narrow window about 13 ps more than RVT's.
  set input_port 0
  foreach bterm [[dict get $nets D] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set input_port 1
    }
  }
  if {$input_port} {
    set vt SL
  }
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
# Flops are taken in columns of about four microns, up and down in turn, so the chain runs from the
# west edge, where w_scan_fwd enters, to the east edge.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_width [expr {4 * $dbu}]
set height [$core dy]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set column [expr {($x - [$core xMin]) / $column_width}]
  set along [expr {$column % 2 ? $height - ($y - [$core yMin]) : $y - [$core yMin]}]
  lappend keyed [list [expr {$column * 2 * $height + $along}] $inst]
}
set order {}
foreach item [lsort -integer -index 0 $keyed] {
  lappend order [lindex $item 1]
}

# Ports of the chain
# Until now the RTL passes scan_fwd through, with at most a buffer, which goes; each port then meets
# the chain.
set input_net [[$block findBTerm w_scan_fwd] getNet]
set output_term [$block findBTerm e_scan_fwd]
set old_net [$output_term getNet]
$output_term disconnect
foreach iterm [$old_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      error "e_scan_fwd is driven by [$inst getName], not by a feedthrough"
    }
    odb::dbInst_destroy $inst
  }
}
if {$old_net ne $input_net && [llength [$old_net getITerms]] == 0} {
  odb::dbNet_destroy $old_net
}

# Stitch
set previous $input_net
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$output_term connect $previous
puts "chain w_scan_fwd -> [llength $order] flops -> e_scan_fwd"
global_connect

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
