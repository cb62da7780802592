Mamey-GAE integration notes
===========================

Mamey-GAE is delivered as one hard block, ``mamey_gae``, with the eight tiles (``gae_tile``)
already placed inside it. The chip places the block 32 times. These notes give what the chip team
needs to place, supply, clock, reset, route and test it, and what each hand-off file is for. The
ports and registers themselves are defined in the interface specification (Mamey-GAE interface).

Where the figures come from
---------------------------

Every figure below was read from the final databases of both levels, built by the flow of commit
c4036b5 at 8 threads, or comes from a sign-off run on them. The reading scripts were run on those
databases as they stand: scripts/outline_report.py for the outline, notch and pins,
scripts/port_timing.tcl for the ports, scripts/skew_check.tcl for the clock arrival at every
register, and scripts/netlist_scan_check.py for the scan flip-flops. The clock insertion figures
are those of the top's finish report. The sign-off runs quoted are these:

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Checks
     - Verdict
   * - tile sign-off on the c4036b5 database
     - ``gae_tile``
     - all
     - SIGNOFF PASS (figures as in tile-signoff-6)
   * - so_top_e1c
     - ``mamey_gae``
     - routing, slack, electrical
     - PARTIAL, all three pass
   * - so_top_e1d
     - ``mamey_gae``
     - power, ir
     - PARTIAL, both pass

Both partial runs judged the top's final DEF of c4036b5. No whole sign-off run of the top on these
databases had finished when the figures were taken.

Outline and orientation
-----------------------

The block is an L inside a rectangular die. The top's logic and memories fill the west leg, the
eight tiles stand in a row along the south edge east of the leg, and the rest of the rectangle is
a notch left to the chip's router. The tiles abut, so the row is eight tile widths long, and a
6.48 um end strip east of tile 7 closes it.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Source
   * - ``mamey_gae`` die
     - 678.240 x 172.800 um (117,200 um2)
     - outline report of the top's DEF
   * - Notch
     - x 201.312 to 678.240 um, y 68.040 to 172.800 um (476.928 x 104.760 um)
     - placement blockage of the top's DEF
   * - Area of the L
     - 67,237 um2
     - die less notch
   * - ``gae_tile``
     - 58.752 x 65.880 um (3,871 um2), CLASS BLOCK
     - outline report of the tile's DEF, and the tile's abstract
   * - Tile row
     - ``u_tile_0`` at (201.312, 2.160) um, then 58.752 um further east for each tile to
       ``u_tile_7`` at (612.576, 2.160) um, all in orientation N
     - outline report of the top's DEF

The block was built and checked in orientation N only, and no run has judged it in any other. A
chip that places it mirrored or rotated must repeat its timing, drop and DRC checks in that
orientation, and must keep the bump offsets given under "Supply".

The notch
---------

The notch holds no cell, wire or supply strap of the block. Its outline is a placement blockage and
a routing obstruction on every layer from M1 to M9 and Pad, so the chip's router may use the whole
notch on all layers. The block's M8 and M9 straps stop short of its edge (Supply, below).

Signals cross into the notch only along its west side, which is the leg's east edge. The 728 pins
there stand from y 69.120 to 171.744 um, with their east ends 0.096 um inside the notch's edge.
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
       south end (y 12.144 um)
   * - South edge, west of tile 0
     - 2
     - M5
     - ``scan_en`` (x 191.388 um), ``scan_in`` (x 200.220 um)
   * - North edge, east edge, notch floor
     - none
     -
     -

The supply pins are 68 VDD and 51 VSS shapes on M9 and 36 VDD and 37 VSS shapes on M8, where the
M8 straps meet the die's west edge and, along the tile row, its east edge. The pin list is printed
by scripts/outline_report.py from the top's DEF (commit c4036b5).

Clocks
------

``core_clk`` runs at 1.2 GHz (833 ps) and enters on M4 at the inner corner of the L, where the root
of the block's tree is. The block's tree balances the leg's registers and the row, so the chip sees
one insertion delay at the pin. The figures are those of the top's finish report on the c4036b5
database:

