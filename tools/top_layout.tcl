# laypnr settings of its own for the top's layout stages, sourced after the constraints

# Crosstalk cures off
# laypnr buffers long nets, and nets beside switching neighbours, against crosstalk even without a
# sign-off aim. Sign-off times without crosstalk, and at the top these cures put about 9,800
# buffers (900 um2) into placement alone, which filled the leg beyond its plan.
set_signoff_parts -noise_cures 0
