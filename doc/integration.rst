Mamey-GAE integration notes
===========================

Mamey-GAE is delivered as one hard block, ``mamey_gae``, with the eight tiles (``gae_tile``)
already placed inside it. The chip places the block 32 times. These notes give what the chip team
needs to place, supply, clock, reset, route and test it, and what each hand-off file is for. The
ports and registers themselves are defined in the interface specification (Mamey-GAE interface).

Where the figures come from
---------------------------

The figures below were read from a snapshot of the layouts, marked (snapshot) where they follow
the outline or the layout: the tile of tile-signoff-5 (commit ba7976c) and the top of top-grid-1
(commit f6af73a), with ``make handoff`` of commit bb0d5b9 run on them. The outlines are being
shrunk, the tile to a die of at most 3,905 um2 and the top to at most 118,600 um2, so every
outline, pin position and latency here will be refreshed from the final databases. The reports
named under "Hand-off views" give them again.

Outline and orientation
-----------------------

The block is an L inside a rectangular die. The top's logic and memories fill the west leg, the
eight tiles stand in a row along the south edge east of the leg, and the rest of the rectangle is
a notch left to the chip's router.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (snapshot)
     - Source
   * - ``mamey_gae`` die
     - 713.232 x 172.800 um (123,246 um2)
     - outline report of the top's DEF
   * - Notch
     - x 200.448 to 713.232 um, y 68.040 to 172.800 um (512.784 x 104.760 um)
     - placement blockage of the top's DEF
   * - Area of the L
     - 69,527 um2
     - die less notch
   * - ``gae_tile``
     - 63.234 x 65.880 um, CLASS BLOCK
     - the tile's abstract
   * - Tile row
     - ``u_tile_0`` at (200.448, 2.160) um, then one tile width further east for each tile to
       ``u_tile_7`` at (643.086, 2.160) um, all in orientation N
     - outline report of the top's DEF

The block was built and checked in orientation N only, and no run has judged it in any other. A
chip that places it mirrored or rotated must repeat its timing, drop and DRC checks in that
orientation, and must keep the bump offsets given under "Supply".

The notch
---------

The notch holds no cell, wire or supply strap of the block. Its outline is a placement blockage and
a routing obstruction on every layer from M1 to M9 and Pad, so the chip's router may use the whole
notch on all layers. The block's M8 and M9 straps stop at its edge.

Signals cross into the notch only along its west side, which is the leg's east edge. The 728 pins
there are ``core_clk`` and ``core_rst_n`` at the inner corner and then the AXI4 channels B, AW, W,
AR and R going north, alternating between M4 and M6. No pin lies on the notch's floor, the top
edge of the tile row.

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - Edge (snapshot)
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
       south end
   * - South edge, by tile 0
     - 2
     - M5
     - ``scan_en``, ``scan_in``
   * - North edge, east edge, notch floor
     - none
     -
     -

The supply pins are 72 VDD and 71 VSS shapes on M9. The pin list is printed by
scripts/outline_report.py from the top's DEF.

Clocks
------

``core_clk`` runs at 1.2 GHz (833 ps) and enters on M4 at the inner corner of the L, where the root
of the block's tree is. The block's tree balances the leg's registers and the row, so the chip sees
one insertion delay at the pin:

.. list-table::
   :header-rows: 1

   * - Arrival of the rising edge (snapshot, top's finish report)
     - SS
     - FF
   * - Leg's ``core_clk`` registers, earliest, mean, latest
     - 599.4, 614.0, 648.2 ps
     - 314.5, 323.2, 346.4 ps
   * - Tiles' ``core_clk`` pins
     - 410.3 to 411.3 ps
     - 226.4 to 227.2 ps
   * - Leg's ``cfg_clk`` registers, earliest, mean, latest
     - 618.1, 619.7, 621.0 ps
     - 320.6, 326.3, 328.5 ps

The tiles' own trees add about 190 ps at SS and 105 ps at FF inside each tile (tile registers at a
mean of 601 ps and 332 ps), so the tiles' registers arrive together with the leg's. The project's
skew check on the flat layouts of top-grid-1 gave 53.8 ps at SS and 31.9 ps at FF over all
34,708 registers, against 100 ps.

``cfg_clk`` runs at 600 MHz (1,666 ps). It must be divided from the source of ``core_clk`` outside
the block, and its rising edges must coincide with every second rising edge of ``core_clk`` at the
block's two clock pins. The block times the two clocks as one synchronous system, with every
crossing a single-cycle path of 833 ps, so the chip's trees to the two pins must be balanced as
they would be for one clock. Because the block balances ``cfg_clk`` to the leg's ``core_clk``
insertion (above), the chip must not compensate for the block's latency on one clock only.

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
the mean clock arrival at the block's registers. Inside the block every AXI4 input goes straight
into a flip-flop and every AXI4 output comes from one, except the valid and ready outputs, which
the reset also forces low.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside the block
     - Inside the block
     - Used inside, worst path at SS (snapshot)
   * - AXI4 inputs (272)
     - 290 ps
     - 833 - 290 - 25 = 518 ps
     - 470.8 ps (``m_axi_rdata[43]``), 47.2 ps left
   * - AXI4 outputs (454)
     - 290 ps, 5 fF load
     - 518 ps
     - 402.6 ps (``m_axi_rready``), 115.4 ps left
   * - AXI4-Lite inputs (57)
     - 750 ps
     - 1,666 - 750 - 25 = 891 ps
     - 444.7 ps (``s_axil_wvalid``), 446.3 ps left
   * - AXI4-Lite outputs and ``irq`` (42)
     - 750 ps
     - 891 ps
     - 385.5 ps (``s_axil_rdata[27]``), 505.5 ps left

