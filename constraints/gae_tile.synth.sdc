# gae_tile, functional mode for synthesis (ps, fF)
source constraints/gae_tile.func.sdc

# Scan feedthrough before stitching
# Until the layout stitches the chain, the RTL passes w_scan_fwd straight to e_scan_fwd. After
# stitching both ports meet registers, so this pass never exists in the layout.
set_false_path -from [get_ports w_scan_fwd] -to [get_ports e_scan_fwd]
