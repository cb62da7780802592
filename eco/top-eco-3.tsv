# Inverter pair from spare group spare_g00, 12 um from the configuration register that it serves,
# spliced between u_cfg_regs.layer_pending and the NAND gate _42779_ that reads it on release 1.4's
# top; the scan path from the same output to u_cfg_regs.feat_hi[5] stays as it is.
take	spare_g00_invx1_0
take	spare_g00_invx1_1
net	eco1_layer_pending_n
net	eco1_layer_pending
connect	spare_g00_invx1_0	A	_11930_
connect	spare_g00_invx1_0	Y	eco1_layer_pending_n
connect	spare_g00_invx1_1	A	eco1_layer_pending_n
connect	spare_g00_invx1_1	Y	eco1_layer_pending
connect	_42779_	B	eco1_layer_pending
