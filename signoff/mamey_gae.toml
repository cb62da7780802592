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
sources.VDD = [["M9", 10.000, 3.151], ["M9", 10.000, 5.129], ["M9", 10.000, 7.108], ["M9", 10.000, 9.086], ["M9", 10.000, 11.065], ["M9", 10.000, 13.043], ["M9", 10.000, 15.022], ["M9", 10.000, 17.000], ["M9", 10.000, 43.000], ["M9", 10.000, 45.000], ["M9", 10.000, 47.000], ["M9", 10.000, 49.000], ["M9", 10.000, 51.000], ["M9", 10.000, 53.000], ["M9", 10.000, 55.000], ["M9", 10.000, 57.000], ["M9", 10.000, 83.000], ["M9", 10.000, 85.000], ["M9", 10.000, 87.000], ["M9", 10.000, 89.000], ["M9", 10.000, 91.000], ["M9", 10.000, 93.000], ["M9", 10.000, 95.000], ["M9", 10.000, 97.000], ["M9", 10.000, 123.000], ["M9", 10.000, 125.000], ["M9", 10.000, 127.000], ["M9", 10.000, 129.000], ["M9", 10.000, 131.000], ["M9", 10.000, 133.000], ["M9", 10.000, 135.000], ["M9", 10.000, 137.000], ["M9", 50.000, 3.151], ["M9", 50.000, 5.129], ["M9", 50.000, 7.108], ["M9", 50.000, 9.086], ["M9", 50.000, 11.065], ["M9", 50.000, 13.043], ["M9", 50.000, 15.022], ["M9", 50.000, 17.000], ["M9", 50.000, 43.000], ["M9", 50.000, 45.000], ["M9", 50.000, 47.000], ["M9", 50.000, 49.000], ["M9", 50.000, 51.000], ["M9", 50.000, 53.000], ["M9", 50.000, 55.000], ["M9", 50.000, 57.000], ["M9", 50.000, 83.000], ["M9", 50.000, 85.000], ["M9", 50.000, 87.000], ["M9", 50.000, 89.000], ["M9", 50.000, 91.000], ["M9", 50.000, 93.000], ["M9", 50.000, 95.000], ["M9", 50.000, 97.000], ["M9", 50.000, 123.000], ["M9", 50.000, 125.000], ["M9", 50.000, 127.000], ["M9", 50.000, 129.000], ["M9", 50.000, 131.000], ["M9", 50.000, 133.000], ["M9", 50.000, 135.000], ["M9", 50.000, 137.000], ["M9", 90.000, 3.151], ["M9", 90.000, 5.129], ["M9", 90.000, 7.108], ["M9", 90.000, 9.086], ["M9", 90.000, 11.065], ["M9", 90.000, 13.043], ["M9", 90.000, 15.022], ["M9", 90.000, 17.000], ["M9", 90.000, 43.000], ["M9", 90.000, 45.000], ["M9", 90.000, 47.000], ["M9", 90.000, 49.000], ["M9", 90.000, 51.000], ["M9", 90.000, 53.000], ["M9", 90.000, 55.000], ["M9", 90.000, 57.000], ["M9", 90.000, 83.000], ["M9", 90.000, 85.000], ["M9", 90.000, 87.000], ["M9", 90.000, 89.000], ["M9", 90.000, 91.000], ["M9", 90.000, 93.000], ["M9", 90.000, 95.000], ["M9", 90.000, 97.000], ["M9", 90.000, 123.000], ["M9", 90.000, 125.000], ["M9", 90.000, 127.000], ["M9", 90.000, 129.000], ["M9", 90.000, 131.000], ["M9", 90.000, 133.000], ["M9", 90.000, 135.000], ["M9", 90.000, 137.000], ["M9", 130.000, 3.151], ["M9", 130.000, 5.129], ["M9", 130.000, 7.108], ["M9", 130.000, 9.086], ["M9", 130.000, 11.065], ["M9", 130.000, 13.043], ["M9", 130.000, 15.022], ["M9", 130.000, 17.000], ["M9", 130.000, 43.000], ["M9", 130.000, 45.000], ["M9", 130.000, 47.000], ["M9", 130.000, 49.000], ["M9", 130.000, 51.000], ["M9", 130.000, 53.000], ["M9", 130.000, 55.000], ["M9", 130.000, 57.000], ["M9", 130.000, 83.000], ["M9", 130.000, 85.000], ["M9", 130.000, 87.000], ["M9", 130.000, 89.000], ["M9", 130.000, 91.000], ["M9", 130.000, 93.000], ["M9", 130.000, 95.000], ["M9", 130.000, 97.000], ["M9", 130.000, 123.000], ["M9", 130.000, 125.000], ["M9", 130.000, 127.000], ["M9", 130.000, 129.000], ["M9", 130.000, 131.000], ["M9", 130.000, 133.000], ["M9", 130.000, 135.000], ["M9", 130.000, 137.000], ["M9", 170.000, 3.151], ["M9", 170.000, 5.129], ["M9", 170.000, 7.108], ["M9", 170.000, 9.086], ["M9", 170.000, 11.065], ["M9", 170.000, 13.043], ["M9", 170.000, 15.022], ["M9", 170.000, 17.000], ["M9", 170.000, 43.000], ["M9", 170.000, 45.000], ["M9", 170.000, 47.000], ["M9", 170.000, 49.000], ["M9", 170.000, 51.000], ["M9", 170.000, 53.000], ["M9", 170.000, 55.000], ["M9", 170.000, 57.000], ["M9", 170.000, 83.000], ["M9", 170.000, 85.000], ["M9", 170.000, 87.000], ["M9", 170.000, 89.000], ["M9", 170.000, 91.000], ["M9", 170.000, 93.000], ["M9", 170.000, 95.000], ["M9", 170.000, 97.000], ["M9", 170.000, 123.000], ["M9", 170.000, 125.000], ["M9", 170.000, 127.000], ["M9", 170.000, 129.000], ["M9", 170.000, 131.000], ["M9", 170.000, 133.000], ["M9", 170.000, 135.000], ["M9", 170.000, 137.000], ["M9", 210.000, 3.151], ["M9", 210.000, 5.129], ["M9", 210.000, 7.108], ["M9", 210.000, 9.086], ["M9", 210.000, 11.065], ["M9", 210.000, 13.043], ["M9", 210.000, 15.022], ["M9", 210.000, 17.000], ["M9", 210.000, 43.000], ["M9", 210.000, 45.000], ["M9", 210.000, 47.000], ["M9", 210.000, 49.000], ["M9", 210.000, 51.000], ["M9", 210.000, 53.000], ["M9", 210.000, 55.000], ["M9", 210.000, 57.000], ["M9", 250.000, 3.151], ["M9", 250.000, 5.129], ["M9", 250.000, 7.108], ["M9", 250.000, 9.086], ["M9", 250.000, 11.065], ["M9", 250.000, 13.043], ["M9", 250.000, 15.022], ["M9", 250.000, 17.000], ["M9", 250.000, 43.000], ["M9", 250.000, 45.000], ["M9", 250.000, 47.000], ["M9", 250.000, 49.000], ["M9", 250.000, 51.000], ["M9", 250.000, 53.000], ["M9", 250.000, 55.000], ["M9", 250.000, 57.000], ["M9", 290.000, 3.151], ["M9", 290.000, 5.129], ["M9", 290.000, 7.108], ["M9", 290.000, 9.086], ["M9", 290.000, 11.065], ["M9", 290.000, 13.043], ["M9", 290.000, 15.022], ["M9", 290.000, 17.000], ["M9", 290.000, 43.000], ["M9", 290.000, 45.000], ["M9", 290.000, 47.000], ["M9", 290.000, 49.000], ["M9", 290.000, 51.000], ["M9", 290.000, 53.000], ["M9", 290.000, 55.000], ["M9", 290.000, 57.000], ["M9", 330.000, 3.151], ["M9", 330.000, 5.129], ["M9", 330.000, 7.108], ["M9", 330.000, 9.086], ["M9", 330.000, 11.065], ["M9", 330.000, 13.043], ["M9", 330.000, 15.022], ["M9", 330.000, 17.000], ["M9", 330.000, 43.000], ["M9", 330.000, 45.000], ["M9", 330.000, 47.000], ["M9", 330.000, 49.000], ["M9", 330.000, 51.000], ["M9", 330.000, 53.000], ["M9", 330.000, 55.000], ["M9", 330.000, 57.000], ["M9", 370.000, 3.151], ["M9", 370.000, 5.129], ["M9", 370.000, 7.108], ["M9", 370.000, 9.086], ["M9", 370.000, 11.065], ["M9", 370.000, 13.043], ["M9", 370.000, 15.022], ["M9", 370.000, 17.000], ["M9", 370.000, 43.000], ["M9", 370.000, 45.000], ["M9", 370.000, 47.000], ["M9", 370.000, 49.000], ["M9", 370.000, 51.000], ["M9", 370.000, 53.000], ["M9", 370.000, 55.000], ["M9", 370.000, 57.000], ["M9", 410.000, 3.151], ["M9", 410.000, 5.129], ["M9", 410.000, 7.108], ["M9", 410.000, 9.086], ["M9", 410.000, 11.065], ["M9", 410.000, 13.043], ["M9", 410.000, 15.022], ["M9", 410.000, 17.000], ["M9", 410.000, 43.000], ["M9", 410.000, 45.000], ["M9", 410.000, 47.000], ["M9", 410.000, 49.000], ["M9", 410.000, 51.000], ["M9", 410.000, 53.000], ["M9", 410.000, 55.000], ["M9", 410.000, 57.000], ["M9", 450.000, 3.151], ["M9", 450.000, 5.129], ["M9", 450.000, 7.108], ["M9", 450.000, 9.086], ["M9", 450.000, 11.065], ["M9", 450.000, 13.043], ["M9", 450.000, 15.022], ["M9", 450.000, 17.000], ["M9", 450.000, 43.000], ["M9", 450.000, 45.000], ["M9", 450.000, 47.000], ["M9", 450.000, 49.000], ["M9", 450.000, 51.000], ["M9", 450.000, 53.000], ["M9", 450.000, 55.000], ["M9", 450.000, 57.000], ["M9", 490.000, 3.151], ["M9", 490.000, 5.129], ["M9", 490.000, 7.108], ["M9", 490.000, 9.086], ["M9", 490.000, 11.065], ["M9", 490.000, 13.043], ["M9", 490.000, 15.022], ["M9", 490.000, 17.000], ["M9", 490.000, 43.000], ["M9", 490.000, 45.000], ["M9", 490.000, 47.000], ["M9", 490.000, 49.000], ["M9", 490.000, 51.000], ["M9", 490.000, 53.000], ["M9", 490.000, 55.000], ["M9", 490.000, 57.000], ["M9", 530.000, 3.151], ["M9", 530.000, 5.129], ["M9", 530.000, 7.108], ["M9", 530.000, 9.086], ["M9", 530.000, 11.065], ["M9", 530.000, 13.043], ["M9", 530.000, 15.022], ["M9", 530.000, 17.000], ["M9", 530.000, 43.000], ["M9", 530.000, 45.000], ["M9", 530.000, 47.000], ["M9", 530.000, 49.000], ["M9", 530.000, 51.000], ["M9", 530.000, 53.000], ["M9", 530.000, 55.000], ["M9", 530.000, 57.000], ["M9", 570.000, 3.151], ["M9", 570.000, 5.129], ["M9", 570.000, 7.108], ["M9", 570.000, 9.086], ["M9", 570.000, 11.065], ["M9", 570.000, 13.043], ["M9", 570.000, 15.022], ["M9", 570.000, 17.000], ["M9", 570.000, 43.000], ["M9", 570.000, 45.000], ["M9", 570.000, 47.000], ["M9", 570.000, 49.000], ["M9", 570.000, 51.000], ["M9", 570.000, 53.000], ["M9", 570.000, 55.000], ["M9", 570.000, 57.000], ["M9", 610.000, 3.151], ["M9", 610.000, 5.129], ["M9", 610.000, 7.108], ["M9", 610.000, 9.086], ["M9", 610.000, 11.065], ["M9", 610.000, 13.043], ["M9", 610.000, 15.022], ["M9", 610.000, 17.000], ["M9", 610.000, 43.000], ["M9", 610.000, 45.000], ["M9", 610.000, 47.000], ["M9", 610.000, 49.000], ["M9", 610.000, 51.000], ["M9", 610.000, 53.000], ["M9", 610.000, 55.000], ["M9", 610.000, 57.000], ["M9", 650.000, 3.151], ["M9", 650.000, 5.129], ["M9", 650.000, 7.108], ["M9", 650.000, 9.086], ["M9", 650.000, 11.065], ["M9", 650.000, 13.043], ["M9", 650.000, 15.022], ["M9", 650.000, 17.000], ["M9", 650.000, 43.000], ["M9", 650.000, 45.000], ["M9", 650.000, 47.000], ["M9", 650.000, 49.000], ["M9", 650.000, 51.000], ["M9", 650.000, 53.000], ["M9", 650.000, 55.000], ["M9", 650.000, 57.000], ["M9", 690.000, 3.151], ["M9", 690.000, 5.129], ["M9", 690.000, 7.108], ["M9", 690.000, 9.086], ["M9", 690.000, 11.065], ["M9", 690.000, 13.043], ["M9", 690.000, 15.022], ["M9", 690.000, 17.000], ["M9", 690.000, 43.000], ["M9", 690.000, 45.000], ["M9", 690.000, 47.000], ["M9", 690.000, 49.000], ["M9", 690.000, 51.000], ["M9", 690.000, 53.000], ["M9", 690.000, 55.000], ["M9", 690.000, 57.000]]
sources.VSS = [["M9", 30.000, 23.000], ["M9", 30.000, 25.000], ["M9", 30.000, 27.000], ["M9", 30.000, 29.000], ["M9", 30.000, 31.000], ["M9", 30.000, 33.000], ["M9", 30.000, 35.000], ["M9", 30.000, 37.000], ["M9", 30.000, 63.000], ["M9", 30.000, 65.000], ["M9", 30.000, 67.000], ["M9", 30.000, 69.000], ["M9", 30.000, 71.000], ["M9", 30.000, 73.000], ["M9", 30.000, 75.000], ["M9", 30.000, 77.000], ["M9", 30.000, 103.000], ["M9", 30.000, 105.000], ["M9", 30.000, 107.000], ["M9", 30.000, 109.000], ["M9", 30.000, 111.000], ["M9", 30.000, 113.000], ["M9", 30.000, 115.000], ["M9", 30.000, 117.000], ["M9", 30.000, 143.000], ["M9", 30.000, 145.000], ["M9", 30.000, 147.000], ["M9", 30.000, 149.000], ["M9", 30.000, 151.000], ["M9", 30.000, 153.000], ["M9", 30.000, 155.000], ["M9", 30.000, 157.000], ["M9", 70.000, 23.000], ["M9", 70.000, 25.000], ["M9", 70.000, 27.000], ["M9", 70.000, 29.000], ["M9", 70.000, 31.000], ["M9", 70.000, 33.000], ["M9", 70.000, 35.000], ["M9", 70.000, 37.000], ["M9", 70.000, 63.000], ["M9", 70.000, 65.000], ["M9", 70.000, 67.000], ["M9", 70.000, 69.000], ["M9", 70.000, 71.000], ["M9", 70.000, 73.000], ["M9", 70.000, 75.000], ["M9", 70.000, 77.000], ["M9", 70.000, 103.000], ["M9", 70.000, 105.000], ["M9", 70.000, 107.000], ["M9", 70.000, 109.000], ["M9", 70.000, 111.000], ["M9", 70.000, 113.000], ["M9", 70.000, 115.000], ["M9", 70.000, 117.000], ["M9", 70.000, 143.000], ["M9", 70.000, 145.000], ["M9", 70.000, 147.000], ["M9", 70.000, 149.000], ["M9", 70.000, 151.000], ["M9", 70.000, 153.000], ["M9", 70.000, 155.000], ["M9", 70.000, 157.000], ["M9", 110.000, 23.000], ["M9", 110.000, 25.000], ["M9", 110.000, 27.000], ["M9", 110.000, 29.000], ["M9", 110.000, 31.000], ["M9", 110.000, 33.000], ["M9", 110.000, 35.000], ["M9", 110.000, 37.000], ["M9", 110.000, 63.000], ["M9", 110.000, 65.000], ["M9", 110.000, 67.000], ["M9", 110.000, 69.000], ["M9", 110.000, 71.000], ["M9", 110.000, 73.000], ["M9", 110.000, 75.000], ["M9", 110.000, 77.000], ["M9", 110.000, 103.000], ["M9", 110.000, 105.000], ["M9", 110.000, 107.000], ["M9", 110.000, 109.000], ["M9", 110.000, 111.000], ["M9", 110.000, 113.000], ["M9", 110.000, 115.000], ["M9", 110.000, 117.000], ["M9", 110.000, 143.000], ["M9", 110.000, 145.000], ["M9", 110.000, 147.000], ["M9", 110.000, 149.000], ["M9", 110.000, 151.000], ["M9", 110.000, 153.000], ["M9", 110.000, 155.000], ["M9", 110.000, 157.000], ["M9", 150.000, 23.000], ["M9", 150.000, 25.000], ["M9", 150.000, 27.000], ["M9", 150.000, 29.000], ["M9", 150.000, 31.000], ["M9", 150.000, 33.000], ["M9", 150.000, 35.000], ["M9", 150.000, 37.000], ["M9", 150.000, 63.000], ["M9", 150.000, 65.000], ["M9", 150.000, 67.000], ["M9", 150.000, 69.000], ["M9", 150.000, 71.000], ["M9", 150.000, 73.000], ["M9", 150.000, 75.000], ["M9", 150.000, 77.000], ["M9", 150.000, 103.000], ["M9", 150.000, 105.000], ["M9", 150.000, 107.000], ["M9", 150.000, 109.000], ["M9", 150.000, 111.000], ["M9", 150.000, 113.000], ["M9", 150.000, 115.000], ["M9", 150.000, 117.000], ["M9", 150.000, 143.000], ["M9", 150.000, 145.000], ["M9", 150.000, 147.000], ["M9", 150.000, 149.000], ["M9", 150.000, 151.000], ["M9", 150.000, 153.000], ["M9", 150.000, 155.000], ["M9", 150.000, 157.000], ["M9", 190.000, 23.000], ["M9", 190.000, 25.000], ["M9", 190.000, 27.000], ["M9", 190.000, 29.000], ["M9", 190.000, 31.000], ["M9", 190.000, 33.000], ["M9", 190.000, 35.000], ["M9", 190.000, 37.000], ["M9", 190.000, 63.000], ["M9", 190.000, 65.000], ["M9", 190.000, 67.000], ["M9", 190.000, 69.000], ["M9", 190.000, 71.000], ["M9", 190.000, 73.000], ["M9", 190.000, 75.000], ["M9", 190.000, 77.000], ["M9", 190.000, 103.000], ["M9", 190.000, 105.000], ["M9", 190.000, 107.000], ["M9", 190.000, 109.000], ["M9", 190.000, 111.000], ["M9", 190.000, 113.000], ["M9", 190.000, 115.000], ["M9", 190.000, 117.000], ["M9", 190.000, 143.000], ["M9", 190.000, 145.000], ["M9", 190.000, 147.000], ["M9", 190.000, 149.000], ["M9", 190.000, 151.000], ["M9", 190.000, 153.000], ["M9", 190.000, 155.000], ["M9", 190.000, 157.000], ["M9", 230.000, 23.000], ["M9", 230.000, 25.000], ["M9", 230.000, 27.000], ["M9", 230.000, 29.000], ["M9", 230.000, 31.000], ["M9", 230.000, 33.000], ["M9", 230.000, 35.000], ["M9", 230.000, 37.000], ["M9", 230.000, 63.000], ["M9", 230.000, 64.520], ["M9", 230.000, 66.040], ["M9", 270.000, 23.000], ["M9", 270.000, 25.000], ["M9", 270.000, 27.000], ["M9", 270.000, 29.000], ["M9", 270.000, 31.000], ["M9", 270.000, 33.000], ["M9", 270.000, 35.000], ["M9", 270.000, 37.000], ["M9", 270.000, 63.000], ["M9", 270.000, 64.520], ["M9", 270.000, 66.040], ["M9", 310.000, 23.000], ["M9", 310.000, 25.000], ["M9", 310.000, 27.000], ["M9", 310.000, 29.000], ["M9", 310.000, 31.000], ["M9", 310.000, 33.000], ["M9", 310.000, 35.000], ["M9", 310.000, 37.000], ["M9", 310.000, 63.000], ["M9", 310.000, 64.520], ["M9", 310.000, 66.040], ["M9", 350.000, 23.000], ["M9", 350.000, 25.000], ["M9", 350.000, 27.000], ["M9", 350.000, 29.000], ["M9", 350.000, 31.000], ["M9", 350.000, 33.000], ["M9", 350.000, 35.000], ["M9", 350.000, 37.000], ["M9", 350.000, 63.000], ["M9", 350.000, 64.520], ["M9", 350.000, 66.040], ["M9", 390.000, 23.000], ["M9", 390.000, 25.000], ["M9", 390.000, 27.000], ["M9", 390.000, 29.000], ["M9", 390.000, 31.000], ["M9", 390.000, 33.000], ["M9", 390.000, 35.000], ["M9", 390.000, 37.000], ["M9", 390.000, 63.000], ["M9", 390.000, 64.520], ["M9", 390.000, 66.040], ["M9", 430.000, 23.000], ["M9", 430.000, 25.000], ["M9", 430.000, 27.000], ["M9", 430.000, 29.000], ["M9", 430.000, 31.000], ["M9", 430.000, 33.000], ["M9", 430.000, 35.000], ["M9", 430.000, 37.000], ["M9", 430.000, 63.000], ["M9", 430.000, 64.520], ["M9", 430.000, 66.040], ["M9", 470.000, 23.000], ["M9", 470.000, 25.000], ["M9", 470.000, 27.000], ["M9", 470.000, 29.000], ["M9", 470.000, 31.000], ["M9", 470.000, 33.000], ["M9", 470.000, 35.000], ["M9", 470.000, 37.000], ["M9", 470.000, 63.000], ["M9", 470.000, 64.520], ["M9", 470.000, 66.040], ["M9", 510.000, 23.000], ["M9", 510.000, 25.000], ["M9", 510.000, 27.000], ["M9", 510.000, 29.000], ["M9", 510.000, 31.000], ["M9", 510.000, 33.000], ["M9", 510.000, 35.000], ["M9", 510.000, 37.000], ["M9", 510.000, 63.000], ["M9", 510.000, 64.520], ["M9", 510.000, 66.040], ["M9", 550.000, 23.000], ["M9", 550.000, 25.000], ["M9", 550.000, 27.000], ["M9", 550.000, 29.000], ["M9", 550.000, 31.000], ["M9", 550.000, 33.000], ["M9", 550.000, 35.000], ["M9", 550.000, 37.000], ["M9", 550.000, 63.000], ["M9", 550.000, 64.520], ["M9", 550.000, 66.040], ["M9", 590.000, 23.000], ["M9", 590.000, 25.000], ["M9", 590.000, 27.000], ["M9", 590.000, 29.000], ["M9", 590.000, 31.000], ["M9", 590.000, 33.000], ["M9", 590.000, 35.000], ["M9", 590.000, 37.000], ["M9", 590.000, 63.000], ["M9", 590.000, 64.520], ["M9", 590.000, 66.040], ["M9", 630.000, 23.000], ["M9", 630.000, 25.000], ["M9", 630.000, 27.000], ["M9", 630.000, 29.000], ["M9", 630.000, 31.000], ["M9", 630.000, 33.000], ["M9", 630.000, 35.000], ["M9", 630.000, 37.000], ["M9", 630.000, 63.000], ["M9", 630.000, 64.520], ["M9", 630.000, 66.040], ["M9", 670.000, 23.000], ["M9", 670.000, 25.000], ["M9", 670.000, 27.000], ["M9", 670.000, 29.000], ["M9", 670.000, 31.000], ["M9", 670.000, 33.000], ["M9", 670.000, 35.000], ["M9", 670.000, 37.000], ["M9", 670.000, 63.000], ["M9", 670.000, 64.520], ["M9", 670.000, 66.040]]
# End of bump feed points
