Mamey-GAE integration notes
===========================

Mamey-GAE is delivered as one hard block, ``mamey_gae``, with the eight tiles (``gae_tile``)
already placed inside it. The chip places the block 32 times. These notes give what the chip team
needs to place, supply, clock, reset, route and test it, and what each hand-off file is for. The
ports and registers themselves are defined in the interface specification (Mamey-GAE interface).

Where the figures come from
---------------------------

Release 1.5 is release 1.4 with two faults of its RTL at the AXI4 port repaired and the top laid
out again, at the same speed grade, with ``core_clk`` at 769 ps (1.3 GHz). Its figures come from
its release run, signoff-3465559a1c-20261226T053153Z, which was one run of ``make signoff`` on a clean clone of commit
3465559, and from ``make handoff`` on that run's databases. Every figure labelled release
1.5 below, and every figure that names no release, is of that run. Both levels' sign-off ended
SIGNOFF PASS, so release 1.5 is signed off. The run ended with all 29 steps passed
(build/signoff/summary.txt).

Figures labelled release 1.4 come from release 1.4's release run,
signoff-0546a8f4b3-20261225T183554Z at commit 0546a8f, which was not signed off (table below).
Figures labelled release 1.3 come from release 1.3's release run,
signoff-bb71e66b64-20261225T092217Z at commit bb71e66, at 833 ps.

The clock insertion figures are those of the top's finish report (build/mamey_gae/final.rpt), the
skew figures those of the release run's skew check (build/layout_checks), and the drop figures those
of each level's sign-off and of the top's voltage files. The power split comes from
scripts/power_breakdown.py on the release run's sign-off folders. The port figures come from the
hand-off's reports, named reports/... as in the hand-off, and the report is named where a figure is
given.

.. list-table::
   :header-rows: 1

   * - Step on the release run
     - Level
     - Release 1.4
     - Release 1.5
   * - sign-off in ``make signoff``
     - ``gae_tile``
     - SIGNOFF OPEN, not signed off: 26 passed, open on the pending list: sdc (the clock repeaters'
       output budget of 833 ps's figure in the tile's sign-off configuration) and record
     - SIGNOFF PASS, 28 passed
   * - sign-off in ``make signoff``
     - ``mamey_gae``
     - SIGNOFF OPEN, not signed off: 28 passed, open on the pending list: levels (the tile's run is
       open) and record (signoff/mamey_gae.toml, nothing frozen)
     - SIGNOFF PASS, 30 passed (signoff/mamey_gae.toml, nothing frozen)
   * - ``signoff run --release``
     - both
     - ``gae_tile`` SIGNOFF FAIL on sdc and record (build/release/gae_tile), ``mamey_gae`` not
       available from the run
     - SIGNOFF PASS at both levels, 28 and 30 passed (build/release)
   * - ``make handoff``
     - both
     - FAIL, no file handed off, because build/top_view_timing/compare.rpt was missing after the
       failed top-view-timing step
     - PASS, 63 files, every product made by the release run; its reports are cited below as
       reports/...
   * - ``make view-timing``
     - both
     - FAIL as a step, because its run check found the run's four failed steps. The comparison
       itself passed, with none of the 20,216 comparisons of 2,566 tile pins reading the views
       optimistic (build/view_timing/view_vs_flat.rpt).
     - PASS, none of the 20,216 comparisons of 2,566 tile pins reads the views optimistic; the most
       pessimistic is 8.9 ps, the hold of ``u_tile_4/w_act_data[23]`` at SS (build/view_timing/view_vs_flat.rpt)

Changes in release 1.5
----------------------

Release 1.5 keeps release 1.4's speed grade, function, registers, ports, outline and pin
positions, and repairs two faults of its RTL at the AXI4 port.

* ``m_axi_rready`` no longer rises with ``core_rst_n``. In release 1.4 it was high at the first two
  ``core_clk`` edges that saw the pin high, while the read port was still in reset, and a beat
  handshaken there was lost. It now comes from its flip-flop alone and is first high at the third
  edge, as ``m_axi_bready`` (Resets, below).
* The edge fetch's index queue holds six words instead of four. A layer now keeps 64 cycles a
  node at 100 cycles of read latency when its index lists start inside a 32-byte word, where
  release 1.4 took 64.40. Up to six index reads can be outstanding instead of four. The reads a
  layer makes and their order are unchanged.

``scan_en`` now has a settling time for the tester (Scan, below). The top was laid out again
from RTL, so every mask, netlist, extraction and timing view of the top is new and its scan chain
is 514 flip-flops longer. The tile was built again from release 1.4's RTL, constraints and flow,
and its sign-off figures are release 1.4's. The pin comparison found both abstracts equal to
release 1.3's pin lists (build/pin_compare).

Changes in release 1.4
----------------------

