Mamey-GAE releases
==================

Every release of Mamey-GAE is one commit from which ``make signoff`` builds both levels, the
tile ``gae_tile`` and the top ``mamey_gae``, RTL to GDS, and signs them off. A release is signed
off by its release run, one ``make signoff`` on a clean clone of the commit, and by the steps that
read that run's databases afterwards. Each release has a run record in runs/, and every figure
here names the run that made it.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What changed
     - Run record
   * - 1.0
     - c4036b5
     - both levels signed off from one make signoff
     - "Sign-off: one make signoff from a clean clone"
   * - 1.0.1
     - 0d29b5e
     - the top's own abstract and timing views; an output that drove another output's buffer
       has its own port buffer (layout of the top only); port timing counted from the mean
       clock arrival; the hand-off taken from one make signoff run, with a run ledger; the drop
       at the tiles' pins shown
     - "Release 1.0.1"
   * - 1.1
     - 940c61f
     - spare-cell groups in both levels (layouts of both levels); the metal-only ECO stage and
       its sign-off variant; spare lists in the hand-off
     - "Release 1.1"
   * - 1.2
     - 91536aa
     - the ``WRITE_ERROR`` interrupt bit (RTL, bench, registers); the top patched in metal on
       release 1.1's base layers from 26 spares, masks M1 to M6 and V1 to V5 only; the tile
       unchanged
     - "Release 1.2"
   * - 1.3
     - bb71e66
     - the memories' clocks gated by their port enables (RTL and the top's clock tree); every
       mask of the top anew from RTL, ``WRITE_ERROR`` included, with outline, pins and supply
       pins as in release 1.2; the tile unchanged
     - "Release 1.3"
   * - 1.4 (not signed off)
     - 0546a8f
     - the 1.3 GHz speed grade (769 ps) from one setting of the constraints; both levels laid out
       anew with outline and pins of release 1.3; the tile's input hops closed with an SLVT tree
       and input registers; the memories' clocks at their launching registers; the tile's
       repeater output budget in its own sign-off configuration still held 833 ps's figure,
       which cannot be met at 769 ps, and stood open
     - "Release 1.4: the 1.3 GHz speed grade"
   * - 1.5
     - 3465559
     - ``m_axi_rready`` from its flip-flop after a reset's release; the edge fetch's index queue of
       six words, for 64 cycles a node at 100 cycles of latency with index lists inside a word
       (RTL, bench); the settling of ``scan_en`` timed in sign-off and given to the tester; the
       tile's repeater output budget restated at 669 ps; the top laid out anew with outline and
       pins of release 1.4, the tile as in release 1.4
     - "Release 1.5: port repairs at the 1.3 GHz grade"

Each release builds from its own commit with ``make signoff``. Release 1.2's make signoff, at
91536aa, builds release 1.1 from 940c61f as part of its run. From release 1.3 on, make signoff
builds both levels from the commit's own sources alone.

Release 1.5: port repairs at the 1.3 GHz grade
----------------------------------------------

Release 1.5 keeps release 1.4's grade, outline, pins and registers and repairs two faults of its
ports. ``m_axi_rready`` reset to 1 in the read buffer and was gated only by the reset pin, so it
rose with ``core_rst_n`` and a beat handshaken at the first two edges after the release was
dropped; it now resets to 0 and is first high at the third edge, as ``m_axi_bready``. The edge
fetch's index queue grows from four to six words, because an index read returns behind up to 32
outstanding feature bursts, and at 100 cycles of latency with every list starting inside a word
release 1.4 took 64.40 cycles a node. The top-level bench checks both, every timed run is held to
64.05 cycles a node, and the run record "Top-level bench: AXI4 readys at the reset's release, and
the rate at 100 cycles of read latency" shows each check failing on release 1.4's RTL. Sign-off
now also times ``scan_en`` at every scan enable (``make scan-enable-timing``), and the integration
notes give the tester its wait and hold. The repeaters' output budget in the tile's sign-off
configuration is the grade's 669 ps. Its release run,
signoff-3465559a1c-20261226T053153Z, passed every step with SIGNOFF PASS at both levels, and the
release runs of sign-off, the hand-off and its fault runs passed on its databases (run record
"Release 1.5: port repairs at the 1.3 GHz grade"). Release 1.5 is the signed-off release.

Release 1.4: the 1.3 GHz speed grade
------------------------------------

