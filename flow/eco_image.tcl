# Close-up of a metal-only ECO from its DEF and its description
# Highlights exist only in a session with the GUI's window, so this runs with -gui on an offscreen
# display and ends with exit.
proc fail {message} {
  puts "eco picture: FAIL, $message"
  exit 1
}

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Description
set spares {}
set nets {}
set channel [open $::env(ECO_FILE)]
foreach line [split [read $channel] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    take {lappend spares [lindex $fields 1]}
    net {lappend nets [lindex $fields 1]}
    connect {lappend nets [lindex $fields 3]}
  }
}
close $channel
set nets [lsort -unique $nets]
if {[llength $spares] == 0} {
  fail "no take line in $::env(ECO_FILE)"
}

# Frame: the taken spares and every cell on a net that they reach
set frame {}
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "spare $name is not in $::env(IMAGE_DEF)"
  }
  lappend frame $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $nets [$net getName]] < 0} {
      continue
    }
    foreach other [$net getITerms] {
      lappend frame [$other getInst]
    }
  }
}
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    fail "net $name is not in $::env(IMAGE_DEF)"
  }
}

set margin [expr {$::env(IMAGE_MARGIN) * $dbu}]
set box [[lindex $frame 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
foreach inst $frame {
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
}
set area [lmap value [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] {
  expr {$value / double($dbu)}
}]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $::env(IMAGE_WIDTH)}]

# Everything else in one dark grey, without fill, supply, cell pins or cell obstructions
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
    gui::set_display_controls "Layers/[$layer getName]" color "#222222"
  }
}
foreach control {"Instances/Physical/Fill cell" Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Blockages} {
  gui::set_display_controls $control visible false
}

# Taken spares in magenta, the cells that they reach in yellow, the description's nets in cyan
set others [lmap inst [lsort -unique $frame] {
  expr {[lsearch -exact $spares [$inst getName]] < 0 ? [$inst getName] : [continue]}
}]
foreach name $spares {
  gui::highlight_inst $name 3
}
foreach name $others {
  gui::highlight_inst $name 1
}
foreach name $nets {
  gui::highlight_net $name 2
}

# Names beside their cells on the side towards the middle of the picture, a line further out for
# each name already placed close by, so that the names of abutting cells do not overlap. A patch that
# reaches more than 12 cells is labelled by spare group instead (the group's name and how many of
# its spares it takes, above the group), since the names of cells a few um apart would cover them.
set middle_x [expr {([lindex $area 0] + [lindex $area 2]) / 2}]
set middle_y [expr {([lindex $area 1] + [lindex $area 3]) / 2}]
set labelled [lsort -unique $frame]
set by_group [expr {[llength $labelled] > 12}]
set step [expr {$by_group ? 2.5 : 0.3}]
set placed {}
set labels {}
if {$by_group} {
  set groups [dict create]
  foreach name $spares {
    if {![regexp {^(spare_g[0-9]+)_} $name -> group]} {
      fail "spare $name has no group in its name"
    }
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu)}]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] count x_sum y_top
      dict set groups $group [list [expr {$count + 1}] [expr {$x_sum + $x}] [expr {max($y_top, $y)}]]
    } else {
      dict set groups $group [list 1 $x $y]
    }
  }
  dict for {group values} $groups {
    lassign $values count x_sum y_top
    lappend labels [list [expr {$x_sum / $count}] [expr {$y_top + 0.3}] "bottom center" 1 "[string range $group 6 end]: $count"]
  }
} else {
  foreach inst $labelled {
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] / double($dbu)}]
    set x_max [expr {[$box xMax] / double($dbu)}]
    set y_min [expr {[$box yMin] / double($dbu)}]
    set y_max [expr {[$box yMax] / double($dbu)}]
    set side [expr {$x_min < $middle_x ? "left" : "right"}]
    set x [expr {$side eq "left" ? $x_min : $x_max}]
    if {($y_min + $y_max) / 2 < $middle_y} {
      lappend labels [list $x [expr {$y_min - 0.05}] "top $side" -1 [$inst getName]]
    } else {
      lappend labels [list $x [expr {$y_max + 0.05}] "bottom $side" 1 [$inst getName]]
    }
  }
}
foreach label [lsort -real -index 1 $labels] {
  lassign $label x y anchor direction name
  set moved 1
  while {$moved} {
    set moved 0
    foreach previous $placed {
      lassign $previous previous_x previous_y
      if {abs($x - $previous_x) < 3.5 * ($by_group ? 5 : 1) && abs($y - $previous_y) < $step} {
        set y [expr {$y + $direction * $step}]
        set moved 1
      }
    }
  }
  lappend placed [list $x $y]
  set color [expr {$by_group || [lsearch -exact $spares $name] >= 0 ? "magenta" : "yellow"}]
  gui::add_label $x $y [string map {\\ ""} $name] $anchor $color [expr {$by_group ? 12 : 9}]
}
gui::add_label [expr {[lindex $area 0] + 0.2}] [expr {[lindex $area 3] - 0.2}] \
  "[file rootname [file tail $::env(ECO_FILE)]]: spares taken (magenta[expr {$by_group ? {, by group: spares taken} : {}}]), cells they reach (yellow), nets of the description (cyan)" \
  "top left" white 10

save_image -area $area -resolution $resolution $::env(IMAGE_OUT)
puts "eco picture: [llength $spares] spares, [llength $nets] nets, area [format {%.2f %.2f %.2f %.2f} {*}$area] um"
exit
