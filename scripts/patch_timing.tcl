# Setup and hold through every pin of a patch, at both corners, in one mode
# Run as: env STAGE_IN=final.odb STAGE_SPEF=final.spef SDC_FILE=mode.sdc PATCH_FILE=eco.tsv
#   PATCH_MODE=func PATCH_OUT=table.tsv plus the tile's views, as for the top's stages
set ::clock_tree_built 1
source flow/top/setup.tcl
read_spef $::env(STAGE_SPEF)

# Pins of the patch: every pin that a connect line names
set pins {}
set description [open $::env(PATCH_FILE)]
foreach line [split [read $description] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[lindex $words 0] eq "connect"} {
    lappend pins [lindex $words 1]/[lindex $words 2]
  }
}
close $description
if {[llength $pins] == 0} {
  error "patch_timing: no connect lines in $::env(PATCH_FILE)"
}

proc slack_through {pin delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -through [get_pins $pin]]
  if {[llength $paths] == 0} {
    return "untimed"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set table [open $::env(PATCH_OUT) w]
puts $table "mode\tpin\tsetup_ss_ps\thold_ss_ps\tsetup_ff_ps\thold_ff_ps"
set worst {}
foreach pin [lsort -unique $pins] {
  set row [list $::env(PATCH_MODE) $pin]
  foreach corner {slow fast} {
    lappend row [slack_through $pin max $corner] [slack_through $pin min $corner]
  }
  puts $table [join $row "\t"]
}
close $table
puts "patch_timing: [llength [lsort -unique $pins]] pins in $::env(PATCH_MODE) mode, table in $::env(PATCH_OUT)"