.. list-table::
   :header-rows: 1

   * - Arrival of the rising edge
     - SS
     - FF
   * - Leg's ``core_clk`` registers, earliest, mean, latest
     - 557.8, 573.5, 604.7 ps
     - 296.4, 308.5, 332.0 ps
   * - Tiles' ``core_clk`` pins
     - 373.5 to 375.4 ps
     - 210.5 to 211.9 ps
   * - Memories' clock pins
     - 481.3 to 620.5 ps
     - 260.5 to 340.0 ps
   * - Leg's ``cfg_clk`` registers, earliest, mean, latest
     - 591.0, 593.0, 595.1 ps
     - 305.3, 311.8, 313.8 ps

The tiles' own trees add about 205 ps at SS and 113 ps at FF inside each tile. The project's skew
check on the flat databases puts the tiles' registers at a mean of 578.4 to 580.4 ps at SS and
323.9 to 325.3 ps at FF, so they arrive together with the leg's. Over all 34,708 registers it reads
46.9 ps of skew at SS and 35.6 ps at FF, against 100 ps. With the early and late derates applied
the same check prints 123.7 ps at SS and 75.2 ps at FF, and the target is held against the plain
figure.

``cfg_clk`` runs at 600 MHz (1,666 ps). It must be divided from the source of ``core_clk`` outside
the block, and its rising edges must coincide with every second rising edge of ``core_clk`` at the
block's two clock pins. The block times the two clocks as one synchronous system, with every
crossing a single-cycle path of 833 ps, so the chip's trees to the two pins must be balanced as
they would be for one clock. Because the block balances ``cfg_clk`` to the leg's ``core_clk``
insertion (above, 19.5 ps later on the mean at SS and 3.3 ps at FF), the chip must not compensate
for the block's latency on one clock only.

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
AXI4-Lite outputs and ``irq`` are. ``scan_en`` must be low for functional operation.

Interfaces and their budgets
----------------------------

The block's constraints give the outside world a fixed share of each port's cycle, counted from
the mean clock arrival at the block's registers. On c4036b5 that mean is 536.9 ps for ``core_clk``
and 556.3 ps for ``cfg_clk`` at SS (290.1 and 293.9 ps at FF). Inside the block every AXI4 input
goes straight into a flip-flop and every AXI4 output comes from one, except the valid and ready
outputs, which the reset also forces low. The last column is read by scripts/port_timing.tcl on
the top's netlist of c4036b5, with the extraction of the top's sign-off run in make signoff and the
tiles as their views, one corner a session. The script times every port from the mean itself
(runs/port-timing-1.rst).

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Inside the block
     - Used inside, worst path at SS
   * - AXI4 inputs (272)
     - 290 ps
     - 833 - 290 - 25 = 518 ps
     - 463.2 ps (``m_axi_rvalid``), 54.8 ps left
   * - AXI4 outputs (454)
     - 290 ps, 5 fF load
     - 518 ps
     - 382.1 ps (``m_axi_wstrb[17]``), 135.9 ps left
   * - AXI4-Lite inputs (57)
     - 750 ps
     - 1,666 - 750 - 25 = 891 ps
     - 404.4 ps (``s_axil_wvalid``), 486.6 ps left
   * - AXI4-Lite outputs and ``irq`` (42)
     - 750 ps
     - 891 ps
     - 439.9 ps (``s_axil_rdata[1]``), 451.1 ps left

Hold at the ports needs nothing from outside. The constraints take a minimum outside delay of 0,
and the worst port hold slack at FF is 30.0 ps (AXI4 outputs), 34.9 ps (AXI4-Lite inputs),
40.8 ps (AXI4-Lite outputs) and 57.5 ps (AXI4 inputs).

Sign-off's slack check counts the same budgets from the clock arrival of one register near the
mean, which its timer takes late at setup and early at hold. At SS it therefore reads the worst
AXI4 input 37.6 ps worse (17.2 ps on ``m_axi_rvalid``) and the worst AXI4 output 37.7 ps better
(173.6 ps on ``m_axi_wstrb[17]``) than the count from the mean. The figures in the table are the
ones to build on.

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

