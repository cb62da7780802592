# Holds the placed tile and the flow's settings to the floorplan and scan targets
source [file join [file dirname [info script]] settings.tcl]
source $::env(PLAN_FILE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(PLAN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc verdict {ok text} {
  puts "[expr {$ok ? {ok  } : {FAIL}}] $text"
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Limits of the partition
set limits [read [open signoff/gae_tile.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {$cell_area / $core_area}]
set planned [expr {$scan_area * $area_growth / $core_area}]
verdict [expr {abs($planned - $target_utilization) < 0.02}] \
  [format "outline: scan netlist %.0f um2 x %.2f over %.0f um2 of core is %.1f%% (target %.0f%%)" \
    $scan_area $area_growth $core_area [expr {100 * $planned}] [expr {100 * $target_utilization}]]
verdict [expr {$utilization <= $target_utilization && $utilization >= $target_utilization / 1.24}] \
  [format "placed utilization %.1f%%, room for 0 to 24%% growth to %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
verdict [expr {$slvt < 0.32 * $cells}] [format "SLVT %d of %d cells (%.1f%%, limit 32%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Clock band
set band_bottom [expr {round(([um [$core yMin]] + (8 * $byte_rows + $result_rows) * $row_height) * $dbu)}]
set band_top [expr {$band_bottom + round($band_rows * $row_height * $dbu)}]
set band_layer_object [[ord::get_db_tech] findLayer $band_layer]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $band_layer_object && [$box yMin] <= $band_bottom && [$box yMax] >= $band_top} {
    lappend covered [list [$box xMin] [$box xMax]]
  }
}
set openings {}
set x [$die xMin]
foreach span [lsort -integer -index 0 $covered] {
  lassign $span left right
  if {$left > $x} {
    lappend openings [list $x $left]
  }
  set x [expr {max($x, $right)}]
}
if {$x < [$die xMax]} {
  lappend openings [list $x [$die xMax]]
}
set repeaters {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_rep_(w|c)} [$inst getName] -> which]} {
    dict set repeaters $which $inst
  }
}
set open_length 0
foreach opening $openings {
  lassign $opening left right
  set open_length [expr {$open_length + $right - $left}]
  set over 0
  dict for {which inst} $repeaters {
    set box [$inst getBBox]
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      set over 1
    }
  }
  verdict [expr {$over && $right - $left <= 4 * $dbu}] [format "band opening %.2f to %.2f um over a repeater" [um $left] [um $right]]
}
verdict [expr {[llength $covered] > 0 && $open_length <= 4 * $dbu * [dict size $repeaters]}] \
  [format "%s blockage over the band %.2f to %.2f um, %.1f um of %.1f open, at most 4 um over each of %d repeaters" \
    $band_layer [um $band_bottom] [um $band_top] [um $open_length] [um [$die dx]] [dict size $repeaters]]

set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $band_layer_object && [$box yMax] > $band_bottom && [$box yMin] < $band_top} {
        incr straps
      }
    }
  }
}
verdict [expr {$straps == 0}] "no $band_layer supply shape in the band ($straps found)"

dict for {which inst} $repeaters {
  set box [$inst getBBox]
  set inside [expr {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top && [$inst isFixed]}]
  if {$which eq "w"} {
    set placed [expr {[$box xMin] - [$core xMin] <= 3 * $dbu}]
  } else {
    set placed [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2) <= $dbu}]
  }
  verdict [expr {$inside && $placed}] [format "repeater %s fixed under the band at %.2f %.2f" [$inst getName] [um [$box xMin]] [um [$box yMin]]]
}
verdict [expr {[dict size $repeaters] == 2}] "two clock repeaters found by name"

# Pins
set band_pins {core_clk clk_rep_w_in clk_rep_w_out clk_rep_c_in clk_rep_c_out}
set pins {}
foreach term [$block getBTerms] {
  set box [[lindex [$term getBPins] 0] getBoxes]
  dict set pins [$term getName] [lindex $box 0]
}
foreach name $band_pins {
  set box [dict get $pins $name]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set reachable 0
  foreach opening $openings {
    if {$x > [lindex $opening 0] && $x < [lindex $opening 1]} {
      set reachable 1
    }
  }
  verdict [expr {[$box getTechLayer] eq $band_layer_object && $y > $band_bottom && $y < $band_top && $reachable}] \
    "$name on $band_layer in a band opening"
}

set sides 0
set partners 0
set rows 0
set signal_pins 0
dict for {name box} $pins {
  if {$name in $band_pins || $name in {VDD VSS}} {
    continue
  }
  incr signal_pins
  set layer [[$box getTechLayer] getName]
  if {[regexp {^w_(.*)$} $name -> rest]} {
    if {[$box xMin] != [$die xMin] || $layer ne $pin_layer} {
      puts "     $name is not on the west edge on $pin_layer"
      incr sides
    }
    if {![dict exists $pins e_$rest]} {
      puts "     $name has no partner"
      incr partners
      continue
    }
    set other [dict get $pins e_$rest]
    if {[$other xMax] != [$die xMax] || [$other yMin] != [$box yMin] || [$other yMax] != [$box yMax] || [$other getTechLayer] ne [$box getTechLayer]} {
      puts "     e_$rest does not meet $name in offset, edge or layer"
      incr partners
    }
    if {[regexp {^(act|wgt)_data\[(\d+)\]$} $rest -> chain bit]} {
      set r [expr {$bit / 8}]
      set first [expr {$r * $byte_rows + ($r >= 8 ? $control_rows : 0)}]
      set low [expr {[$core yMin] + round($first * $row_height * $dbu)}]
      set high [expr {$low + round($byte_rows * $row_height * $dbu)}]
      if {[$box yMin] < $low || [$box yMax] > $high} {
        puts "     $name lies outside the rows of PE row $r"
        incr rows
      }
    }
  } elseif {![regexp {^e_} $name]} {
    puts "     $name belongs to neither edge"
    incr sides
  }
}
verdict [expr {$sides == 0}] "$signal_pins signal pins on their own edge on $pin_layer"
verdict [expr {$partners == 0}] "every east pin at the offset and on the layer of its west partner"
verdict [expr {$rows == 0}] "activation and weight byte r beside PE row r ($byte_rows rows each)"