Release 1.4 runs ``core_clk`` at 769 ps and ``cfg_clk`` at 1,538 ps with release 1.3's outline,
pins and function. Its release run, signoff-0546a8f4b3-20261225T183554Z, ended with both levels'
sign-off open: the tile's sign-off configuration fixed the clock repeaters' output delay at
0.733 ns, the 833 ps period's figure, which no layout meets at 769 ps, and the top's level check
was open with the tile. The entry belongs to the configuration, not to the locked limits, and
release 1.5 restates it for the grade.
Every other sign-off check passed, with 234.4 mW under the bench's workload against the 245 mW
goal and 11.54 nJ a node. The run's figures, its failed top-view-timing step and what was not
made from it are in the run record "Release 1.4: the 1.3 GHz speed grade", the gap and the
closure in "Gap at 769 ps" and "Closure at 769 ps". Release 1.3 stayed the signed-off release until
release 1.5.

Release 1.3: power recovery at 1.2 GHz
--------------------------------------

In release 1.3 the block draws 222.4 mW under the bench's workload at TT, 23% below release 1.2's
288.4 mW and under the 245 mW goal, which sign-off's goals check now holds
(signoff/mamey_gae.toml). Energy per node falls from 15.38 to 11.86 nJ at the same 64 cycles per
node. Function, clock, outline, pins and every target of the requirements stay as they were, and
release 1.2 still builds from its own commit.

Release run
~~~~~~~~~~~

The release run of commit bb71e66 is run signoff-bb71e66b64-20261225T092217Z, one ``make
signoff`` on a clean clone with the locked limits beside it and an empty HOME. It took 7,343 s and
passed every one of its 27 steps, SIGNOFF PASS at both levels among them. ``make handoff``,
``make view-timing``, ``make handoff-check-faults`` and ``signoff run --release`` at both levels
then ran on that run's databases and passed (run record "Release 1.3"). The hand-off holds 58
files, and the release runs passed 28 and 30 checks. ``make signoff-record`` on the same run
changed no figure of runs/signoff.csv, which already held this layout's figures.

Every figure below comes from that run unless its row names another.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Source
   * - ``core_clk`` setup at SS
     - 833 ps
     - tile +5.4 ps, top +28.0 ps
     - sign-off slack
   * - ``core_clk`` hold at FF
     - >= 0
     - tile +5.0 ps, top +11.4 ps
     - sign-off slack
   * - flat timing at every crossing
     - >= 0 at SS and FF, both modes
     - 18 crossings a mode, none negative; worst setup +149.5 ps (tile 7 to top, SS), worst
       hold +41.3 ps (port to tile 0, FF)
     - own flat timing check
   * - skew in ``core_clk`` across tiles and top
     - 100 ps
     - 65.3 ps at SS, 36.6 ps at FF
     - own skew check
   * - sustained rate
     - 64 cycles per node
     - 64
     - sign-off bench
   * - power under the bench's workload at TT
     - 245 mW (release 1.3's goal)
     - 222.4 mW, 11.86 nJ per node
     - sign-off power and goals
   * - static IR drop
     - tile 0.5%, top 2.5%
     - tile 0.31% VDD, 0.34% VSS; top 1.98% VDD, 1.10% VSS in the leg, 0.59% VDD and 0.64% VSS
       at the tiles' pins
     - sign-off ir; drop at the tiles by scripts/drop_compare.py on its voltage files
   * - outline
     - tile <= 3,905 um2, top <= 118,600 um2
     - 3,870.6 um2; 117,199.9 um2
     - sign-off goals
   * - outline and pins against release 1.2
     - equal
     - equal at both levels (643 tile pins, 834 top pins with the L)
     - ``make pin-compare``
   * - utilization
     - tile 58%, top 52%
     - tile 59.0% (58.6% without spares), leg 53.3% (53.1%)
     - own utilization check
   * - plain channels
     - 10 um
     - 0.236 um widest
     - own channel check
   * - hold-buffer share
     - tile < 8%, top < 10%
     - 5.71%, 8.09% (spares left out of the cell area; 5.67%, 8.02% with them)
     - own hold-buffer check
   * - SLVT share
     - <= 32%
     - tile 17.6%, top 5.9%
     - own SLVT check
   * - slew, capacitance, fanout
     - limits
     - pass at every corner in both modes
     - sign-off electrical
   * - bench, coverage, mutants
     - every run; 90%; the limits' bars
     - 12 of 12; 100%; tile 28 of 30, top 28 of 30 caught
     - sign-off
   * - bound checkers (tile edge, clock gates, result latency 2t + 2, weight lead at tiles 0
       and 7)
     - every run passes
     - 12 of 12
     - ``make bound-checks``
   * - scan shift, four-state after reset
     - pass
     - pass on the routed netlists (35,130 flops in one chain; 134 idle spare flip-flops off it)
     - own scan and four-state checks
   * - tile pin pairs
     - no mismatch
     - 0 mismatches
     - own pin check
   * - the top's views against its own timing
     - at most 1 ps optimistic at any port
     - none of 6,294 port checks optimistic by more than 1 ps (0.08 ps at most)
     - ``make top-view-timing``
   * - spare cells
     - about 1% to 2% of each level's cells
     - tile 150 (10 groups, 1.1%), top 810 (54 groups, 1.5%), none taken
     - own spare lists
   * - the tile's views against flat timing
     - at most the 3 ps margin
     - 2 of 20,216 comparisons over it, hold of ``scan_in`` into tile 0 at SS, 13.6 ps
       optimistic in each mode (pessimistic at FF); see "Open items at release 1.3"
     - ``make view-timing``

Macro power is counted as sign-off counts it. Each macro's Liberty figure under the bench's
workload is taken, plus the limits' ``power.macro_mw`` (3 mW per ``fakeregfile_64x64`` and 8 mW
per ``fakeram_256x128``, 80 mW in all), and each tile at its own run's 7.29 mW. The 20 memories
read 52.8 mW by their Liberty, 49.6 mW of it at their clock pins, so they count 132.8 mW of the
222.4 mW. The tiles count 58.3 mW and the top's own cells 31.2 mW (run record "Power breakdown
of release 1.3"). Timing and power figures that touch the memories rest on typical-only models
and are estimates.