Hold at the ports needs nothing from outside: the constraints take a minimum outside delay of 0,
and the worst port hold slack at FF was 18.4 ps (AXI4-Lite inputs) and 26.8 ps (AXI4 inputs). The
figures above come from scripts/port_timing.tcl, one corner a session with the tiles as their
views. Sign-off's own slack check on the same layout reads the worst AXI4 output at SS as 163.7 ps
(``m_axi_rready``, top-grid-1), where our timer reads 115.4 ps. The difference was not traced, so
the smaller figure is the one given.

Each port is driven in the constraints by a BUFx4 cell and loaded with 10 fF (5 fF on AXI4
outputs). A chip that drives the AXI4 ports over a longer wire than these stand for must check the
ports in its own timing.

Supply
------

The supply comes from the die's micro-bump array, one VDD and one VSS bump in every 40 x 40 um
cell, with 16 um pads on M9. The block owns M8 and M9 over the whole L: on M8, straps 2.0 um wide at
6.4 um pitch, and on M9, four straps 2.0 um wide under each bump column (VDD centred at 10 + 40k um
and VSS at 30 + 40k um from the block's west edge). The chip must not route on M8 or M9 over the
L, and must put its bump columns where the block expects them, which means the block's origin must
lie on the bump grid with the same offset in every one of the 32 placements.

The drop was analysed static, with ideal supplies at the feed points, which are the points of the
M9 straps under the pads that lie over the L (1,472 for VDD and 1,168 for VSS in top-grid-1). A
drop of at most 3% per rail is shared as 0.5% inside the tile and 2.5% in the top, and the two
add. Nothing of the 3% is left for the bumps, the package or the chip's own grid, which the chip
must budget separately.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Measured
     - Run
   * - Tile
     - 0.5%
     - 0.38%
     - tile-signoff-5
   * - Top, VDD
     - 2.5%
     - 2.87% (20.1 mV), fails
     - top-grid-1
   * - Top, VSS
     - 2.5%
     - 2.29% (16.0 mV)
     - top-grid-1

Sign-off counts each macro's power as its own Liberty figure plus the figure that the limits give
under ``power.macro_mw``: an accumulator regfile (``fakeregfile_64x64``) as 6.6 + 3 mW and a
weight RAM (``fakeram_256x128``) as 3.4 + 8 mW. The 16 regfiles and 4 RAMs thus count 199.4 mW of
the top's 230.5 mW at TT in the bench's workload (top-signoff-4). The tile's typical view, which
the top's power and drop analysis read, has no power groups, so those 230.5 mW hold nothing of the
tiles. Each tile measured 7.42 mW on its own (tile-signoff-5), so the block draws about 59 mW more
than the top's figure, and the top's drop analysis has not seen that current.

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
     - up to M9, M7 straps over the leg and the row

The chip may route over the block only inside the notch. Over the leg and the row every layer up to
M9 is the block's.

Scan
----

The block has full scan in one chain of 35,126 flip-flops (eight tiles of 2,855 and 12,286 in the
top), from ``scan_in`` through tiles 0 to 7, around the end strip, back along the tiles' return
feedthroughs and through the top's flip-flops to ``scan_out``. Shift runs with ``scan_en`` high at
200 MHz (5 ns) on both clocks, which must then be driven at the same period. ASAP7 scan flip-flops
have only an inverted output, so the chain inverts at some stages, and a tester must take its
polarity from a shift simulation of the netlist (``make top-scan-check``). Shift mode holds every
clock gate open. The scan ports keep a fifth of the period outside in the functional mode and 1 ns
in shift mode.

Hand-off views
--------------

``make handoff`` writes these files into build/handoff, with MANIFEST.tsv giving each file's size,
sha256, the step that made it and the commit.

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
     - the tile's timing views at the slow and fast corners, with both modes' arcs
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

There is no abstract LEF and no timing view of ``mamey_gae`` itself in the hand-off. A chip that
places the block from an abstract must have one written from the final top database.

Estimates
---------

The memories have only a typical timing and power view. Every path that touches them is timed with
that view and a 10% derate either way, their read data at 218 ps after the clock and their 50 ps of
setup and hold are estimates, and so is every figure of power and drop, which rests on their
Liberty power plus ``power.macro_mw``. The memories' GDS is empty, so DRC and LVS of the block did
not see them.

Open items
----------

* The top is not signed off. Its drop on VDD is 2.87% against 2.5% (top-grid-1), and 119 scan enable
  pins break the slew limit at SS. No whole sign-off run has judged the present top grid.
* The outlines are being shrunk (tile die at most 3,905 um2, top at most 118,600 um2), so the
  outline, notch, pin and latency figures above will change.
* In the snapshot the top's sign-off folder (build/signoff/mamey_gae) holds top-signoff-4, which
  judged an earlier top layout, so ``make handoff`` fails on the snapshot. It passes when pointed
  at the partial run of top-grid-1 (``HANDOFF_SIGNOFF_TOP``), whose verdict is PARTIAL.
* The tile's timing views read up to 2.1 ps less hold need and 1.2 ps less clock-to-output at FF
  than flat timing (run record handoff-views). A margin on the views is proposed there and not yet
  made.
* The tiles' power is missing from the top's power and drop analysis (Supply, above).
* The block has no abstract or timing view of its own, and it was checked in orientation N only.
