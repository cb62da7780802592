# Holds the tile's abstract and timing views to what the top needs from them
# tclsh check_views.tcl LEF PLAN SS_LIB FF_LIB
lassign $argv lef_file plan_file slow_file fast_file
source [file join [file dirname [info script]] settings.tcl]
source $plan_file

set failures 0
proc verdict {ok text} {
  puts "[expr {$ok ? {ok  } : {FAIL}}] $text"
  if {!$ok} {
    incr ::failures
  }
}

# Abstract
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel
set pins [dict create]
set directions [dict create]
set obstructions {}
set section ""
set layer ""
foreach line $lines {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set width [lindex $words 1]
      set height [lindex $words 3]
    }
    PIN {set section [lindex $words 1]}
    OBS {set section OBS}
    DIRECTION {dict set directions $section [lindex $words 1]}
    LAYER {set layer [lindex $words 1]}
    RECT {
      set rect [lrange $words 1 4]
      if {$section eq "OBS"} {
        lappend obstructions [list $layer {*}$rect]
      } else {
        dict lappend pins $section [list $layer {*}$rect]
      }
    }
  }
}

# Clock band
set band_bottom [expr {$core_margin_y + (8 * $byte_rows + $result_rows) * $row_height}]
set band_top [expr {$band_bottom + $band_rows * $row_height}]
proc in_band {shape} {
  lassign $shape layer left bottom right top
  expr {$layer eq $::band_layer && $bottom < $::band_top - 1e-6 && $top > $::band_bottom + 1e-6}
}
set closing [llength [lmap shape $obstructions {expr {[in_band $shape] ? $shape : [continue]}}]]
verdict [expr {$closing == 0}] [format "no %s obstruction in the band %.3f to %.3f um (%d found)" $band_layer $band_bottom $band_top $closing]
set strangers {}
dict for {name shapes} $pins {
  foreach shape $shapes {
    if {[in_band $shape] && ![regexp {^(core_clk|clk_rep_(w|c)_(in|out))$} $name]} {
      lappend strangers $name
    }
  }
}
verdict [expr {[llength $strangers] == 0}] "only the clock pins have $band_layer shapes in the band [lsort -unique $strangers]"
set band_pins [lmap name {core_clk clk_rep_w_in clk_rep_w_out clk_rep_c_in clk_rep_c_out} {
  expr {[dict exists $pins $name] && [llength [lmap shape [dict get $pins $name] {expr {[in_band $shape] ? 1 : [continue]}}]] ? $name : [continue]}
}]
verdict [expr {[llength $band_pins] == 5}] "clock pins in the band: $band_pins"

# Pin pairs
set count 0
set faults {}
dict for {name shapes} $pins {
  if {![regexp {^w_(.*)$} $name -> rest]} {
    continue
  }
  incr count
  if {![dict exists $pins e_$rest]} {
    lappend faults "$name has no partner"
    continue
  }
  lassign [lindex $shapes 0] layer left bottom right top
  lassign [lindex [dict get $pins e_$rest] 0] other_layer other_left other_bottom other_right other_top
  if {$layer ne $other_layer || $bottom != $other_bottom || $top != $other_top || $left != 0 || $other_right != $width} {
    lappend faults "e_$rest does not meet $name"
  }
  if {[dict get $directions $name] eq [dict get $directions e_$rest]} {
    lappend faults "$name and e_$rest have the same direction"
  }
}
foreach name [dict keys $pins e_*] {
  if {![dict exists $pins w_[string range $name 2 end]]} {
    lappend faults "$name has no partner"
  }
}
verdict [expr {$count > 0 && [llength $faults] == 0}] "$count west pins, each with its east partner at the same offset and layer [lrange $faults 0 5]"

# Timing views
# Both name every signal pin of the abstract, and the fast view's clock-to-output is the shorter.
proc liberty {file} {
  set channel [open $file]
  set names {}
  set pin ""
  set rise ""
  set waiting 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      lappend names $pin
    } elseif {$pin eq "e_act_data\[0\]" && $rise eq "" && [string match *cell_rise* $line]} {
      set waiting 1
    } elseif {$waiting && [regexp {values\s*\(\s*"([^",]*)} $line -> rise]} {
      set waiting 0
    }
  }
  close $channel
  return [dict create names [lsort -unique $names] rise $rise]
}
set signal_pins [lsort [lmap name [dict keys $pins] {expr {$name in {VDD VSS} ? [continue] : $name}}]]
foreach file [list $slow_file $fast_file] {
  set view [liberty $file]
  set missing [lmap name $signal_pins {expr {$name in [dict get $view names] ? [continue] : $name}}]
  verdict [expr {[llength $missing] == 0}] "[file tail $file] has all [llength $signal_pins] signal pins [lrange $missing 0 5]"
  set rise([file tail $file]) [string trim [dict get $view rise]]
}
set slow_rise $rise([file tail $slow_file])
set fast_rise $rise([file tail $fast_file])
verdict [expr {$slow_rise ne "" && $fast_rise ne "" && $fast_rise < $slow_rise}] \
  "e_act_data\[0\] clock-to-output, first table entry: $fast_rise at FF against $slow_rise at SS"

puts "view check: [expr {$failures ? "$failures failed" : "PASS"}]"
exit [expr {$failures > 0}]