# Boundary registers
# A chain port's register, past any buffers and inverters, lies within the boundary strip.
proc single_input {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc port_register {term} {
  set input [expr {[$term getIoType] eq "INPUT"}]
  set net [$term getNet]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == $input} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        return $inst
      }
      if {[single_input $inst]} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other isOutputSignal] == $input && [$other getNet] ne "NULL"} {
            set next [$other getNet]
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}
set far {}
set worst 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^(w|e)_(act|wgt|res|cfg_shift|pos)} $name -> side]} {
    continue
  }
  set inst [port_register $term]
  if {$inst eq ""} {
    lappend far "$name (no register)"
    continue
  }
  set box [$inst getBBox]
  set distance [expr {$side eq "w" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > 8 * $dbu} {
    lappend far "$name ([format %.1f [um $distance]] um)"
  }
}
verdict [expr {[llength $far] == 0}] [format "chain registers beside their edge, farthest %.1f um %s" [um $worst] [lrange $far 0 5]]

# Macros
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    verdict [expr {[$inst getOrient] in {R0 R180 MX MY}}] "macro [$inst getName] in [$inst getOrient]"
  }
}
verdict [expr {$macros == 0}] "logic-only tile: $macros macros"

# Scan chain
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[single_input $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend queue [$other getNet]
          }
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend found [list port $term]
      }
    }
  }
  return $found
}
# A spare flop stands off the chain while it is idle: every input but its clock on a tie cell, and
# its output open.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [string match TIE* [[[$other getInst] getMaster] getName]]
    }
  }
  return 0
}
proc idle_spare {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ne "CLK" && ![tied $iterm]} {
      return 0
    }
  }
  set output [[$inst findITerm QN] getNet]
  expr {$output eq "NULL" || [llength [$output getITerms]] == 1}
}
set flops {}
set idle {}
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name] && [idle_spare $inst]} {
    lappend idle $inst
  } elseif {[string match SDF* $name]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    incr plain
  }
}
verdict [expr {$plain == 0}] "every flop a scan flop ($plain without a scan input)"
verdict 1 "idle spare flops off the chain, every input but the clock tied and the output open: [llength $idle]"
set net [[$block findBTerm w_scan_fwd] getNet]
set length 0
set broken ""
while {1} {
  set next {}
  foreach load [loads_through_buffers $net] {
    lassign $load kind object
    if {($kind eq "port" && [$object getName] eq "e_scan_fwd") || ($kind eq "pin" && [[$object getMTerm] getName] eq "SI")} {
      lappend next $load
    }
  }
  if {[llength $next] != 1} {
    set broken "[llength $next] scan loads after $length flops"
    break
  }
  lassign [lindex $next 0] kind load
  if {$kind eq "port"} {
    if {[$load getName] ne "e_scan_fwd"} {
      set broken "chain leaves at [$load getName]"
    }
    break
  }
  set inst [$load getInst]
  if {[dict get $flops [$inst getName]]} {
    set broken "[$inst getName] twice in the chain"
    break
  }
  dict set flops [$inst getName] 1
  incr length
  set net [[$inst findITerm QN] getNet]
}
verdict [expr {$broken eq "" && $length == [dict size $flops]}] \
  "chain w_scan_fwd to e_scan_fwd through $length of [dict size $flops] scan flops $broken"

set enabled 0
foreach load [loads_through_buffers [[$block findBTerm w_scan_en] getNet]] {
  lassign $load kind object
  if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE"} {
    incr enabled
  }
}
set gates 0
set enables 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {([string match SDF* $name] && $inst ni $idle) || [string match ICG* $name]} {
    incr enables
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
set fanout [llength [[[$block findBTerm w_scan_en] getNet] getITerms]]
verdict [expr {$enabled == $enables && $fanout <= $max_fanout}] \
  "scan_en reaches $enabled of $enables scan enables, $gates clock gates among them, by a tree with $fanout loads at the port"

# Routing layers
verdict [expr {$max_routing_layer eq $limit_layer && $supply_layer eq $limit_supply_layer}] \
  "flow routes to $max_routing_layer and brings supplies out on $supply_layer (limits $limit_layer, $limit_supply_layer)"
set top_level [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]
set high 0
set supply_pins 0
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        incr high
      }
      if {[$term getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          incr supply_pins
        } else {
          incr high
        }
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0 && $supply_pins > 0}] "no pin or strap above $limit_layer, $supply_pins supply pins on $supply_layer"

puts "plan check: [expr {$failures ? "$failures failed" : "PASS"}]"
exit [expr {$failures > 0}]
