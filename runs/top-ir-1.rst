Top: static drop of the power grid
==================================

The top's last sign-off failed the drop limit, 7.5% on VDD and 5.0% on VSS against 2.5%, under
the upper row of accumulator macros. This record follows the grid through three attempts. Each
was built from the grid stage through routing on top-route-3's netlist, floorplan and macros, with
the tile views of top-signoff-2, and judged by sign-off's ir check alone.

Cause
-----

We summed current times the kit's resistance along the wires of the check's current file, from
the feed points to the pins of ``u_acc_s1_b2_h1``. The walk lands within 2 mV of the check's own
figure, and it shows where the drop builds up:

=========================== ======= ======= ======= ======= ======= =======
Worst drop near the macro   M9      M8      M7      M6      M5      M4
=========================== ======= ======= ======= ======= ======= =======
top-route-3 grid            32.8 mV 40.3 mV 46.9 mV 47.5 mV 52.0 mV 54.2 mV
First attempt               3.2 mV  5.9 mV  7.4 mV  9.8 mV  13.5 mV 14.2 mV
Second attempt              9.1 mV  10.4 mV 11.6 mV 14.2 mV 17.9 mV 19.6 mV
=========================== ======= ======= ======= ======= ======= =======

Two things made the top-route-3 grid weak:

* The M9 straps did not line up with the bumps. Each VDD pad (2 to 18 um in its cell) met one
  1.6 um strap of its net at its east edge and one M8 strap at its top edge, so a pad's 28 to
  39 mA went down through a single crossing. From there the current ran 12 um along M8 and
  5 um along an M7 strap to reach the macro. At 0.4 ohm a square and one 1.6 um strap of each
  net every 20 um, the mesh came to 5 ohm a square for each net, and down to M8 it took 40 of
  the 54 mV.
* VDD has no bump near the upper accumulator row (142.6 to 170.6 um). Its row of bumps at 170 um
  would reach past the die's top edge at 172.8 um, so it does not exist, and the nearest VDD row
  ends at 138 um. Only two VDD M8 straps (137.2 and 157.2 um) crossed the row, and none crossed
  its top 13 um. VSS has a row of bumps at 150 um, right over it, which is why VSS fared better.
  No feed points are missing. The pads that the die edge cuts are not bumps.

The rest is inside each macro's own column. From M6 down to the pins, the current crosses M5 to
M6 vias of two cuts, M5 straps 0.12 um wide and the M4 rails. Together they take about 10 mV.

Fix
---

* M8 is now 2.0 um wide, its maximum, with 1.2 um between the nets (6.4 um pitch). Every macro
  now has a strap of each net every 6.4 um above it.
* The first attempt laid one 16 um M9 strap of each net under its column of bumps. It reached
  1.99% on VDD and 2.10% on VSS, but the kit's DRC deck allows M9 no wider than 2 um (rule
  M9.W.5, 22 markers), although the technology LEF gives no limit.
* The second attempt keeps M9 at 2 um and places four straps 2.2 um apart under each column of
  bumps. The grid generator silently drops a strap of the same net 2 um or less from another (seen
  at 1.0, 1.2 and 2.0 um, and not at 2.1 um), so four straps are the most that fit under a pad.
  This is the committed grid.
* The macro grid's M5 straps are now 0.216 um wide instead of 0.12, so each M5 to M6 crossing has
  four cuts. A run of the first attempt with 0.12 um straps read 2.32% and 2.37%, so the wider
  straps take about 0.3% off.
* The bump feed points now go on every M9 strap of the pad's net whose centre line lies under the
  pad (``scripts/bump_sources.py``). They were placed before only where a whole strap lay under a
  pad, which no wide strap could satisfy.

The third attempt interleaved the two nets on M9 as on M8, at 6.67 um pitch, so that three VDD
straps lie under each VDD bump and two VSS straps under each VSS bump. Its own flow run did not
route, as the section on side effects explains. Its grid was therefore copied onto the second
attempt's routed layout, which is possible because no signal uses M8 or M9. There it read 2.65% on
VDD and 2.43% on VSS, so it did not reach the limit either. It is not committed.

Results
-------

=============================== =========== =========== =========== =========== ===========
Figure                          top-route-3 first       first, M5   second      third (1)
                                                        0.12 um
=============================== =========== =========== =========== =========== ===========
Drop on VDD                     7.51%       1.99%       2.32%       2.86%       2.65%
Drop on VSS                     4.94%       2.10%       2.37%       2.27%       2.43%
DRC (kit deck, sampled)         not run     M9.W.5 x 22 not run     passes      not run
Router violations               7 (M4)      7 (M4)      7 (M4)      7 (M4)      7 (M4) + 2
                                                                                shorts (M6)
Setup WNS at SS, layout tool    +33.2 ps    +20.8 ps    +24.3 ps    +21.0 ps    --
Hold WNS at FF, layout tool     +8.8 ps     +0.5 ps     -6.0 ps     -0.1 ps     --
Hold cells, share of area       7.79%       9.07%       7.92%       9.05%       --
=============================== =========== =========== =========== =========== ===========

(1) on the second attempt's placement and routing; its own route stopped on the shorts.

The worst points in the committed grid's run::

  fail drop/VDD: 2.8619 % (at most 2.5), 20 mV at u_agg_unit.u_acc_s1_b2_h1.u_macro (142.798, 156.48)
  VSS: Worstcase IR drop: 1.59e-02 V, Percentage drop : 2.27 %

The power counted is 229.8 mW: 153.7 mW in the 16 accumulator macros, 45.5 mW in the 4 weight
macros and 30.4 mW in standard cells. The tiles count as nothing here, because no run of the
tile's own sign-off lies in this build. Each fakeregfile_64x64 draws 6.60 mW from its Liberty and
the workload (6.46 mW internal, 0.13 mW leakage), and the check adds the limits' 3.0 mW to that,
for 9.60 mW. Each fakeram_256x128 draws 3.38 mW and gets 8.0 mW added, for 11.38 mW. The
specification assumed 3 mW and 8 mW for the macros in all, 80 mW, where the check counts 199 mW.

Side effects
------------

The layout tool's placement follows the grid, so every grid variant placed the leg afresh
(about 40,000 of 48,800 cells moved when only M8 and M9 changed). Timing and hold therefore scatter
between runs. One part is systematic: under the dense M8, signal wires routed on M7 carry 9% more
capacitance (0.132 to 0.144 fF/um, median of 72 nets) and those on M6 8% more. Wires on M4 and M5
are unchanged. Across the variants, hold at FF in the layout tool ended between -6.0 and +0.5 ps,
and hold cells took up to 9.1% of the area against 7.8%.

The corner east of ``u_acc_s1_b3_h1``, where the AXI4 port buffers sit, is the leg's tightest
routing area in each run we read (126% to 128% of capacity at global route). The first attempt's
global route left 5 edges there over the adjusted capacity (with free tracks). The third attempt's
placement left 2 M6 shorts there, between ``m_axi_rdata[199]`` and ``_24128_`` at (194.23, 143.23)
and between ``port_buffer1246`` and ``_02658_`` at (194.36, 156.99), and the extraction then
refused the layout.

Not checked
-----------

On the committed grid's layout, sign-off's grid, macros, routing and drc checks pass. The DRC
deck ran on 260 of the die's 1,296 windows. The first attempt's layout passed the same checks but
drc. The third attempt's grid had its drop measured only. The tiles' own power and a whole
sign-off run are not included, and the specification's grid table still gives the old M5, M8 and
M9 straps.