Release 1.4 runs ``core_clk`` at 769 ps (1.3 GHz) instead of 833 ps (1.2 GHz), and ``cfg_clk`` at
1,538 ps (650 MHz) instead of 1,666 ps, still divided by two from the same source and synchronous
with it. Scan shift stays at 200 MHz (5 ns). The function, the registers, the ports, the outline
and every pin position are those of release 1.3, and so are the port budgets outside the block
(Interfaces and their budgets, below). A node still takes 64 cycles, so the block computes one
node every 49.2 ns instead of 53.3 ns. Both levels were timed at 769 ps only. A slower clock, up to
release 1.3's 833 ps, widens every setup budget inside the block, but no run has timed release 1.4
at 833 ps.

Both levels were built again for the grade, so every mask, netlist, extraction and timing view of
both levels is new. In the tile the clock tree and the registers on the chain inputs are SLVT, and
the chain inputs have new hold padding (Mamey-GAE specification, "Tile port budgets"). The top
brings each memory's clock pin to the mean arrival of the registers that launch into it, and takes
the tiles' insertion delay from the tile's slow view. The chip must take the new timing views,
because release 1.3's do not serve at 1.3 GHz. The tile's views of release 1.3 give ``core_clk``
a minimum period of 833 ps, which a timer at 769 ps flags at every tile. The handed-off
constraints of both levels are written out at the grade's periods.

The pin lists of release 1.3, written from its hand-off, are committed as
eco/release-1.3.gae_tile.pins.tsv and eco/release-1.3.mamey_gae.pins.tsv. The top's floorplan
places its signal pins from its list, and ``make pin-compare`` holds both levels' abstracts to the
lists, with every pin's layer, shapes, direction and use and each level's size and origin. In
release 1.4 it found both levels equal to the lists (build/pin_compare/gae_tile.rpt and
mamey_gae.rpt). The tile's abstract has its 643 pins in 670 shapes, at a size of 58.752 x 65.880 um
with its origin at 0, 0. The top's abstract and its OVERLAP twin have the same 834 pins in 1,036
shapes, the two outline shapes of the L and a size of 678.240 x 172.800 um.

The tile's abstract is written as in release 1.3, with the bloated M4 obstruction that covers every
pin on the west and east edges. Its pins and size are release 1.3's. Its obstruction is drawn from
the rebuilt tile's metal, so the file is not byte-identical to release 1.3's. An abstract with the
tile's drawn metal near those edges was tried for this release and taken back before its release
run, because sign-off's routing check found 521 end-of-line markers at the inner ends of the edge
pins of tiles 0 and 7 on a top routed with it (run records "Release 1.4, first release run" and
"Tile abstract: M4 pin access at the west and east edges"). With the bloated abstract the routing
check of release 1.4's top sign-off found no marker, and neither did release 1.5's. The router's own
checker still reports M4 spacing markers at tile 0's west pins, 15 in release 1.4's top and 15 again
in release 1.5's, all at x 201.312 um (build/mamey_gae/route.drc.rpt), against seven in release
1.3's, where a via's pad on a pin reached past the tile's outline. The 15 were not traced. The chip
reads the tile's abstract only with the top's netlist and layout, and needs nothing more for it.

The faster clock raises the block's power, and its current and drop change with it (Supply,
below).

Changes in release 1.3
----------------------

In release 1.3 the block drew 222.4 mW under the bench's workload at TT, against 288.4 mW in release
1.2, and a chip of 32 blocks 7.12 W (9.23 W before), which is 10.2 A at 0.7 V. Supply, below, gives
the current of this release. The saving is in the memories. Every memory clock now runs behind a
clock gate that its port's enable opens, so a memory sees clock edges only in the cycles where it
reads or writes. Nothing changes for software or at the ports. The gates are held open in reset and
in scan shift.

The outline, the ports and the pin positions are those of release 1.2. Release 1.3's pin comparison
(build/pin_compare/gae_tile.rpt and mamey_gae.rpt) found the tile's 643 pins in 670 shapes and the
top's 834 pins in 1,036 shapes, with their direction and use, equal to release 1.2's, together
with both sizes and origins. The supply pins of the top's abstract are the same too. Compared shape
by shape with release 1.2's, mamey_gae.lef carries the same 119 VDD and 85 VSS shapes on M9, and
the two files are in fact byte-identical.

Every mask of the top is new, because the top was rebuilt from RTL. The chip must therefore take the
top's new GDS, netlist, SPEF and timing views, while it may keep the top's abstract. The tile is
unchanged. Its final DEF has the same digest as in release 1.2, and its GDS differs only in the
creation and modification dates of the library and of its 188 structures, with every other record
the same. Of the tile's hand-off views, the abstract, the netlist, the three timing views, both
constraint files and the spare list are byte-identical to release 1.2's, the three SPEF files
differ only in their ``*DATE`` line, and the GDS only in the dates above.

Release 1.2 added ``IRQ_STATUS`` bit 4, ``WRITE_ERROR``, which a non-zero ``m_axi_bresp`` sets,
and made it in metal on release 1.1's base layers. Release 1.3 carries the same function in its RTL
(interface specification, register map and errors).

Outline and orientation
-----------------------

