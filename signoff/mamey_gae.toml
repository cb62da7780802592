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
lib = { slow = "build/gae_tile/views/gae_tile_ss.lib", fast = "build/gae_tile/views/gae_tile_ff.lib", typical = "build/mamey_gae/tile_views/gae_tile_tt.lib" }

# Outputs and inputs fixed by the interface specification
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wlast",
         "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize", "m_axi_arburst",
         "s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4 burst is 32-byte aligned INCR of 32-byte beats, a write is one beat, a read at most 16, and the AXI4-Lite responses are always OKAY (interface specification, ports)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the configuration registers are 32-bit words, so the two byte-address bits select nothing"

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

# Bump feed points, written by scripts/bump_sources.py from the routed DEF; not edited by hand
[power]
sources.VDD = [["M9", 15.432, 2.951], ["M9", 15.432, 4.732], ["M9", 15.432, 6.513], ["M9", 15.432, 8.294], ["M9", 15.432, 10.075], ["M9", 15.432, 11.857], ["M9", 15.432, 13.638], ["M9", 15.432, 15.419], ["M9", 15.432, 17.200], ["M9", 15.432, 42.800], ["M9", 15.432, 44.600], ["M9", 15.432, 46.400], ["M9", 15.432, 48.200], ["M9", 15.432, 50.000], ["M9", 15.432, 51.800], ["M9", 15.432, 53.600], ["M9", 15.432, 55.400], ["M9", 15.432, 57.200], ["M9", 15.432, 82.800], ["M9", 15.432, 84.600], ["M9", 15.432, 86.400], ["M9", 15.432, 88.200], ["M9", 15.432, 90.000], ["M9", 15.432, 91.800], ["M9", 15.432, 93.600], ["M9", 15.432, 95.400], ["M9", 15.432, 97.200], ["M9", 15.432, 122.800], ["M9", 15.432, 124.600], ["M9", 15.432, 126.400], ["M9", 15.432, 128.200], ["M9", 15.432, 130.000], ["M9", 15.432, 131.800], ["M9", 15.432, 133.600], ["M9", 15.432, 135.400], ["M9", 15.432, 137.200], ["M9", 55.432, 2.951], ["M9", 55.432, 4.732], ["M9", 55.432, 6.513], ["M9", 55.432, 8.294], ["M9", 55.432, 10.075], ["M9", 55.432, 11.857], ["M9", 55.432, 13.638], ["M9", 55.432, 15.419], ["M9", 55.432, 17.200], ["M9", 55.432, 42.800], ["M9", 55.432, 44.600], ["M9", 55.432, 46.400], ["M9", 55.432, 48.200], ["M9", 55.432, 50.000], ["M9", 55.432, 51.800], ["M9", 55.432, 53.600], ["M9", 55.432, 55.400], ["M9", 55.432, 57.200], ["M9", 55.432, 82.800], ["M9", 55.432, 84.600], ["M9", 55.432, 86.400], ["M9", 55.432, 88.200], ["M9", 55.432, 90.000], ["M9", 55.432, 91.800], ["M9", 55.432, 93.600], ["M9", 55.432, 95.400], ["M9", 55.432, 97.200], ["M9", 55.432, 122.800], ["M9", 55.432, 124.600], ["M9", 55.432, 126.400], ["M9", 55.432, 128.200], ["M9", 55.432, 130.000], ["M9", 55.432, 131.800], ["M9", 55.432, 133.600], ["M9", 55.432, 135.400], ["M9", 55.432, 137.200], ["M9", 95.432, 2.951], ["M9", 95.432, 4.732], ["M9", 95.432, 6.513], ["M9", 95.432, 8.294], ["M9", 95.432, 10.075], ["M9", 95.432, 11.857], ["M9", 95.432, 13.638], ["M9", 95.432, 15.419], ["M9", 95.432, 17.200], ["M9", 95.432, 42.800], ["M9", 95.432, 44.600], ["M9", 95.432, 46.400], ["M9", 95.432, 48.200], ["M9", 95.432, 50.000], ["M9", 95.432, 51.800], ["M9", 95.432, 53.600], ["M9", 95.432, 55.400], ["M9", 95.432, 57.200], ["M9", 95.432, 82.800], ["M9", 95.432, 84.600], ["M9", 95.432, 86.400], ["M9", 95.432, 88.200], ["M9", 95.432, 90.000], ["M9", 95.432, 91.800], ["M9", 95.432, 93.600], ["M9", 95.432, 95.400], ["M9", 95.432, 97.200], ["M9", 95.432, 122.800], ["M9", 95.432, 124.600], ["M9", 95.432, 126.400], ["M9", 95.432, 128.200], ["M9", 95.432, 130.000], ["M9", 95.432, 131.800], ["M9", 95.432, 133.600], ["M9", 95.432, 135.400], ["M9", 95.432, 137.200], ["M9", 135.432, 2.951], ["M9", 135.432, 4.732], ["M9", 135.432, 6.513], ["M9", 135.432, 8.294], ["M9", 135.432, 10.075], ["M9", 135.432, 11.857], ["M9", 135.432, 13.638], ["M9", 135.432, 15.419], ["M9", 135.432, 17.200], ["M9", 135.432, 42.800], ["M9", 135.432, 44.600], ["M9", 135.432, 46.400], ["M9", 135.432, 48.200], ["M9", 135.432, 50.000], ["M9", 135.432, 51.800], ["M9", 135.432, 53.600], ["M9", 135.432, 55.400], ["M9", 135.432, 57.200], ["M9", 135.432, 82.800], ["M9", 135.432, 84.600], ["M9", 135.432, 86.400], ["M9", 135.432, 88.200], ["M9", 135.432, 90.000], ["M9", 135.432, 91.800], ["M9", 135.432, 93.600], ["M9", 135.432, 95.400], ["M9", 135.432, 97.200], ["M9", 135.432, 122.800], ["M9", 135.432, 124.600], ["M9", 135.432, 126.400], ["M9", 135.432, 128.200], ["M9", 135.432, 130.000], ["M9", 135.432, 131.800], ["M9", 135.432, 133.600], ["M9", 135.432, 135.400], ["M9", 135.432, 137.200], ["M9", 175.432, 2.951], ["M9", 175.432, 4.732], ["M9", 175.432, 6.513], ["M9", 175.432, 8.294], ["M9", 175.432, 10.075], ["M9", 175.432, 11.857], ["M9", 175.432, 13.638], ["M9", 175.432, 15.419], ["M9", 175.432, 17.200], ["M9", 175.432, 42.800], ["M9", 175.432, 44.600], ["M9", 175.432, 46.400], ["M9", 175.432, 48.200], ["M9", 175.432, 50.000], ["M9", 175.432, 51.800], ["M9", 175.432, 53.600], ["M9", 175.432, 55.400], ["M9", 175.432, 57.200], ["M9", 175.432, 82.800], ["M9", 175.432, 84.600], ["M9", 175.432, 86.400], ["M9", 175.432, 88.200], ["M9", 175.432, 90.000], ["M9", 175.432, 91.800], ["M9", 175.432, 93.600], ["M9", 175.432, 95.400], ["M9", 175.432, 97.200], ["M9", 175.432, 122.800], ["M9", 175.432, 124.600], ["M9", 175.432, 126.400], ["M9", 175.432, 128.200], ["M9", 175.432, 130.000], ["M9", 175.432, 131.800], ["M9", 175.432, 133.600], ["M9", 175.432, 135.400], ["M9", 175.432, 137.200], ["M9", 215.432, 2.951], ["M9", 215.432, 4.732], ["M9", 215.432, 6.513], ["M9", 215.432, 8.294], ["M9", 215.432, 10.075], ["M9", 215.432, 11.857], ["M9", 215.432, 13.638], ["M9", 215.432, 15.419], ["M9", 215.432, 17.200], ["M9", 215.432, 42.800], ["M9", 215.432, 44.600], ["M9", 215.432, 46.400], ["M9", 215.432, 48.200], ["M9", 215.432, 50.000], ["M9", 215.432, 51.800], ["M9", 215.432, 53.600], ["M9", 215.432, 55.400], ["M9", 215.432, 57.200], ["M9", 255.432, 2.951], ["M9", 255.432, 4.732], ["M9", 255.432, 6.513], ["M9", 255.432, 8.294], ["M9", 255.432, 10.075], ["M9", 255.432, 11.857], ["M9", 255.432, 13.638], ["M9", 255.432, 15.419], ["M9", 255.432, 17.200], ["M9", 255.432, 42.800], ["M9", 255.432, 44.600], ["M9", 255.432, 46.400], ["M9", 255.432, 48.200], ["M9", 255.432, 50.000], ["M9", 255.432, 51.800], ["M9", 255.432, 53.600], ["M9", 255.432, 55.400], ["M9", 255.432, 57.200], ["M9", 295.432, 2.951], ["M9", 295.432, 4.732], ["M9", 295.432, 6.513], ["M9", 295.432, 8.294], ["M9", 295.432, 10.075], ["M9", 295.432, 11.857], ["M9", 295.432, 13.638], ["M9", 295.432, 15.419], ["M9", 295.432, 17.200], ["M9", 295.432, 42.800], ["M9", 295.432, 44.600], ["M9", 295.432, 46.400], ["M9", 295.432, 48.200], ["M9", 295.432, 50.000], ["M9", 295.432, 51.800], ["M9", 295.432, 53.600], ["M9", 295.432, 55.400], ["M9", 295.432, 57.200], ["M9", 335.432, 2.951], ["M9", 335.432, 4.732], ["M9", 335.432, 6.513], ["M9", 335.432, 8.294], ["M9", 335.432, 10.075], ["M9", 335.432, 11.857], ["M9", 335.432, 13.638], ["M9", 335.432, 15.419], ["M9", 335.432, 17.200], ["M9", 335.432, 42.800], ["M9", 335.432, 44.600], ["M9", 335.432, 46.400], ["M9", 335.432, 48.200], ["M9", 335.432, 50.000], ["M9", 335.432, 51.800], ["M9", 335.432, 53.600], ["M9", 335.432, 55.400], ["M9", 335.432, 57.200], ["M9", 375.432, 2.951], ["M9", 375.432, 4.732], ["M9", 375.432, 6.513], ["M9", 375.432, 8.294], ["M9", 375.432, 10.075], ["M9", 375.432, 11.857], ["M9", 375.432, 13.638], ["M9", 375.432, 15.419], ["M9", 375.432, 17.200], ["M9", 375.432, 42.800], ["M9", 375.432, 44.600], ["M9", 375.432, 46.400], ["M9", 375.432, 48.200], ["M9", 375.432, 50.000], ["M9", 375.432, 51.800], ["M9", 375.432, 53.600], ["M9", 375.432, 55.400], ["M9", 375.432, 57.200], ["M9", 415.432, 2.951], ["M9", 415.432, 4.732], ["M9", 415.432, 6.513], ["M9", 415.432, 8.294], ["M9", 415.432, 10.075], ["M9", 415.432, 11.857], ["M9", 415.432, 13.638], ["M9", 415.432, 15.419], ["M9", 415.432, 17.200], ["M9", 415.432, 42.800], ["M9", 415.432, 44.600], ["M9", 415.432, 46.400], ["M9", 415.432, 48.200], ["M9", 415.432, 50.000], ["M9", 415.432, 51.800], ["M9", 415.432, 53.600], ["M9", 415.432, 55.400], ["M9", 415.432, 57.200], ["M9", 455.432, 2.951], ["M9", 455.432, 4.732], ["M9", 455.432, 6.513], ["M9", 455.432, 8.294], ["M9", 455.432, 10.075], ["M9", 455.432, 11.857], ["M9", 455.432, 13.638], ["M9", 455.432, 15.419], ["M9", 455.432, 17.200], ["M9", 455.432, 42.800], ["M9", 455.432, 44.600], ["M9", 455.432, 46.400], ["M9", 455.432, 48.200], ["M9", 455.432, 50.000], ["M9", 455.432, 51.800], ["M9", 455.432, 53.600], ["M9", 455.432, 55.400], ["M9", 455.432, 57.200], ["M9", 495.432, 2.951], ["M9", 495.432, 4.732], ["M9", 495.432, 6.513], ["M9", 495.432, 8.294], ["M9", 495.432, 10.075], ["M9", 495.432, 11.857], ["M9", 495.432, 13.638], ["M9", 495.432, 15.419], ["M9", 495.432, 17.200], ["M9", 495.432, 42.800], ["M9", 495.432, 44.600], ["M9", 495.432, 46.400], ["M9", 495.432, 48.200], ["M9", 495.432, 50.000], ["M9", 495.432, 51.800], ["M9", 495.432, 53.600], ["M9", 495.432, 55.400], ["M9", 495.432, 57.200], ["M9", 535.432, 2.951], ["M9", 535.432, 4.732], ["M9", 535.432, 6.513], ["M9", 535.432, 8.294], ["M9", 535.432, 10.075], ["M9", 535.432, 11.857], ["M9", 535.432, 13.638], ["M9", 535.432, 15.419], ["M9", 535.432, 17.200], ["M9", 535.432, 42.800], ["M9", 535.432, 44.600], ["M9", 535.432, 46.400], ["M9", 535.432, 48.200], ["M9", 535.432, 50.000], ["M9", 535.432, 51.800], ["M9", 535.432, 53.600], ["M9", 535.432, 55.400], ["M9", 535.432, 57.200], ["M9", 575.432, 2.951], ["M9", 575.432, 4.732], ["M9", 575.432, 6.513], ["M9", 575.432, 8.294], ["M9", 575.432, 10.075], ["M9", 575.432, 11.857], ["M9", 575.432, 13.638], ["M9", 575.432, 15.419], ["M9", 575.432, 17.200], ["M9", 575.432, 42.800], ["M9", 575.432, 44.600], ["M9", 575.432, 46.400], ["M9", 575.432, 48.200], ["M9", 575.432, 50.000], ["M9", 575.432, 51.800], ["M9", 575.432, 53.600], ["M9", 575.432, 55.400], ["M9", 575.432, 57.200], ["M9", 615.432, 2.951], ["M9", 615.432, 4.732], ["M9", 615.432, 6.513], ["M9", 615.432, 8.294], ["M9", 615.432, 10.075], ["M9", 615.432, 11.857], ["M9", 615.432, 13.638], ["M9", 615.432, 15.419], ["M9", 615.432, 17.200], ["M9", 615.432, 42.800], ["M9", 615.432, 44.600], ["M9", 615.432, 46.400], ["M9", 615.432, 48.200], ["M9", 615.432, 50.000], ["M9", 615.432, 51.800], ["M9", 615.432, 53.600], ["M9", 615.432, 55.400], ["M9", 615.432, 57.200], ["M9", 655.432, 2.951], ["M9", 655.432, 4.732], ["M9", 655.432, 6.513], ["M9", 655.432, 8.294], ["M9", 655.432, 10.075], ["M9", 655.432, 11.857], ["M9", 655.432, 13.638], ["M9", 655.432, 15.419], ["M9", 655.432, 17.200], ["M9", 655.432, 42.800], ["M9", 655.432, 44.600], ["M9", 655.432, 46.400], ["M9", 655.432, 48.200], ["M9", 655.432, 50.000], ["M9", 655.432, 51.800], ["M9", 655.432, 53.600], ["M9", 655.432, 55.400], ["M9", 655.432, 57.200], ["M9", 695.432, 2.951], ["M9", 695.432, 4.732], ["M9", 695.432, 6.513], ["M9", 695.432, 8.294], ["M9", 695.432, 10.075], ["M9", 695.432, 11.857], ["M9", 695.432, 13.638], ["M9", 695.432, 15.419], ["M9", 695.432, 17.200], ["M9", 695.432, 42.800], ["M9", 695.432, 44.600], ["M9", 695.432, 46.400], ["M9", 695.432, 48.200], ["M9", 695.432, 50.000], ["M9", 695.432, 51.800], ["M9", 695.432, 53.600], ["M9", 695.432, 55.400], ["M9", 695.432, 57.200]]
sources.VSS = [["M9", 25.432, 22.800], ["M9", 25.432, 24.600], ["M9", 25.432, 26.400], ["M9", 25.432, 28.200], ["M9", 25.432, 30.000], ["M9", 25.432, 31.800], ["M9", 25.432, 33.600], ["M9", 25.432, 35.400], ["M9", 25.432, 37.200], ["M9", 25.432, 62.800], ["M9", 25.432, 64.600], ["M9", 25.432, 66.400], ["M9", 25.432, 68.200], ["M9", 25.432, 70.000], ["M9", 25.432, 71.800], ["M9", 25.432, 73.600], ["M9", 25.432, 75.400], ["M9", 25.432, 77.200], ["M9", 25.432, 102.800], ["M9", 25.432, 104.600], ["M9", 25.432, 106.400], ["M9", 25.432, 108.200], ["M9", 25.432, 110.000], ["M9", 25.432, 111.800], ["M9", 25.432, 113.600], ["M9", 25.432, 115.400], ["M9", 25.432, 117.200], ["M9", 25.432, 142.800], ["M9", 25.432, 144.600], ["M9", 25.432, 146.400], ["M9", 25.432, 148.200], ["M9", 25.432, 150.000], ["M9", 25.432, 151.800], ["M9", 25.432, 153.600], ["M9", 25.432, 155.400], ["M9", 25.432, 157.200], ["M9", 65.432, 22.800], ["M9", 65.432, 24.600], ["M9", 65.432, 26.400], ["M9", 65.432, 28.200], ["M9", 65.432, 30.000], ["M9", 65.432, 31.800], ["M9", 65.432, 33.600], ["M9", 65.432, 35.400], ["M9", 65.432, 37.200], ["M9", 65.432, 62.800], ["M9", 65.432, 64.600], ["M9", 65.432, 66.400], ["M9", 65.432, 68.200], ["M9", 65.432, 70.000], ["M9", 65.432, 71.800], ["M9", 65.432, 73.600], ["M9", 65.432, 75.400], ["M9", 65.432, 77.200], ["M9", 65.432, 102.800], ["M9", 65.432, 104.600], ["M9", 65.432, 106.400], ["M9", 65.432, 108.200], ["M9", 65.432, 110.000], ["M9", 65.432, 111.800], ["M9", 65.432, 113.600], ["M9", 65.432, 115.400], ["M9", 65.432, 117.200], ["M9", 65.432, 142.800], ["M9", 65.432, 144.600], ["M9", 65.432, 146.400], ["M9", 65.432, 148.200], ["M9", 65.432, 150.000], ["M9", 65.432, 151.800], ["M9", 65.432, 153.600], ["M9", 65.432, 155.400], ["M9", 65.432, 157.200], ["M9", 105.432, 22.800], ["M9", 105.432, 24.600], ["M9", 105.432, 26.400], ["M9", 105.432, 28.200], ["M9", 105.432, 30.000], ["M9", 105.432, 31.800], ["M9", 105.432, 33.600], ["M9", 105.432, 35.400], ["M9", 105.432, 37.200], ["M9", 105.432, 62.800], ["M9", 105.432, 64.600], ["M9", 105.432, 66.400], ["M9", 105.432, 68.200], ["M9", 105.432, 70.000], ["M9", 105.432, 71.800], ["M9", 105.432, 73.600], ["M9", 105.432, 75.400], ["M9", 105.432, 77.200], ["M9", 105.432, 102.800], ["M9", 105.432, 104.600], ["M9", 105.432, 106.400], ["M9", 105.432, 108.200], ["M9", 105.432, 110.000], ["M9", 105.432, 111.800], ["M9", 105.432, 113.600], ["M9", 105.432, 115.400], ["M9", 105.432, 117.200], ["M9", 105.432, 142.800], ["M9", 105.432, 144.600], ["M9", 105.432, 146.400], ["M9", 105.432, 148.200], ["M9", 105.432, 150.000], ["M9", 105.432, 151.800], ["M9", 105.432, 153.600], ["M9", 105.432, 155.400], ["M9", 105.432, 157.200], ["M9", 145.432, 22.800], ["M9", 145.432, 24.600], ["M9", 145.432, 26.400], ["M9", 145.432, 28.200], ["M9", 145.432, 30.000], ["M9", 145.432, 31.800], ["M9", 145.432, 33.600], ["M9", 145.432, 35.400], ["M9", 145.432, 37.200], ["M9", 145.432, 62.800], ["M9", 145.432, 64.600], ["M9", 145.432, 66.400], ["M9", 145.432, 68.200], ["M9", 145.432, 70.000], ["M9", 145.432, 71.800], ["M9", 145.432, 73.600], ["M9", 145.432, 75.400], ["M9", 145.432, 77.200], ["M9", 145.432, 102.800], ["M9", 145.432, 104.600], ["M9", 145.432, 106.400], ["M9", 145.432, 108.200], ["M9", 145.432, 110.000], ["M9", 145.432, 111.800], ["M9", 145.432, 113.600], ["M9", 145.432, 115.400], ["M9", 145.432, 117.200], ["M9", 145.432, 142.800], ["M9", 145.432, 144.600], ["M9", 145.432, 146.400], ["M9", 145.432, 148.200], ["M9", 145.432, 150.000], ["M9", 145.432, 151.800], ["M9", 145.432, 153.600], ["M9", 145.432, 155.400], ["M9", 145.432, 157.200], ["M9", 185.432, 22.800], ["M9", 185.432, 24.600], ["M9", 185.432, 26.400], ["M9", 185.432, 28.200], ["M9", 185.432, 30.000], ["M9", 185.432, 31.800], ["M9", 185.432, 33.600], ["M9", 185.432, 35.400], ["M9", 185.432, 37.200], ["M9", 185.432, 62.800], ["M9", 185.432, 64.600], ["M9", 185.432, 66.400], ["M9", 185.432, 68.200], ["M9", 185.432, 70.000], ["M9", 185.432, 71.800], ["M9", 185.432, 73.600], ["M9", 185.432, 75.400], ["M9", 185.432, 77.200], ["M9", 185.432, 102.800], ["M9", 185.432, 104.600], ["M9", 185.432, 106.400], ["M9", 185.432, 108.200], ["M9", 185.432, 110.000], ["M9", 185.432, 111.800], ["M9", 185.432, 113.600], ["M9", 185.432, 115.400], ["M9", 185.432, 117.200], ["M9", 185.432, 142.800], ["M9", 185.432, 144.600], ["M9", 185.432, 146.400], ["M9", 185.432, 148.200], ["M9", 185.432, 150.000], ["M9", 185.432, 151.800], ["M9", 185.432, 153.600], ["M9", 185.432, 155.400], ["M9", 185.432, 157.200], ["M9", 225.432, 22.800], ["M9", 225.432, 24.600], ["M9", 225.432, 26.400], ["M9", 225.432, 28.200], ["M9", 225.432, 30.000], ["M9", 225.432, 31.800], ["M9", 225.432, 33.600], ["M9", 225.432, 35.400], ["M9", 225.432, 37.200], ["M9", 225.432, 62.800], ["M9", 225.432, 64.520], ["M9", 225.432, 66.240], ["M9", 265.432, 22.800], ["M9", 265.432, 24.600], ["M9", 265.432, 26.400], ["M9", 265.432, 28.200], ["M9", 265.432, 30.000], ["M9", 265.432, 31.800], ["M9", 265.432, 33.600], ["M9", 265.432, 35.400], ["M9", 265.432, 37.200], ["M9", 265.432, 62.800], ["M9", 265.432, 64.520], ["M9", 265.432, 66.240], ["M9", 305.432, 22.800], ["M9", 305.432, 24.600], ["M9", 305.432, 26.400], ["M9", 305.432, 28.200], ["M9", 305.432, 30.000], ["M9", 305.432, 31.800], ["M9", 305.432, 33.600], ["M9", 305.432, 35.400], ["M9", 305.432, 37.200], ["M9", 305.432, 62.800], ["M9", 305.432, 64.520], ["M9", 305.432, 66.240], ["M9", 345.432, 22.800], ["M9", 345.432, 24.600], ["M9", 345.432, 26.400], ["M9", 345.432, 28.200], ["M9", 345.432, 30.000], ["M9", 345.432, 31.800], ["M9", 345.432, 33.600], ["M9", 345.432, 35.400], ["M9", 345.432, 37.200], ["M9", 345.432, 62.800], ["M9", 345.432, 64.520], ["M9", 345.432, 66.240], ["M9", 385.432, 22.800], ["M9", 385.432, 24.600], ["M9", 385.432, 26.400], ["M9", 385.432, 28.200], ["M9", 385.432, 30.000], ["M9", 385.432, 31.800], ["M9", 385.432, 33.600], ["M9", 385.432, 35.400], ["M9", 385.432, 37.200], ["M9", 385.432, 62.800], ["M9", 385.432, 64.520], ["M9", 385.432, 66.240], ["M9", 425.432, 22.800], ["M9", 425.432, 24.600], ["M9", 425.432, 26.400], ["M9", 425.432, 28.200], ["M9", 425.432, 30.000], ["M9", 425.432, 31.800], ["M9", 425.432, 33.600], ["M9", 425.432, 35.400], ["M9", 425.432, 37.200], ["M9", 425.432, 62.800], ["M9", 425.432, 64.520], ["M9", 425.432, 66.240], ["M9", 465.432, 22.800], ["M9", 465.432, 24.600], ["M9", 465.432, 26.400], ["M9", 465.432, 28.200], ["M9", 465.432, 30.000], ["M9", 465.432, 31.800], ["M9", 465.432, 33.600], ["M9", 465.432, 35.400], ["M9", 465.432, 37.200], ["M9", 465.432, 62.800], ["M9", 465.432, 64.520], ["M9", 465.432, 66.240], ["M9", 505.432, 22.800], ["M9", 505.432, 24.600], ["M9", 505.432, 26.400], ["M9", 505.432, 28.200], ["M9", 505.432, 30.000], ["M9", 505.432, 31.800], ["M9", 505.432, 33.600], ["M9", 505.432, 35.400], ["M9", 505.432, 37.200], ["M9", 505.432, 62.800], ["M9", 505.432, 64.520], ["M9", 505.432, 66.240], ["M9", 545.432, 22.800], ["M9", 545.432, 24.600], ["M9", 545.432, 26.400], ["M9", 545.432, 28.200], ["M9", 545.432, 30.000], ["M9", 545.432, 31.800], ["M9", 545.432, 33.600], ["M9", 545.432, 35.400], ["M9", 545.432, 37.200], ["M9", 545.432, 62.800], ["M9", 545.432, 64.520], ["M9", 545.432, 66.240], ["M9", 585.432, 22.800], ["M9", 585.432, 24.600], ["M9", 585.432, 26.400], ["M9", 585.432, 28.200], ["M9", 585.432, 30.000], ["M9", 585.432, 31.800], ["M9", 585.432, 33.600], ["M9", 585.432, 35.400], ["M9", 585.432, 37.200], ["M9", 585.432, 62.800], ["M9", 585.432, 64.520], ["M9", 585.432, 66.240], ["M9", 625.432, 22.800], ["M9", 625.432, 24.600], ["M9", 625.432, 26.400], ["M9", 625.432, 28.200], ["M9", 625.432, 30.000], ["M9", 625.432, 31.800], ["M9", 625.432, 33.600], ["M9", 625.432, 35.400], ["M9", 625.432, 37.200], ["M9", 625.432, 62.800], ["M9", 625.432, 64.520], ["M9", 625.432, 66.240], ["M9", 665.432, 22.800], ["M9", 665.432, 24.600], ["M9", 665.432, 26.400], ["M9", 665.432, 28.200], ["M9", 665.432, 30.000], ["M9", 665.432, 31.800], ["M9", 665.432, 33.600], ["M9", 665.432, 35.400], ["M9", 665.432, 37.200], ["M9", 665.432, 62.800], ["M9", 665.432, 64.520], ["M9", 665.432, 66.240]]
# End of bump feed points
