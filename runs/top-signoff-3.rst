Top: sign-off of the row's clock tree
=====================================

The whole ``signoff run`` on the layout of top-route-4 (commit 2230e31, the row's tree through the
tiles' repeaters, before the scan restitch and the new grid). 22 checks passed.

::

  PASS  slack        36 of 36 items passed
  OPEN  equiv        fail macros: 1 of 5428 macro inputs differ from the synthesised netlist: u_tile_0/w_scan_fwd
  FAIL  rtl          fail macros: 1 of 5428 macro inputs differ from the RTL: u_tile_0/w_scan_fwd
  OPEN  electrical   fail slew/func/SS: 85 pins over; worst u_agg_unit.u_read.spare_data[205]$_DFF_P_/SE 0.3831 ns (at most 0.32)
  OPEN  ir           fail drop/VDD: 7.4807 % (at most 2.5), 52.4 mV at u_agg_unit.u_acc_s1_b3_h0.u_macro
  OPEN  constrained  fail endpoints/func: 7 endpoints are unconstrained: u_tile_1/w_scan_en, ...
  FAIL  levels       fail gae_tile: build/signoff/gae_tile/report.json says PASS, but changed since: rtl/mamey_gae.sv

What it decided:

* The tied repeater inputs no longer break the slew limit, and the tile clock pins pass too. The
  85 pins left over the limit are all scan enables in the read buffer and the write port, behind
  one inverter of the enable's tree that drives 45 fF. The enable is constant under the mode's case
  analysis, so the layout tool's slew repair passes its nets by. Freeing it there (commit 91446af)
  buffered the tree but crowded the AXI4 read data pins, and the route left 19 shorts, so that was
  taken back in 7c9768a and the item stays open.
* The tiles' views pass the scan enable on through an arc that has no function, so the constant
  of the mode stopped at tile 0 and tiles 1 to 7 showed unconstrained enable pins. Both modes' SDC
  now hold every tile's ``w_scan_en`` by the same case analysis; a constrained run on this layout
  then passed.
* rtl no longer leaves ``beat_written`` undecided, and parasitics passes, so both pending rows went.
* The tile's run has to be repeated after every change of the top's RTL, because the tile's bench
  runs inside the top's testbench.
* The scan input of tile 0 was mended by the restitch that followed (scan_in straight into tile 0
  as in the RTL, the top's flops after tile 0's return).