The block is an L inside a rectangular die. The top's logic and memories fill the west leg, the
eight tiles stand in a row along the south edge east of the leg, and the rest of the rectangle is
a notch left to the chip's router. The tiles abut, so the row is eight tile widths long, and a
6.48 um end strip east of tile 7 (x 671.328 to 677.808 um) closes it.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Source
   * - ``mamey_gae`` die
     - 678.240 x 172.800 um (117,200 um2)
     - reports/outline.mamey_gae.rpt
   * - Notch
     - x 201.312 to 678.240 um, y 68.040 to 172.800 um (476.928 x 104.760 um)
     - reports/outline.mamey_gae.rpt, from the placement blockage
   * - Area of the L
     - 67,237 um2
     - reports/outline.mamey_gae.rpt
   * - ``gae_tile``
     - 58.752 x 65.880 um (3,871 um2), CLASS BLOCK
     - reports/outline.gae_tile.rpt and the tile's abstract
   * - Tile row
     - ``u_tile_0`` at (201.312, 2.160) um, then 58.752 um further east for each tile to
       ``u_tile_7`` at (612.576, 2.160) um, all in orientation N
     - reports/outline.mamey_gae.rpt

These are release 1.5's figures, the same as release 1.3's and 1.4's, and the pin comparison holds
the outline to release 1.3's (Changes in release 1.4, above).

The block was built and checked in orientation N only. No timing, drop or DRC run has judged it in
any other, and a chip that places it otherwise must repeat those checks in that orientation. A
mirrored copy moves the pins, the notch and the supply straps with it:

* FN (mirrored about the y axis) puts the leg in the east and the notch in the north-west. The
  AXI4 pins then face west into the notch, and the AXI4-Lite pins, ``cfg_clk`` and ``scan_out``
  are on the east edge.
* FS (mirrored about the x axis) puts the tile row along the north edge and the notch in the
  south-east, and ``scan_en`` and ``scan_in`` move to the north edge.
* S does both, with the notch in the south-west.

With the chip's tracks at the same offsets from the block's origin as in N, the abstract check
counts 830 of 832 signal pins on their tracks in FN (the two M5 pins on the south edge are off),
2 in FS and none in S. The die is 3,600 M4 pitches and 2,700 M6 pitches tall, so mirrored about x
every M4 and M6 pin lands half a pitch off its track, and an FS or S copy needs its own pin
placement. The bump offsets under "Supply" hold for N. For the pads to land on the M9 straps as
they do in N, the block's origin must sit 21.76 um into the bump grid in x under FN, 7.2 um in y
under FS, and both under S. These offsets follow from the die size and were not run (run record
"Hand-off: the top's own abstract and timing views", Mirrored placement).

The notch
---------

The notch holds no cell, wire or supply strap of the block. Its outline is a placement blockage and
a routing obstruction on every layer from M1 to M9 and Pad, so the chip's router may use the whole
notch on all layers. The block's M8 and M9 straps stop short of its edge (Supply, below).

Signals cross into the notch only along its west side, which is the leg's east edge. The 728 pins
there stand from y 69.120 to 171.744 um, with their east ends 0.096 um short of the notch's edge.
``core_clk`` and ``core_rst_n`` are at the inner corner, and the AXI4 channels B, AW, W, AR and R
follow going north, alternating between M4 and M6. No pin lies on the notch's floor, the top edge
of the tile row.

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Ports
   * - Leg's east edge, facing the notch
     - 728
     - 364 on M4, 364 on M6
     - ``core_clk`` (M4) and ``core_rst_n`` (M6) at the inner corner, every ``m_axi_*`` port
   * - West edge
     - 102
     - M4
     - every ``s_axil_*`` port, ``irq``, ``cfg_clk``, ``cfg_rst_n``, and ``scan_out`` at the
       south end (y 12.156 um)
   * - South edge, west of tile 0
     - 2
     - M5
     - ``scan_en`` (x 191.388 um), ``scan_in`` (x 200.220 um)
   * - North edge, east edge, notch floor
     - none
     -
     -

The supply pins are 68 VDD and 51 VSS shapes on M9 and 36 VDD and 37 VSS shapes on M8, where the
M8 straps meet the die's west edge and, along the tile row, its east edge. The pins by edge are
those of reports/outline.mamey_gae.rpt, and the coordinates are read from the top's final DEF
(build/mamey_gae/final.def). Every pin stands where release 1.3 has it (build/pin_compare).

Clocks
------

``core_clk`` runs at 1.3 GHz (769 ps) and enters on M4 at the inner corner of the L, where the root
of the block's tree is. The block's tree balances the leg's registers and the row, so the chip sees
one insertion delay at the pin. The figures are those of the top's finish report
(build/mamey_gae/final.rpt), except the tile's own tree, which is the tiles' mean register arrival
of the skew check less the arrival at their pins:

