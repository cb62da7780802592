include = "signoff/gae_tile.limits.toml"
design = "designs/gae_tile.json"

# Folder of the layout under judgement; a run on an ECO's layout gives its own (-D layout=...)
[vars]
layout = "build/gae_tile"

[files]
synth = "build/gae_tile/synth/gae_tile.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The top's memories, for the top-level bench that tests the tile in place
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/gae_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gae_tile.shift.sdc"]

[[inserted]]
hold = { w_scan_en = 0 }
ports = ["e_scan_fwd"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# Port budgets. A hop between abutted tiles is register to register and each
# tile takes 265 ps of the 530 ps that it uses at SS. The repeaters and the
# scan return pass straight through, so the outside keeps almost nothing.
# A repeater keeps a 100 ps pass, so its output leaves 769 - 100 ps outside.
[[timing.port]]
name = "clk_rep_*"
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.669]
modes = ["func"]
load_ff = 25

[[timing.port]]
name = "clk_rep_*"
input_ns = [0.0, 0.01]
output_ns = [0.0, 4.9]
modes = ["shift"]
load_ff = 25

[[timing.port]]
name = "*_scan_ret"
driver = "BUFx2_ASAP7_75t_R"
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.683]
modes = ["func"]

[[timing.port]]
name = "*_scan_ret"
driver = "BUFx2_ASAP7_75t_R"
input_ns = [0.0, 0.01]
output_ns = [0.0, 4.85]
modes = ["shift"]

[[timing.port]]
name = "w_*"
input_ns = [-0.03, 0.568]
output_ns = [-0.01, 0.568]
driver = "BUFx2_ASAP7_75t_R"
modes = ["func"]

[[timing.port]]
name = "w_*"
input_ns = [-0.03, 4.735]
output_ns = [-0.01, 4.735]
driver = "BUFx2_ASAP7_75t_R"
modes = ["shift"]

[[timing.port]]
name = "e_*"
input_ns = [-0.03, 0.568]
output_ns = [-0.01, 0.568]
driver = "BUFx2_ASAP7_75t_R"
modes = ["func"]

[[timing.port]]
name = "e_*"
input_ns = [-0.03, 4.735]
output_ns = [-0.01, 4.735]
driver = "BUFx2_ASAP7_75t_R"
modes = ["shift"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Register naming
[[retimed]]
registers = ["g_column*.u_column.group_q*"]
reason = "not moved: this check reads the bits of the unpacked array group_q as group_q[n] and synthesis writes group_q[g][b], so the two cannot be paired by name; the flow's equivalence check proves the tile's netlist equal to the RTL register by register"

# Speed grade: core_clk at 769 ps (1.3 GHz), the period that the constraints' grade setting gives
[[goal]]
figure = "period_ns"
max = 0.769
