include = "signoff/mamey_gae.limits.toml"
design = "design.json"

[files]
synth = "build/mamey_gae/synth/mamey_gae.v"
def = "build/mamey_gae/final.def"
gds = "build/mamey_gae/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mamey_gae.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mamey_gae.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "gae_tile"
lef = "build/gae_tile/views/gae_tile.lef"
gds = "build/gae_tile/final.gds"
lib = { slow = "build/gae_tile/views/gae_tile_ss.lib", fast = "build/gae_tile/views/gae_tile_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous resets from outside, each synchronized in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# Port budgets outside the functional mode's locked ones. Shift keeps the
# functional budgets on the AXI4 and AXI4-Lite ports; the scan ports get a
# fifth of the period, since the tester's side is not specified.
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.166]
output_ns = [0.0, 0.166]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