.. list-table::
   :header-rows: 1

   * - Arrival of the rising edge
     - SS
     - FF
   * - Leg's ``core_clk`` registers, earliest, mean, latest
     - 481.0, 511.3, 549.7 ps
     - 263.6, 276.5, 299.6 ps
   * - Tiles' ``core_clk`` pins
     - 367.2 to 370.2 ps
     - 207.1 to 208.6 ps
   * - Inside each tile, its own tree
     - about 116 ps
     - about 75 ps
   * - Memories' clock pins
     - 506.1 to 559.4 ps
     - 272.5 to 303.9 ps
   * - Leg's ``cfg_clk`` registers, earliest, mean, latest
     - 533.7, 536.5, 537.8 ps
     - 281.9, 283.6, 286.5 ps

The memories' clock pins lie behind their clock gates (Changes in release 1.3, above), and each is
brought to the mean arrival of the registers that launch into it. The tile's own tree is SLVT. The
skew check of the release run (build/layout_checks/skew.ss.rpt and skew.ff.rpt) times both levels
flat, over every register of ``core_clk``, the idle spare flip-flops among them. The skew target of
100 ps is held against the plain figure.

.. list-table::
   :header-rows: 1

   * - Skew check
     - SS
     - FF
   * - Tiles' registers, mean arrival
     - 483.0 to 486.2 ps
     - 281.9 to 283.6 ps
   * - Tiles' mean against the leg's mean
     - 25.1 to 28.3 ps ahead
     - 5.4 to 7.1 ps behind
   * - Skew over all 35,347 ``core_clk`` registers
     - 75.0 ps
     - 36.0 ps
   * - The same with the early and late derates
     - 139.3 ps
     - 71.3 ps
   * - Leg's ``cfg_clk`` mean against its ``core_clk`` mean
     - 25.3 ps later
     - 7.1 ps later

``cfg_clk`` runs at 650 MHz (1,538 ps). It must be divided from the source of ``core_clk`` outside
the block, and its rising edges must coincide with every second rising edge of ``core_clk`` at the
block's two clock pins. The block times the two clocks as one synchronous system, with every
crossing a single-cycle path of 769 ps, so the chip's trees to the two pins must be balanced as they
would be for one clock. Because the block balances ``cfg_clk`` to the leg's ``core_clk`` insertion,
the chip must not compensate for the block's latency on one clock only.

Uncertainty in the block's constraints is 25 ps for setup and 10 ps for hold, on both clocks and in
every mode. The chip's clock jitter and skew between the two pins must fit in these figures.

Resets
------

Both resets are asserted low, asynchronous on assertion, and synchronized inside the block by two
flip-flops of their own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Domain
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - the core, the tiles and the AXI4 port
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the configuration registers, the AXI4-Lite port and ``irq``

The two may be asserted and released in any order, together, overlapping or apart, in any cycle
of any transfer, and the bench checks all of these at the minimum lengths. Both clocks must run
during a reset, because the reset is synchronous inside the block. While ``core_rst_n`` is low the
AXI4 valid and ready outputs are forced low directly by the pin, and while ``cfg_rst_n`` is low the
AXI4-Lite outputs and ``irq`` are. After a release every ready and valid stays low until its
flip-flop sees the synchronized reset high. ``m_axi_rready`` and ``m_axi_bready`` are first high at
the third ``core_clk`` edge after the first one that sees ``core_rst_n`` high, and the AXI4-Lite
readys at the third ``cfg_clk`` edge after the first one that sees ``cfg_rst_n`` high (Mamey-GAE
interface, "Clocking and reset"). ``scan_en`` must be low for functional operation.

Interfaces and their budgets
----------------------------

The AXI4 port is 256 bits wide, so a channel that moves a beat in every cycle carries 32 bytes a
cycle, 41.6 GB/s at 1.3 GHz. That is 81% of the 51.2 GB/s of the two HBM3 pseudo-channels behind
each block (32 bits each at 6.4 Gb/s a pin), against 75% at release 1.3's 1.2 GHz. Under the
sustained workload the read channel is busy in about 97% of the cycles (Mamey-GAE specification,
"Data flow and schedule").

The block's constraints give the outside world a fixed share of each port's cycle, counted from the
mean clock arrival at the block's registers. The shares are those of release 1.3, so the faster
clock comes off the block's side alone. Inside the block the AXI4 data inputs go into flip-flops
and every AXI4 output comes from one, except the valid and ready outputs, which the reset also
forces low. The worst AXI4 input path is ``m_axi_rdata[1]`` into its flip-flop in the read port
(``u_agg_unit.u_read.beat_data[1]``). The last column comes from reports/port_timing.ss.rpt, which
scripts/port_timing.tcl writes from the handed-off netlist and SPEF of the top with the tiles as
their views, one corner a session. The script times every port from the mean itself (run record
"Port timing: the worst AXI4 output at 137.9 ps here and 173.6 ps in sign-off").

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Inside the block
     - Used inside at SS
   * - AXI4 inputs (272)
     - 290 ps
     - 769 - 290 - 25 = 454 ps
     - 354.9 ps (``m_axi_rdata[1]``)
   * - AXI4 outputs (454)
     - 290 ps, 5 fF load
     - 454 ps
     - 356.3 ps (``m_axi_arvalid``)
   * - AXI4-Lite inputs (57)
     - 750 ps
     - 1,538 - 750 - 25 = 763 ps
     - 457.0 ps (``s_axil_wvalid``)
   * - AXI4-Lite outputs and ``irq`` (42)
     - 750 ps
     - 763 ps
     - 361.6 ps (``s_axil_rdata[19]``)

