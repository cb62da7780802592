# Registers of the top whose next state the write error interrupt changes, one a line. The first
# four are new and take spare flip-flops. The two below keep their base D cones and take a term ORed
# onto them, since bit 4 of IRQ_STATUS and IRQ_ENABLE read 0 before: Q{register} is a register's
# value, net{name} a net of the base (the IRQ_STATUS and IRQ_ENABLE read address decodes).
# scripts/eco_patch.py checks each term against the new synthesis on 2,048 random patterns before
# it is used, and sign-off's equivalence check proves the patched netlist.
u_cfg_regs.irq_status[4]$_DFF_P_
u_cfg_regs.irq_enable[4]$_DFFE_PP_
u_layer_ctrl.write_error_pending$_DFF_P_
u_layer_ctrl.error_write$_DFFE_PP_
u_cfg_regs.irq$_DFF_P_	or	Q{u_cfg_regs.irq_status[4]$_DFF_P_} & Q{u_cfg_regs.irq_enable[4]$_DFFE_PP_} & Q{u_cfg_reset_sync.stage2_n$_DFF_P_}
u_cfg_regs.s_axil_rdata[4]$_DFFE_PP_	or	Q{u_cfg_regs.read_go$_SDFF_PP0_} & ((net{_19482_} & Q{u_cfg_regs.irq_status[4]$_DFF_P_}) | (net{_19496_} & Q{u_cfg_regs.irq_enable[4]$_DFFE_PP_}))