The drop analysis draws each tile's current (10.4 mA) from the top's grid at the tile's M6
supply pins. At the tiles' pins the top's grid drops 0.59% on VDD (tile 0) and 0.64% on VSS
(tile 1). With the tile's own drop that is 0.90% and 0.98%, within 3% per rail (method in run
record "Top: the tiles' current in sign-off's drop analysis").

The lock check compares the project's copies of the locked limits with the locked originals
where those stand beside the checkout, as they did for the release run, and passed. In a clone
without them it reads "not applicable".

Gated memory clocks
~~~~~~~~~~~~~~~~~~~

The breakdown of release 1.2's power came first (run record "Power breakdown of release 1.2").
116.3 mW of it was the memories' clock pins, which the Liberty charges on every edge whether or
not the port is enabled, while the register files' ports are enabled in 30% to 62% of the cycles
and the weight macros in 22%. Every memory clock now runs behind a clock gate of its own, enabled
by the flip-flop that already drives the port's enable (36 gates, open in reset and in shift).
The memory clock pins fell to 49.6 mW, and they now toggle in their enabled cycles alone. In the
layout each gate takes the place of the leaf buffer copy that clocked its memory, swapped for the
kit's strongest gate, and each tree buffer that feeds gates is resized back to its arrival before
them. The trials, the review's two cases and the skew failure that led to the resizing are in
run record "Power recovery: gated memory clocks".