The budgets count from the mean clock arrivals at the block's registers, which port timing finds at
472.7 ps (SS) and 257.2 ps (FF) for ``core_clk`` and 501.2 ps and 266.2 ps for ``cfg_clk``
(reports/port_timing.ss.rpt and port_timing.ff.rpt). The top's sign-off records the same arrivals
to 0.1 ps (``clock_arrival_*_func_*`` in build/signoff/mamey_gae/report.json).

Hold at the ports needs nothing from outside. The constraints take a minimum outside delay of 0.
The worst port hold slacks at FF (reports/port_timing.ff.rpt) are 41.4 ps on the AXI4 inputs,
34.5 ps on the AXI4 outputs, 36.2 ps on the AXI4-Lite inputs and 53.8 ps on the AXI4-Lite outputs.

Sign-off's slack check counts the same budgets from the clock arrival of one register near the
mean, which its timer takes late at setup and early at hold. It passed, and it read the worst AXI4
input at SS with 65.4 ps of setup slack (``m_axi_rdata[1]``), 33.7 ps worse than the count from the
mean, the worst AXI4 output at SS with 131.6 ps (``m_axi_arvalid``), 33.9 ps better, and the worst
AXI4 input hold at FF at 22.0 ps (``m_axi_rdata[253]``), 19.4 ps lower. These are the port paths in
the slack check's timing of the top (build/signoff/mamey_gae/timing/func/SS and FF). The figures of
port timing are the ones to build on.

Each port is driven in the constraints by a BUFx4 cell and loaded with 10 fF (5 fF on AXI4
outputs). A chip that drives the AXI4 ports over a longer wire than these stand for must check the
ports in its own timing.

Supply
------

The supply comes from the die's micro-bump array, one VDD and one VSS bump in every 40 x 40 um
cell, with 16 um pads on M9 (VDD centred at 10 + 40k um and VSS at 30 + 40k um in x and y from the
block's origin). The block owns M8 and M9 over the whole L. The chip must not route on M8 or M9
over the L, and must put its bump columns where the block expects them, which means the block's
origin must lie on the bump grid with the same offset in every one of the 32 placements.

The grid's settings are those of release 1.3. The top's final DEF (build/mamey_gae/final.def) holds
2,659, 3,078 and 204 segments of the grid on M7, M8 and M9, counted as the supply nets' wire and via
entries on each layer, against 2,661, 3,078 and 204 in release 1.3's.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M9
     - 2 um wide at a 3 um step under each 40 um bump column, counted from the block's west edge:
       seven VDD straps from 0.5 to 20.5 um and five VSS straps from 23.5 to 37.5 um. There are
       17 columns (119 VDD and 85 VSS straps). Over the row the straps stop at y 67.04 um, below
       the notch.
   * - M8
     - 2 um wide at 6.4 um pitch, VDD and VSS alternating. The ten of each net over the row run
       across the whole die. Above the row they run from the west edge to x 199.152 um (VDD) and
       197.804 um (VSS), short of the notch at 201.312 um.
   * - M7
     - 0.544 um wide at 10.8 um pitch over the leg and the row, cut across the tiles' clock band,
       and one more strap of each net inside the leg's east edge (VDD at x 198.880 um, VSS at
       193.480 um). Over every macro two straps of each net stand at 4.32 um pitch.

The drop was analysed static, with ideal supplies at the feed points, which are the points of the
M9 straps under the pads that lie over the L (1,760 for VDD and 1,460 for VSS). A drop of at most
3% per rail is shared as 0.5% inside the tile and 2.5% in the top, and the two add. Nothing of the
3% is left for the bumps, the package or the chip's own grid, which the chip must budget
separately.

Sign-off counts each macro's power as its own Liberty figure under the bench's workload plus the
figure that the limits give under ``power.macro_mw``, 3 mW for each of the 16 accumulator regfiles
(``fakeregfile_64x64``) and 8 mW for each of the 4 weight RAMs (``fakeram_256x128``), 80 mW in
all. A hardened tile counts at the power of its own sign-off run. The power under the bench's
workload at TT:

