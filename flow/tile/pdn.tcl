# Tile power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6
source [file join [file dirname [info script]] setup.tcl]

foreach key {byte_rows result_rows band_rows} {
  set $key [[odb::dbIntProperty_find $block $key] getValue]
}

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 straps clear of the clock band
# Offsets count from the core's lower edge. A strap pair stands half a pitch above the band's
# middle, so the band lies in the gap between pairs.
set pair_height [expr {2 * $m6_strap_width + 0.096}]
set band_middle [expr {(8 * $byte_rows + $result_rows + $band_rows / 2.0) * $row_height}]
set m6_offset [expr {fmod($band_middle + $strap_pitch / 2 - $pair_height / 2, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
