# Inverter pair from spare group spare_g00, beside the configuration registers, spliced between
# u_cfg_regs.layer_pending and the NAND gate _41940_ that reads it (1,282 ps of setup slack at SS);
# the scan path from the same output to u_cfg_regs.colidx_lo[31] stays as it is.
take	spare_g00_invx1_0
take	spare_g00_invx1_1
net	eco1_layer_pending_n
net	eco1_layer_pending
connect	spare_g00_invx1_0	A	_11928_
connect	spare_g00_invx1_0	Y	eco1_layer_pending_n
connect	spare_g00_invx1_1	A	eco1_layer_pending_n
connect	spare_g00_invx1_1	Y	eco1_layer_pending
connect	_41940_	A	eco1_layer_pending