.. list-table::
   :header-rows: 1

   * - Power at TT
     - Release 1.4
     - Release 1.5
   * - Block (top's sign-off)
     - 234.4 mW
     - 235.0 mW
   * - Memories by their Liberty figures, at their clock pins and in leakage and other pins
     - 57.0 mW, of which 53.7 mW and 3.3 mW
     - 57.0 mW, of which 53.7 mW and 3.3 mW
   * - Memories with the limits' 80 mW
     - 137.0 mW
     - 137.0 mW
   * - Tile (its own sign-off), eight tiles
     - 7.99 mW, 63.9 mW
     - 7.99 mW, 63.9 mW
   * - Top's own cells
     - 33.6 mW
     - 34.1 mW
   * - Tile's current at 0.7 V, drawn at its M6 supply pins
     - 11.41 mA
     - 11.41 mA
   * - Chip of 32 blocks, and its current at 0.7 V
     - 7.50 W, 10.7 A
     - 7.52 W, 10.7 A

The release 1.5 split comes from scripts/power_breakdown.py on the release run's sign-off folders
(build/signoff/mamey_gae and gae_tile). Of the top's own 34.1 mW, 7.0 mW is its clock network,
13.3 mW its registers, 13.7 mW its other logic and 0.05 mW leakage.

The chip's drop budget must be worked out with release 1.5's current. Sign-off's drop analysis draws
each tile's current at the tile's M6 supply pins, where the top's M7 straps join them (run record
"Top: the tiles' current in sign-off's drop analysis"). The drop at each tile's node is read from
the voltage files of the release run's top sign-off (build/signoff/mamey_gae/ir) with
``scripts/drop_compare.py --currents``, as that record describes. The leg's worst points in release
1.5 are two accumulator regfiles, one at (191.51, 156.48) um on VDD and one at (9.15, 115.44) um on
VSS, where release 1.4's were clock buffers at (158.33, 155.25) um and (42.28, 158.76) um. Each tile
draws 11.41 mA through the vias onto its pins on either net, as the record describes.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Release 1.4
     - Release 1.5
     - Source
   * - Tile, VDD
     - 0.5%
     - 0.381% (2.67 mV)
     - 0.381% (2.67 mV)
     - tile's sign-off
   * - Tile, VSS
     - 0.5%
     - 0.364% (2.55 mV)
     - 0.364% (2.55 mV)
     - tile's sign-off
   * - Top, VDD
     - 2.5%
     - 1.658% (11.61 mV at ``clkbuf_7_18__f_core_clk``)
     - 1.481% (10.37 mV at ``u_agg_unit.u_acc_s1_b3_h1.u_macro``)
     - top's sign-off
   * - Top, VSS
     - 2.5%
     - 1.535% (10.74 mV at ``clkbuf_8_3__f_core_clk``)
     - 1.154% (8.08 mV at ``u_agg_unit.u_acc_s0_b0_h0.u_macro``)
     - top's sign-off
   * - Top at the tiles, VDD
     - 2.5%
     - 0.641% (4.48 mV at ``u_tile_0``)
     - 0.641% (4.49 mV at ``u_tile_0``)
     - scripts/drop_compare.py on the top's voltage files
   * - Top at the tiles, VSS
     - 2.5%
     - 0.705% (4.93 mV at ``u_tile_1``)
     - 0.705% (4.94 mV at ``u_tile_1``)
     - scripts/drop_compare.py on the top's voltage files
   * - Worst tile with its own drop, VDD
     - 3%
     - 1.02%
     - 1.02%
     - the tile's and the top's rows at the tiles, added
   * - Worst tile with its own drop, VSS
     - 3%
     - 1.07%
     - 1.07%
     - the tile's and the top's rows at the tiles, added

The analysis draws a tile's current at the middle of each pin strap, which we take to overstate the
top's part at the tiles.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - ``gae_tile``
     - M2 to M6, chain pins on M4, clock band on M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - ``mamey_gae``
     - M2 to M7
     - M1 and M2 rails, M5 and M6 straps in the leg, M7 to M9 over the leg and the row

The signal layers are those with wire in the routing check of each level's sign-off, which found no
signal net above M6 in the tile and none above M7 in the top. The chip may route over the block
only inside the notch. Over the leg and the row every layer up to M9 is the block's.

Scan
----

The block has full scan in one chain of 35,644 flip-flops (eight tiles of 2,855 and 12,804 in the
top), from ``scan_in`` through tiles 0 to 7, around the end strip, back along the tiles' return
feedthroughs and through the top's flip-flops to ``scan_out``. The counts come from the shift
simulations of the tile and of the block in the release run's tile-scan-check and top-scan-check
steps. The handed-off netlists hold 2,864 and 12,857 scan flip-flops
(reports/netlist_check.gae_tile.rpt and reports/netlist_check.mamey_gae.rpt), because the idle
spare flip-flops are scan cells too (Spare cells, below). Shift runs with
``scan_en`` high at 200 MHz (5 ns) on both clocks, which must then be driven at the same period.
ASAP7 scan flip-flops have only an inverted output, so the chain inverts at some stages, and a
tester must take its polarity from a shift simulation of the netlist (``make top-scan-check``).
Shift mode holds every clock gate open. The scan ports keep 166 ps outside in the functional mode, a
fifth of release 1.3's 833 ps, and 1 ns in shift mode.

