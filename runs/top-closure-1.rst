Top: closure at the 52% leg and the 58% tile row
================================================

The tile's new outline (tile-signoff-6) shortens the row by 35.9 um. This record follows the
failing classes of the top through partial runs on the new floorplan, each judged by
``signoff run --only`` on its own folder, and ends with the whole run of ``make signoff``. All
layouts were built with the top's flow at 8 threads, except so_top_a (4 threads).

Route: shorts at the AXI4 read data pins
----------------------------------------

The first route at the new outline stopped before extraction::

  [WARNING DRT-9910] 23 violations are left after 18 rounds; this call does not close the route.
  [WARNING RCX-0572] Net m_axi_rdata[168] touches metal of another net.
  [ERROR RCX-0577] 8 faults of the layout; no parasitics are kept.

Global routing named the place: ``Tightest area (193.8, 151.6) (196.1, 153.9) um: 127% of what
detailed routing can fill; 2.2% of the die is above 100%``, just west of the AXI4 port fence. The
256 read data inputs each drive a buffer as well as their register (sign-off wants a buffer, an
inverter or a register at every port), and those buffers, which joined no group, were legalized
outside the fence, 10 to 25 um west of their pins. Every read data bit crossed the fence twice. A
run with the scan enable's new tree taken out (below) was no better (485 violations after the first
call), so the tree was not the cause. With each AXI4 port buffer in the fence beside its pin,
global routing reads ``120% ... 1.4% of the die is above 100%`` and the AXI4 region no longer shows
among the tightest. The route now closes except for five markers of the router's own checker on
M4 at tile 0's west pins, which sign-off's routing check leaves out as false markers at a block's
edge (routing passes in so_top_a and so_top_b, and DRC passes).

We tried to remove those five by closing the abstract's edge slivers on M1 to M3 and M5, so that
the router would reach each pin along its M4 track. The router then reached them from M5 inside the
tile and left 24 violations with shorts, so that change was taken back. The route stage now also
calls the router again while violations are left (twice at most), and clears shorts before
extraction.

Two V6 cut spacing markers at tile 7's east edge came from the top's grid and the tiles' grid each
putting a via array on the same overlap of an M6 strap of the end strip and an M7 strap. The grid
script now keeps only the largest of overlapping M6 to M7 vias.

Scan enable slew
----------------

With the enable under case analysis, slew repair takes its nets for constant, so the tree met only
the fanout limit (119 pins over 320 ps at SS in top-grid-1). The tree is now built at placement
with the enable live, as in shift, and with a 30% slew margin, because later stages hold it
constant again. Without the margin one net (a buffer driving 15 others) reached 380 ps once routed
(so_top_a, 18 pins over). With it, slew, capacitance and fanout pass at every corner in both modes
(so_top_b), and the route stays free of shorts.

Static drop
-----------

The worst point moved as each cause was removed:

============== ================================================================== ======= =======
Run            Grid                                                               VDD     VSS
============== ================================================================== ======= =======
top-grid-1     four 2 um M9 straps a column; tiles counted at nothing (230 mW)    2.87%   passes
so_top_a       six 2 um M9 straps a column; tiles counted (290.8 mW)              2.74%   2.19%
so_top_b       M8 out to the notch, an M7 strap of each net inside the east edge  2.62%   2.19%
so_ir_e1       two M7 straps of each net over every macro                         2.50%   1.60%
============== ================================================================== ======= =======

In so_top_a the worst point (19.2 mV) was at the leg's east edge over the AXI4 port fence. The grid
generator trims each M8 strap back to its last crossing, and the M7 straps nearest the edge fell
into the notch, so the last 10.6 um of the leg above the row had no M8 at all. In so_top_b the worst
point moved into the upper accumulator row (18.3 mV at ``u_acc_s1_b3_h0``), 26 um above the nearest
whole VDD bump row. There the current runs from M8 down to each macro's M4 rails, and with M7
straps only every 10.8 um a macro 8.36 um wide had one M7 strap of each net over it, or none, and
took the rest through the M6 straps. Two M7 straps of each net over every macro brought VDD to
2.5027% and VSS to 1.60% (so_ir_e1, 17.5 mV at ``u_acc_s1_b3_h1``).

VSS then had 0.9% to spare, so the M9 groups were made unequal: seven VDD straps and five VSS
straps a column, each pad over five straps of its net.

Utilization and the last slew misses
------------------------------------

With the leg sized half a point above 52% (so_top_c), the routed leg came out at 51.99%, because
the new floorplan routes with fewer cells than the freeze's (8,199 um2 against 8,555 um2), and the
own utilization check failed. The leg is now sized a point above, 200.88 um wide, at 53.0% routed,
and the die is 678.240 x 172.800 um (117,199 um2, goal 118,600). That layout (so_top_e1) moved the scan enable's
tree, and one of its nets, an inverter driving 24 enable pins spread over 72 um, reached 358 ps at
SS. A 50% slew margin at placement only brought it to 337 ps, since the placement tree clusters by
fanout. The slew repair on extracted wires in the route stage now frees the enable as well, and
with it slew, capacitance and fanout pass at every corner in both modes (so_top_e1c). The AXI4
region, whose congestion had turned the same change into shorts before, stayed clean. The drop on
that layout is 2.33% on VDD and 1.73% on VSS (so_top_e1d), hold cells are 9.47% of the cell area
and the SLVT share 6.0%.

The partial runs so_ir_e1 and so_top_e1d were made in a scratch build whose tile had no sign-off
run of its own, so they counted the tiles at nothing (230 mW). The whole run of ``make signoff``
on the same layout (runs/signoff-1.rst) counts them (290.4 mW) and reads the same drop to four places,
2.33% on VDD and 1.73% on VSS. Whether the tiles' current reaches sign-off's drop analysis at
all was not traced, so the drop of the tile row under that current is not shown by these runs.