The first release run, at commit 3bcc4de, passed both sign-off runs but failed the comparison of
the top's pins with release 1.2's abstract, because the pin placer had moved 95 west-edge pins by
up to 3.3 um (run record "Release 1.3, first release run: gated memory clocks"). The floorplan
now places every signal pin from release 1.2's committed list, and the release run's comparison
finds both levels equal to release 1.2.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2 (run signoff-91536aa8ff-20261224T231554Z) against release 1.3 (run
signoff-bb71e66b64-20261225T092217Z), by the rows of the breakdown (run record "Power breakdown
of release 1.3") and the main targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - top power under the workload (TT)
     - 288.4 mW
     - 222.4 mW
   * - memory clock pins (16 register files, 4 weight macros)
     - 116.3 mW
     - 49.6 mW
   * - memories' leakage and other pins
     - 3.2 mW
     - 3.2 mW
   * - limits' added macro figures
     - 80.0 mW
     - 80.0 mW
   * - tiles (8 x 7.29 mW of the tile's run)
     - 58.3 mW
     - 58.3 mW
   * - the top's own clock network, registers, logic, leakage
     - 6.2, 12.1, 12.3, 0.04 mW
     - 6.4, 12.2, 12.6, 0.04 mW
   * - energy per node (64 cycles at 1.2 GHz)
     - 15.38 nJ
     - 11.86 nJ
   * - setup at SS, tile and top
     - +5.4, +24.3 ps
     - +5.4, +28.0 ps
   * - hold at FF, tile and top
     - +5.0, +7.7 ps
     - +5.0, +11.4 ps
   * - skew at SS, FF
     - 63.3, 31.6 ps
     - 65.3, 36.6 ps
   * - static drop, top VDD and VSS
     - 2.32%, 1.72%
     - 1.98%, 1.10%
   * - static drop, tile VDD and VSS
     - 0.31%, 0.34%
     - 0.31%, 0.34%
   * - utilization, tile and leg
     - 59.0%, 53.1%
     - 59.0%, 53.3%
   * - hold-buffer share, tile and top
     - 5.71%, 8.77%
     - 5.71%, 8.09%
   * - SLVT share, tile and top
     - 17.6%, 4.7%
     - 17.6%, 5.9%
   * - top cells, synthesis and placed
     - 34,444, 55,337
     - 34,939, 56,020
   * - spares, tile and top
     - 150 in 10 groups, 810 in 54, 26 taken
     - 150 in 10, 810 in 54, none taken

The tile's layout is release 1.2's. Its DEF has the same digest, and its GDS differs only in the
dates of its records. The top's VDD drop now peaks at a clock tree buffer in the north of the leg
(13.9 mV) rather than at a memory.

The remaining 222.4 mW is set by what no gate can reach:

* the limits' added macro figures (80 mW, 36%), which do not depend on activity
* the eight tiles at their own run's 7.29 mW each (58.3 mW, 26%)
* the memory clock pins in the cycles in which their ports really read or write (49.6 mW, 22%)
* the top's own cells (31.2 mW, 14%), of which 6.4 mW is the clock network
* the memories' leakage and other pins (3.2 mW)

Late arrivals in the leg
~~~~~~~~~~~~~~~~~~~~~~~~

The leg's spread of late arrivals (60.8 ps at SS in releases 1.1 and 1.2) was traced to the leaf
buffer copies of the memory clocks, which loaded the buffers above the leaves after the tree
builder had sized them. Release 1.3's clock stage resizes those buffers. The spread was 45.7 ps
in the first release run (run record "Power recovery: gated memory clocks") and is 53.5 ps in the
release run, whose latest registers hang on the leaves under ``clkbuf_7_3__f_core_clk``.
``cfg_clk`` reaches the leg 10.9 ps after ``core_clk``'s mean there (45.1 ps in the first release
run).

Open items at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* The weight macros' gated clocks come 14.9 to 145.1 ps at SS before the registers that launch
  into them (``u_wgt_0`` 145.1 ps, ``u_wgt_3`` 111.8 ps, ``u_wgt_1`` 97.9 ps). In release 1.2
  ``u_wgt_3`` was at 95.4 ps, which was traced then to the leaf net chosen for it lying four
  levels down. Hold repair pads their inputs and every timing check passes, but this run's four
  were not traced. The register files' clocks lie within 20.0 ps of their launching registers
  (``make skew-branches``).
* The tile's views read the hold of ``scan_in`` into tile 0 at SS 13.6 ps optimistic against
  flat timing (2 of 20,216 comparisons, one a mode), over the 3 ps margin. At FF, where hold is
  signed off, they are 4.1 ps pessimistic there. The port's budget counts from the mean clock
  arrival, which takes the tiles' registers in when they are flat and not when they are views,
  and the two means lie 15.8 ps apart at SS in this run. We take that to be the cause, as at
  release 1.0.1's +3.7 ps at the same pin, but no run timed the pin with one reference for both
  methods (run record "Release 1.3"). ``make view-timing`` reports optimism and fails only on a
  missing or one-sided path, so it passed.
* Five sign-off mutants survive at the top (numbered 12, 14, 94, 104 and 105 in release 1.3's
  draw, 12, 13, 94, 104 and 105 before) and three in the tile (20, 21, 105), because sign-off's
  bench sees only the top's ports. The bound bench catches three of them (runs of the earlier
  checkers, not repeated with the weight-lead checkers). The specification (Verification) gives
  the cycle-by-cycle reason for the others.