``scan_en`` reaches the scan enable of every flip-flop and the test enable of every clock gate
through the top's buffers and the seven tile feedthroughs in series. Each mode's constraints hold it
constant, so the views carry no arc for it, and its settling is timed on its own by ``make
scan-enable-timing`` on the flat design with its extracted parasitics (reports/scan_enable in the
hand-off). The figures count from a change of ``scan_en`` at a ``core_clk`` edge at the pins.

.. list-table::
   :header-rows: 1

   * - Release 1.5
     - SS
     - FF
   * - Scan enables reached (flip-flops and clock gates)
     - 35,644 and 363
     - 35,644 and 363
   * - Latest arrival at a scan enable (tile 7)
     - 5,156 ps
     - 2,433 ps
   * - Wait from the change to the next edge that may capture
     - 4,823 ps
     - 2,249 ps
   * - Hold of the old value after the edge before the change
     - 518 ps
     - 287 ps

A tester must therefore change ``scan_en`` at least 0.6 ns after a clock edge at the pins and at
least 5 ns before the next edge of either clock. At the 5 ns shift clock this takes one idle cycle
around each change, so that the edges before and after it lie at least 5.6 ns apart. The step holds
every layout to these two figures (600 ps and 5,000 ps) and fails on a layout that needs more.

Spare cells
-----------

From release 1.1 both levels carry groups of spare cells, so that a fix found after the base masks
costs only metal and via masks. Each tile holds 9 groups and the top's leg 53, each group a spare
flip-flop, 12 gates and a low and a high tie (Mamey-GAE specification, "Spare cells"). The hand-off
carries each level's list, mamey_gae/mamey_gae.spares.tsv and gae_tile/gae_tile.spares.tsv, with
every spare's group, instance, cell, place and orientation and whether an edit has taken it.
Releases 1.3 to 1.5 are built from RTL and no edit takes a spare. Release 1.5's lists count 117
spare cells and 18 ties in the tile and 689 spare cells and 106 ties in the top, none of them taken
(reports/spares.gae_tile.log and reports/spares.mamey_gae.log). The same lists are committed in
spares/ of the repository. When an edit takes a spare, the list
gives it the pins that the edit connected.

The 125 idle spare flip-flops (53 in the top and 9 in each tile) are off the scan chain, with
every input but the clock tied and the output open. A fix that takes one into use links it into
the chain by the same edit, and the chain then grows by one.

A fix after the base masks is made with the metal-only ECO stage on the top's final database
(``make top-eco``, Mamey-GAE specification, "Metal-only ECO"), or on the tile's
(``make tile-metal-eco``, whose wires stay on M5 and below). Its wires stay below M7, and the
supply layers M7 to M9 are left as they are, together with every cell's place, the pins and the
outline. The block's abstract and its supply therefore hold after such a fix, while the GDS,
netlist, SPEF and timing views change with it and must be handed off again.

Hand-off views
--------------

