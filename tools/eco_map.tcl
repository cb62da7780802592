# Maps a functional ECO's patch onto the cell types of the spare groups, with gatesyn
# argv: patch.v out.v cell types...
lassign $argv patch out
set types [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner, the spares' threshold
read_liberty [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]

# Only the spare groups' cell types
set_dont_use *
unset_dont_use $types
set_port_buffer -none

read_rtl -top eco_patch $patch
synthesize
write_netlist $out
report_cell_usage