The grid above M6, as read from the top's DEF of c4036b5:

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

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Run
   * - Tile, VDD
     - 0.5%
     - 0.27% (1.9 mV)
     - tile sign-off on the c4036b5 database
   * - Tile, VSS
     - 0.5%
     - 0.29% (2.0 mV)
     - tile sign-off on the c4036b5 database
   * - Top, VDD
     - 2.5%
     - 2.33% (16.3 mV), tiles counted at nothing
     - so_top_e1d
   * - Top, VSS
     - 2.5%
     - 1.73% (12.1 mV), tiles counted at nothing
     - so_top_e1d
   * - Top at the tiles, VDD
     - 2.5%
     - 0.60% (4.2 mV at ``u_tile_0``), tiles at 7.52 mW
     - so_ir_a
   * - Top at the tiles, VSS
     - 2.5%
     - 0.66% (4.6 mV at ``u_tile_1``), tiles at 7.52 mW
     - so_ir_a

Sign-off counts each macro's power as its own Liberty figure under the bench's workload plus the
figure that the limits give under ``power.macro_mw``. In so_top_e1d the 16 accumulator regfiles
(``fakeregfile_64x64``) read 6.6 + 3 mW each and the 4 weight RAMs (``fakeram_256x128``) 3.4 + 8 mW
each, 199.4 mW of the top's 230.2 mW at TT. The rest of the top is 30.8 mW.

A hardened tile counts at the power of its own sign-off run, 7.52 mW in the tile's run on the
c4036b5 database. The top's whole run of make signoff (runs/signoff-1.rst) counts the eight tiles
so and reads 290.4 mW, and its drop is 2.33% on VDD and 1.73% on VSS. The partial run so_top_e1d
found no tile run and counted the tiles at nothing (230.2 mW), with the same worst drop to four
places. Sign-off's drop analysis does draw each tile's current, at the tile's M6 supply pins
(run record top-ir-2). The tiles add at most 4.6 mV at their own nodes and nothing measurable at
the leg's worst points, which lie in the upper accumulator row, so both runs read the same. With
the tile's own drop added, the worst tile comes to 0.88% on VDD and 0.95% on VSS of the 3%. The
analysis draws a tile's current at the middle of each pin strap, which we take to overstate the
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

The layers are those with wire in the routing check of each level's sign-off run (the tile's run
and so_top_e1c), which found no signal net above M7. The chip may route over the block only
inside the notch. Over the leg and the row every layer up to M9 is the block's.

Scan
----

The block has full scan in one chain of 35,126 flip-flops (eight tiles of 2,855 and 12,286 in the
top, counted by the netlist check on the routed netlists of c4036b5), from ``scan_in`` through
tiles 0 to 7, around the end strip, back along the tiles' return feedthroughs and through the top's
flip-flops to ``scan_out``. Shift runs with ``scan_en`` high at 200 MHz (5 ns) on both clocks,
which must then be driven at the same period. ASAP7 scan flip-flops
have only an inverted output, so the chain inverts at some stages, and a tester must take its
polarity from a shift simulation of the netlist (``make top-scan-check``). Shift mode holds every
clock gate open. The scan ports keep a fifth of the period outside in the functional mode and 1 ns
in shift mode.

Hand-off views
--------------

