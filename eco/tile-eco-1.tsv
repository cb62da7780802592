# Inverter pair from spare group spare_g00, at the tile's west chain controls, spliced between
# act_layer_q and the inverter _19908_ that feeds e_act_layer (538 ps of setup slack at SS and 56 ps
# of hold at FF on release 1.1); the scan path from the same output stays as it is.
take	spare_g00_invx1_0
take	spare_g00_invx1_1
net	eco1_act_layer_n
net	eco1_act_layer
connect	spare_g00_invx1_0	A	_02845_
connect	spare_g00_invx1_0	Y	eco1_act_layer_n
connect	spare_g00_invx1_1	A	eco1_act_layer_n
connect	spare_g00_invx1_1	Y	eco1_act_layer
connect	_19908_	A	eco1_act_layer