* The router's own checker leaves seven M4 spacing markers at tile 0's west pins, where seven top
  nets drop their V3 via onto a pin that lies inside the tile abstract's M4 obstruction.
  Sign-off's routing check runs another checker, which raised a short at one of the seven in one
  of its two tile sizes and kept none. The kit's deck reads the merged GDS clean at all seven
  (release 1.1), but sign-off's DRC sampled only two of them (run record "Top: the seven router
  markers at tile 0's west pins on release 1.1"; release 1.0.1 had five, run record "Top: the
  five router markers at tile 0's west pins"). Release 1.3's top, routed anew, again has seven,
  all M4 spacing at tile 0's west edge (x 201.312 um, build/mamey_gae/route.drc.rpt of the
  release run). The kit's deck was not run on them.
* Sign-off's slack check reads the output ports against the reference register's late clock
  arrival rather than the mean that the budgets count from. That is 41.8 ps optimistic on the
  worst AXI4 output at release 1.3 (37.7, 41.2 and 36.9 ps at releases 1.0, 1.1 and 1.2, in the
  integration notes). Its check passes either way, and the integration notes give the count from
  the mean (run record "Port timing: the worst AXI4 output at 137.9 ps here and 173.6 ps in
  sign-off").
* Input hops of the tile keep only 5.0 ps of hold and 5.4 ps of setup, because the input
  registers' clock branch differs from the mean at both corners (run records "Tile: the outline
  at 58%" and "Release 1.1").
* The block was checked in orientation N only, and no chip placer or router was run on its
  abstract. The drop at the tiles is an estimate that draws each tile's current at the middle of
  its pins (run record "Top: the tiles' current in sign-off's drop analysis").
* The tile's metal-only stage has not been run again since the ECO stage began to hold every
  untouched net while it routes (release 1.2), and the top has not been merged or signed off
  with an ECO'd tile.

Release 1.2: the write error interrupt in metal
-----------------------------------------------

Release 1.2 builds from its own commit, 91536aa. Its release run,
signoff-91536aa8ff-20261224T231554Z, took 8,033 s and passed 28 steps of 28 (run record "Release
1.2"). Its interrupt bit is part of release 1.3's RTL, where sign-off's equivalence check proves it
with the rest.

Software can now tell a failed embedding write from a failed feature or weight read without a
bus trace. ``IRQ_STATUS`` bit 4, ``WRITE_ERROR``, is set by a non-zero ``m_axi_bresp`` under the
same rules as ``AXI_ERROR`` (bit 2), which keeps its meaning, and ``IRQ_ENABLE`` bit 4 enables it
into ``irq`` (interface specification, register map; specification, "Write error interrupt
(release 1.2)"). The bench's new checks failed on release 1.1's RTL and pass on the new one (run
record "Write error bench 1: the WRITE_ERROR checks on release 1.1's RTL").

The change is made on release 1.1's base layers, in metal and vias only. The tile does not
change, and its GDS is release 1.1's, equal by digest. In the top the patch takes 26 spare cells
in 6 of the 54 groups (4 scan flip-flops, 8 inverters, 5 NAND2, 4 AO22, 3 AO21, a NOR2 and an
OA22), with no cell added, removed, moved or resized. The four new registers (``irq_status[4]``,
``irq_enable[4]``, ``write_error_pending``, ``error_write``) sit on spare flip-flops already on a
leaf of their own clock and are linked into the scan chain, which grows from 35,126 to 35,130
flip-flops. The farthest load is 67.2 um from its spare. The masks that change are M1 to M6 and
V1 to V5, while M7 to M9, V6 to V8 and every base layer stay as they are. The specification
("Implementation as a metal-only change") gives the steps and the spares against the spare plan,
and run record "Top patch 1: the write error interrupt in metal on release 1.1's top" gives the
trials that led to the routing with every untouched net held.

.. image:: ../runs/mamey_gae_patch.png
   :alt: close-up of the patch on the top

The close-up shows the taken spares by group (magenta), the cells they reach (yellow) and the
patch's nets (cyan) over the dimmed top.

Release 1.1: spare cells and the metal-only ECO stage
-----------------------------------------------------

Release 1.1 is commit 940c61f. It adds spare-cell groups to both levels and the metal-only ECO
stage, and puts each level's spare list in the hand-off. RTL, bench and port budgets are those of
release 1.0. The layout of both levels changed, since the groups go in after global placement and
the tree and repairs run again with them. Its release run, signoff-940c61fa25-20261224T143902Z,
took 3,408 s and passed 24 steps of 24 (run record "Release 1.1").

Release 1.0.1: the top's own views and one run for the hand-off
---------------------------------------------------------------

Release 1.0.1 is commit 0d29b5e. It adds the top's own abstract and timing views, takes the
hand-off from one make signoff run with a run ledger, counts port timing from the mean clock
arrival and shows the top's drop at the tiles' pins. RTL and bench are those of release 1.0. In
the top's layout an output whose net also drove another output's buffer now has a port buffer of
its own, because the top's timing view read ``m_axi_wstrb[3]`` and ``[17]`` about 260 ps late.
The tile's layout is release 1.0's. Its release run, signoff-0d29b5e79f-20261224T074129Z, took
3,780 s and passed 21 steps of 21 (run record "Release 1.0.1").

Release 1.0: the first sign-off
-------------------------------

Release 1.0 is commit c4036b5, the first from which one make signoff built and signed off both
levels. On a clean clone it took 2,825 s and passed 17 steps of 17, with SIGNOFF PASS at both
levels (run record "Sign-off: one make signoff from a clean clone").

Spare cells and metal-only ECO
------------------------------

Both levels carry spare-cell groups, so that a fix found after the base masks costs only metal
and via masks. A group (a scan flip-flop, NAND, NOR, inverters, AND-OR and OR-AND gates and a
buffer on two ties) holds what one late fix of a register bit or a control takes. The groups
stand on a 24 um grid and beside the control units, 9 groups in the tile and 53 in the top's
leg in release 1.5, 135 and 795 cells with their ties. The specification (Floorplan, Spare cells
and Metal-only ECO) gives the mix, the count and the stage. The lists of release 1.5 are in
spares/ (copied from its hand-off by ``make spare-lists-commit``, and release 1.5 takes none),
and the maps of its groups are
runs/gae_tile_spares.svg and runs/mamey_gae_spares.svg (``make spare-maps`` on the release run's
DEFs).

``make top-eco ECO=eco/NAME.tsv`` runs the ECO stage on the top's final database and writes
build/mamey_gae/eco/NAME/ beside the base. ``make top-eco-gds``, ``make top-eco-diff`` and
``make top-eco-diff-faults`` write and compare its GDS layer by layer, and ``make
top-eco-signoff`` runs the whole sign-off on signoff/mamey_gae.eco.toml, whose frozen check
judges the ECO against the base's DEF. ``make tile-metal-eco``, ``-gds``, ``-diff``,
``-diff-faults`` and ``-signoff`` do the same for the tile, whose ECO wires stay on M5 and below
with M6 and V5 frozen (signoff/gae_tile.eco.toml).

.. list-table::
   :header-rows: 1

   * - ECO
     - Base
     - Result
     - Run record
   * - inverter pair spliced from spare group ``spare_g00`` into a configuration control net
     - release 1.1's top
     - no cell changed, 4 nets rerouted, only M1 to M4 and V1 to V3 changed, whole sign-off
       passed (SIGNOFF PASS, frozen 14 of 14 items)
     - "Top ECO 1: an inverter pair from the spares, metal only"
   * - inverter pair after ``act_layer_q``
     - the tile
     - 0 cells moved, 4 nets rerouted, whole sign-off passed
     - "Tile metal-only ECO 1: an inverter pair from the tile's spares"
   * - inverter pair of eco/top-eco-2.tsv from spare group ``spare_g23``, 12 um from its register
     - release 1.3's top
     - no cell changed, 4 nets rerouted, only M1 to M6 and V1 to V5 changed, whole sign-off
       passed (SIGNOFF PASS, 31 checks, frozen 14 of 14)
     - "Release 1.3"

The ECOs are proofs and are not released. The run on release 1.3's base read the top's database
in the working build folder, whose digest equals the release run's.

Hand-off
--------

``make handoff`` writes the views of both levels from the final databases into build/handoff with
a manifest (Mamey-GAE build and sign-off flow, "Hand-off"), and the integration notes give the chip
team the outline, pins, clocks, resets, budgets and supply. The top's own abstract
(``mamey_gae.lef``, with an OVERLAP twin that gives the L) and its timing views at SS and FF in
both modes and TT are in it. Their delay arcs carry no on-chip-variation derate, so the chip must
derate them as the block's constraints do (1.05 late, 0.95 early). Each level's spare list is in
it too. Release 1.3's hand-off holds 58 files, every one made by its release run at commit
bb71e66 on a clean tree.
