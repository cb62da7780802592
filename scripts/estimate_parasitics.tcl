# Placement-based parasitics of one level, written as SPEF for flat timing
set platform $::env(FLOW_HOME)/platforms/asap7

foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)

# Wire resistance and capacitance
# The layer values are the platform's. Clock wires are priced on the clock layer, as the flow does.
source $platform/setRC.tcl
if {[info exists ::env(ESTIMATE_CLOCK_LAYER)] && $::env(ESTIMATE_CLOCK_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(ESTIMATE_CLOCK_LAYER)
}

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
if {![file exists $::env(ESTIMATE_SPEF)] || [file size $::env(ESTIMATE_SPEF)] == 0} {
  error "no parasitics written to $::env(ESTIMATE_SPEF)"
}
puts "estimated parasitics: $::env(ESTIMATE_SPEF)"
