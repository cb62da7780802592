Top: second whole sign-off
==========================

This run judged top-route-2, the layout with the balance and repair round on extracted wires,
the port buffers, the far tiles' ties in the end strip and the bump feed points spread along the
straps under each pad. The tile's views and its own run were those of top-signoff-1.

What the changes did:

* structure passes. The 37 constant AXI4 and AXI4-Lite outputs and the four unread byte-address
  bits stand under [[allow]] with the interface specification's reason.
* parasitics passes, now that every net between two abutted tiles has a short wire over its
  pins. The open row fails only because nothing fails under it any more.
* The port buffer item of electrical passes.
* The drop fell from 13.1% to 7.5% on VDD and from 16.1% to 5.0% on VSS. With one point at each
  pad's centre the current had to spread through the thin M9 strap (0.4 ohm a square, 1.6 um
  wide); the feed points now lie every 2 um along the strap under each pad (414 for VDD and 324
  for VSS).

Two things got worse, both from the new repair round:

* slack fails on hold, -20.0 ps at SS and -12.0 ps at FF, from m_axi_rdata[243] into the read
  buffer. The round's slew repair sped up the delay cell on that input and its hold repair ran
  before the tiles were balanced, so it chased the tiles' own hops.
* 101 pins at SS break the slew limit: 92 in scan_en's tree, whose nets only
  ``repair_design -case_ports`` repairs and the round's repair had left out, and nine of the far
  tiles' pins, the clock pins (u_tile_7/core_clk 548 ps against 318 ps, its four-times-wide feed
  tapered by the router) and the tied repeater inputs, whose ties repair had moved back to the
  leg.

::

  FAIL  slack        hold/func/SS: -0.020029 ns (at least 0), m_axi_rdata[243] to
                     u_agg_unit.u_read.spare_data[243]$_DFF_P_/D; 5 of 28968 endpoints miss
  OPEN  electrical   slew/func/SS: 101 pins over; worst u_tile_7/core_clk 0.5484 ns (at most 0.318)
  OPEN  ir           drop/VDD: 7.5239 % (at most 2.5), 52.7 mV at u_agg_unit.u_acc_s1_b3_h0.u_macro
                     drop/VSS: 4.9561 % (at most 2.5), 34.7 mV at u_agg_unit.u_acc_s1_b0_h0.u_macro

The drop is worst under the upper row of accumulator macros, above the last row of VDD pads that
lies wholly on the die (the row at 170 um would stand out of it). The power counted there is
higher than the grid was planned for: each fakeregfile draws 6.6 mW by its Liberty and workload,
and sign-off adds the configuration's 3 mW on top, so the 16 come to 154 mW where the
specification assumed 48 mW. Whether the 3 mW is meant in place of the Liberty figure is for the
specification to settle.

The next layout (top-route-3) repairs hold after the tiles are balanced, repairs slew with
``-case_ports`` and hold again after it, keeps every far feed at three times the width, and keeps
the far tiles' ties under dont_touch, since repair had moved them back to the leg behind a buffer.