``make handoff`` writes these files into build/handoff, with MANIFEST.tsv giving each file's size,
sha256, the step that made it and the commit. It has not yet been run on the databases of c4036b5,
because it needs the top's sign-off folder to hold a run that judged the final DEF.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``mamey_gae/mamey_gae.gds``
     - the block's layout, with the tile's GDS in all eight instances (checked by
       scripts/gds_check.py). The 20 memories are empty cells, because the kit has no layout for
       them, and the chip must put the real macros' layouts in their place.
   * - ``mamey_gae/mamey_gae.v``
     - the routed netlist with scan, instantiating ``gae_tile`` eight times
   * - ``mamey_gae/mamey_gae.{SS,FF,TT}.spef``
     - sign-off's extraction of the routed top, for chip timing with the tiles as views
   * - ``mamey_gae/mamey_gae.{func,shift}.sdc``
     - the block's constraints of each mode, written out by the timer so that they read without
       the project's helper procedures
   * - ``gae_tile/gae_tile.lef``
     - the tile's abstract, for reading the top's netlist and layout
   * - ``gae_tile/gae_tile_{ss,ff}.lib``
     - the tile's timing views at the slow and fast corners, with both modes' arcs, their check
       tables widened by 3 ps against flat timing (stated in each view's ``comment``)
   * - ``gae_tile/gae_tile_tt.lib``
     - the tile's typical view, the one that the top's power and drop analysis read
   * - ``gae_tile/gae_tile.gds``, ``gae_tile.v``, ``gae_tile.{SS,FF,TT}.spef``, ``gae_tile.{func,shift}.sdc``
     - the tile's layout, netlist, extraction and constraints, for flat timing of the block
   * - ``reports/``
     - the Liberty, GDS and netlist checks, flat timing in both modes, the pin check, port timing,
       the outline report, and the summary and report of the sign-off run of each level

The SPEF of each level is the one that sign-off extracted and timed. ASAP7 has one set of
extraction rules, so the SS, FF and TT files of a level hold the same extraction, as their equal
digests in the manifest show. ``make handoff`` fails if a level's sign-off run judged another DEF
than the one handed off, and it reads each SPEF against the handed-off netlist.

The block's own views
---------------------

``make top-views`` writes an abstract and timing views of ``mamey_gae`` itself from the final top
database into build/mamey_gae/views. They are not yet part of ``make handoff``. The run that made
and checked them is described in the run record "Hand-off: the top's own abstract and timing
views".

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``mamey_gae.lef``
     - the abstract, CLASS BLOCK with the die as its size. It obstructs the leg and the row on M1
       to M9 and leaves the notch free. Each signal pin has a free lane to its edge, and VDD and
       VSS are the M9 straps.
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
derate, so the chip must derate them as its own cells, as the block's constraints do with 1.05
late and 0.95 early. The check tables already hold the block's own derates, and no view holds the
block's clock uncertainty. Against the block's own timing on sign-off's extraction the views are
widened by 3 ps on setup, 10 ps on hold at SS (6 ps at FF) and 3 ps on clock-to-output, and no port
reads optimistic. ``m_axi_wstrb[3]`` and ``m_axi_wstrb[17]`` read about 260 ps later in the view
than in the layout at SS, so a chip timed on the view sees them miss their budget there. ``scan_en``
has no arc, since each mode holds it constant.

The views hold in any orientation, but a mirrored copy moves the pins and the notch with it. With
the chip's tracks at the block's offsets, an FS or S copy puts every M4 and M6 pin half a pitch off
its track, and FN puts the two M5 pins on the south edge off theirs.

Estimates
---------

The memories have only a typical timing and power view. Every path that touches them is timed with
that view and a 10% derate either way, their read data at 218 ps after the clock and their 50 ps of
setup and hold are estimates, and so is every figure of power and drop, which rests on their
Liberty power plus ``power.macro_mw``. The memories' GDS is empty, so DRC and LVS of the block did
not see them.

Open items
----------

* The top's whole run and its release run on the final databases pass (runs/signoff-1.rst);
  the figures above from partial runs agree with them where both exist.
* ``make handoff`` has not been run on the final databases, so MANIFEST.tsv and the hand-off's
  reports are still to be written from them.
* The tile's views now carry a 3 ps margin. The comparison of views against flat timing (run record
  handoff-views) was made on earlier layouts of both levels and has not been repeated on the final
  databases.
* Sign-off reads the ports against one register's derated clock arrival rather than the mean
  (Interfaces and their budgets, above). Its check passes either way, and the table gives the
  count from the mean.
* The block's own abstract and views are not yet in the hand-off, and the block was checked in
  orientation N only.
