# Worst setup and hold through every tile pin that crosses a level, with the tiles flat or as their views
set method $::env(VIEW_METHOD)
set mode $::env(FLAT_MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners {ss ff}

# Flat design
# The flat timing check's own setup reads both levels with their SPEF and judges the parasitics.
if {$method eq "flat"} {
  source [file join [file dirname [info script]] flat_setup.tcl]
}

# Top with the tiles as their views
if {$method eq "view"} {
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
    read_liberty -corner $corner $::env(VIEW_LIB_$tag)
  }
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design mamey_gae
  foreach corner $corners {
    read_spef -corner $corner $::env(FLAT_TOP_SPEF_[string toupper $corner])
  }
}

# Reference registers of the port budgets
# The constraints count each port's budget from the register nearest the mean clock arrival, and
# with the tiles flat that mean takes in the tiles' registers as well. Each session would then pick
# its own register, and a port's difference would be the two registers' arrivals rather than the
# view. The view session picks them among the top's registers, as timing with the views does, and
# names them in its table. The flat session reads a copy of the constraints with the same registers
# written in.
set channel [open $::env(FLAT_SDC)]
set text [read $channel]
close $channel
set clocks [lsort -unique [lmap {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {set clock}]]
set references {}
set sdc $::env(FLAT_SDC)
if {$method eq "flat"} {
  set channel [open $::env(VIEW_REFERENCE)]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] row_method row_mode clock - check - pin
    if {$row_method eq "view" && $row_mode eq $mode && $check eq "reference"} {
      dict set references $clock $pin
    }
  }
  close $channel
  foreach clock $clocks {
    if {![dict exists $references $clock]} {
      error "no reference register of $clock for mode $mode in $::env(VIEW_REFERENCE)"
    }
    set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
    set text [string map [list "\[at_mean_arrival $clock\]" $words] $text]
  }
  # Files that the constraints source are named from the original.
  set text [string map [list {[info script]} "{$::env(FLAT_SDC)}"] $text]
  set sdc [file rootname $::env(VIEW_OUT)].sdc
  set channel [open $sdc w]
  puts $channel "# Written by scripts/view_timing.tcl from $::env(FLAT_SDC), with the reference registers of $::env(VIEW_REFERENCE)"
  puts -nonewline $channel $text
  close $channel
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$method eq "view"} {
  foreach clock $clocks {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} {
      error "no reference register for $clock: $words"
    }
    dict set references $clock [get_full_name [lindex $words [lsearch -exact $words -reference_pin]+1]]
  }
}

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == gae_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  error "expected 8 tile instances, found [llength $tiles]"
}

# Pins under judgment
# A hop between tiles is judged at its receiving pin. Paths into the top leave through tile 0's
# west outputs, and the scan return leaves tile 7 at e_scan_fwd.
set names {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set name [get_full_name $pin]
    set port [lindex [split $name /] end]
    if {[regexp {^(core_clk|clk_rep_.*|[we]_scan_en|e_scan_ret)$} $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend names $name
    }
  }
}
foreach pin [get_pins [list u_tile_0/w_res_* u_tile_0/w_scan_ret u_tile_7/e_scan_fwd]] {
  lappend names [get_full_name $pin]
}

proc level {name} {
  if {[regexp {^(u_tile_[0-9]+)/} $name -> tile]} {
    return $tile
  }
  if {[get_ports -quiet $name] ne ""} {
    return port
  }
  return top
}

# One line a pin, corner and check, with the path's ends
set out [open $::env(VIEW_OUT) w]
puts $out [join {method mode pin corner check slack start end} \t]
dict for {clock pin} $references {
  puts $out [join [list $method $mode $clock - reference - $pin -] \t]
}
set start_time [clock seconds]
foreach name $names {
  set pin [get_pins $name]
  foreach corner $corners {
    foreach {check delay} {setup max hold min} {
      set path_ends [find_timing_paths -through $pin -path_delay $delay -scenes $corner -group_path_count 1]
      if {[llength $path_ends] == 0} {
        puts $out [join [list $method $mode $name $corner $check - - -] \t]
        continue
      }
      # One path comes for each path group, so the worst of them is taken.
      set path_end [lindex $path_ends 0]
      foreach other $path_ends {
        if {[get_property $other slack] < [get_property $path_end slack]} {
          set path_end $other
        }
      }
      set start [get_full_name [get_property $path_end startpoint]]
      set end [get_full_name [get_property $path_end endpoint]]
      puts $out [join [list $method $mode $name $corner $check [format %.2f [get_property $path_end slack]] $start $end] \t]
    }
  }
}
close $out
puts "view timing $method $mode: [llength $names] pins in [expr {[clock seconds] - $start_time}] s, ports against\
  [join [lmap {clock pin} $references {format "%s %s" $clock $pin}] {, }]"