``make handoff`` writes these files into build/handoff. It first checks that every product it reads
was made by the release run at this commit and is unchanged since (reports/run_check.rpt), and it
fails if a level's sign-off judged another DEF than the one handed off. MANIFEST.tsv lists every
file with the columns path, bytes, sha256, step, run and commit. The step names the make
target or script that made the file, and the run is the ``make signoff`` run, or ``make handoff``
on that run for the files that the hand-off writes itself.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``mamey_gae/mamey_gae.gds``
     - the block's layout, with the tile's GDS in all eight instances (reports/gds_check.rpt). The
       20 memories are empty cells, because the kit has no layout for them, and the chip must put
       the real macros' layouts in their place.
   * - ``mamey_gae/mamey_gae.v``
     - the routed netlist with scan, instantiating ``gae_tile`` eight times
   * - ``mamey_gae/mamey_gae.{SS,FF,TT}.spef``
     - sign-off's extraction of the routed top, for chip timing with the tiles as views
   * - ``mamey_gae/mamey_gae.{func,shift}.sdc``
     - the block's constraints of each mode, written out by the timer so that they read without
       the project's helper procedures, with the grade's periods in the functional mode
   * - ``mamey_gae/mamey_gae.lef``, ``mamey_gae/mamey_gae_overlap.lef``
     - the block's abstract and its OVERLAP twin (The block's own views, below)
   * - ``mamey_gae/mamey_gae_{ss,ff}_{func,shift}.lib``, ``mamey_gae/mamey_gae_tt_func.lib``
     - the block's five timing views (The block's own views, below)
   * - ``gae_tile/gae_tile.lef``
     - the tile's abstract, for reading the top's netlist and layout, written as in release 1.3
       (Changes in release 1.4, above)
   * - ``gae_tile/gae_tile_{ss,ff}.lib``
     - the tile's timing views at the slow and fast corners, with both modes' arcs, their check
       tables widened by 3 ps against flat timing (stated in each view's ``comment``)
   * - ``gae_tile/gae_tile_tt.lib``
     - the tile's typical view, the one that the top's power and drop analysis read
   * - ``gae_tile/gae_tile.gds``, ``gae_tile.v``, ``gae_tile.{SS,FF,TT}.spef``, ``gae_tile.{func,shift}.sdc``
     - the tile's layout, netlist, extraction and constraints, for flat timing of the block
   * - ``gae_tile/gae_tile.spares.tsv``, ``mamey_gae/mamey_gae.spares.tsv``
     - each level's spare cells by group, with cell, place and whether an edit has taken each,
       written by scripts/spare_list.py from the final DEF (Spare cells, above)
   * - ``reports/``
     - the run check, the Liberty checks of both levels' views, the abstract check, the GDS and
       netlist checks, flat timing in both modes, the settling of ``scan_en`` at SS and FF, the
       pin check, port timing at SS and FF, the outline reports, the comparison of the block's
       views with its own timing, the logs of both spare lists, and the summary and report of each
       level's sign-off

The SPEF of each level is the one that sign-off extracted and timed. ASAP7 has one set of
extraction rules, so the SS, FF and TT files of a level hold the same extraction, as their equal
digests in the manifest show. ``make signoff`` writes no tracked file, and the figures are renewed
by a separate step, ``make signoff-record``, so the manifest of a release reads clean.

The block's own views
---------------------

``make signoff`` writes an abstract and timing views of ``mamey_gae`` itself from the final top
database, after the top's sign-off, whose extraction they read. ``make handoff`` copies them with
their checks. Their checks and comparison are described in the run record "Hand-off: the top's own
abstract and timing views".

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``mamey_gae.lef``
     - the abstract, CLASS BLOCK with the die as its size. It obstructs the leg and the row on M1
       to M9 and leaves the notch free. Each signal pin has a free lane to its edge, and VDD and
       VSS are the M9 straps (119 and 85 shapes).
   * - ``mamey_gae_overlap.lef``
     - the same with the L as two OVERLAP shapes, for a technology LEF that defines an OVERLAP
       layer. ASAP7's has it commented out, and OpenROAD then drops every obstruction of the
       macro, so the plain abstract carries none.
   * - ``mamey_gae_{ss,ff}_{func,shift}.lib``
     - timing views at the slow and fast corners in each mode
   * - ``mamey_gae_tt_func.lib``
     - the typical view, for power

A placer that reads only the bounding box keeps the notch for the block, while the router may use
it on every layer. The chip must place anything of its own in the notch by hand, with the overlap
check off, or read the OVERLAP twin.

The views' delay arcs (clock-to-output, and each reset to the outputs that it forces low) carry no
derate. The chip must derate them as it derates its own cells, as the block's constraints do with
1.05 late and 0.95 early. The check tables already hold the block's own derates, and no view holds
the block's clock uncertainty. Against the block's own timing on sign-off's extraction the views
are widened by 3 ps on setup, 10 ps on hold at SS (6 ps at FF) and 3 ps on clock-to-output.
``scan_en`` has no arc, since each mode holds it constant, and its settling time is given under
Scan. Compared port by port (reports/view_timing.mamey_gae.rpt), none of the 6,294 comparisons
read the views optimistic, and the views read at most 14.3 ps pessimistic (setup of
``s_axil_wdata[17]`` at SS).

The views hold in any orientation, since the layout, its parasitics and the clock's arrival at
every register do not change with it. Where a mirrored copy puts the pins is given under "Outline
and orientation".

Estimates
---------

The memories have only a typical timing and power view. Every path that touches them is timed with
that view and a 10% derate either way, their read data at 218 ps after the clock and their 50 ps of
setup and hold are estimates, and so is every figure of power and drop, which rests on their
Liberty power plus ``power.macro_mw``. The memories' GDS is empty, so DRC and LVS of the block did
not see them.

Open items
----------

* The block was built and checked in orientation N only. A mirrored copy needs its own pin
  placement, and its bump offsets were derived but not run.
* The router's own checker reports 15 M4 spacing markers at tile 0's west pins in the top
  (build/mamey_gae/route.drc.rpt, Changes in release 1.4, above), which the routing check of
  sign-off does not find. They were not traced.
* The wait that ``scan_en`` needs at SS, 4,823 ps, lies only 177 ps under the 5 ns stated for the
  tester (Scan, above). The flow never times the chain of the top's buffers and the tiles'
  feedthroughs that carries it while it builds the layout, so only ``make scan-enable-timing``
  holds that margin, after the layout is made.
* Sign-off reads the ports against one register's derated clock arrival rather than the mean
  (Interfaces and their budgets, above). Its check passed, and so did port timing from the mean.
  The table gives the count from the mean.
* The top's drop at the tiles is read with each tile's current drawn at the middle of its pin
  straps. A run with the current spread along the pins was not made.
* A fix inside the tile takes the tile's spares with the tile's metal-only stage (``make
  tile-metal-eco``), which keeps M6 and V5. It has been run once, as a proof on release 1.1's tile
  (run record "Tile metal-only ECO 1"), but the top has not yet been merged or signed off with an
  ECO'd tile. Such a fix changes all eight instances, so the top's GDS must be merged again.
