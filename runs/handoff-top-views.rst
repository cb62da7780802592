Hand-off: the top's own abstract and timing views
=================================================

The chip places 32 copies of ``mamey_gae`` from views, so the block now gets an abstract LEF and
Liberty views of its own, written from the final top database as the tile's are. The layout is
unchanged. This record covers the views that ``make top-views`` wrote with the scripts of commit
aca3bae (the checks, comparison and fault run as of commit 5b0a87e) from the databases that
``make signoff`` built at commit 3947ed1 (top final.def sha256 4b2d764cd39d), with
the parasitics of that run's top sign-off (SIGNOFF PASS, 29 passed). Every run was pinned to one
or two cores with as many threads.

What is written
---------------

``flow/top/views.tcl`` runs once for each corner and mode: SS and FF in the functional and shift
modes, and TT in the functional mode for power. Each session loads one corner only, the tiles as
their views of that corner (``gae_tile_ss.lib``, ``gae_tile_ff.lib``, and the top's own typical
tile view), the memories' Liberty, the final database and sign-off's SPEF of that corner. The
constraints are a copy of the mode's SDC without its ``set_driving_cell`` lines. The abstract comes
from the SS functional session. All files land in build/mamey_gae/views.

=========================== ============================================================
File                        Make variable
=========================== ============================================================
``mamey_gae.lef``           ``TOP_LEF``
``mamey_gae_overlap.lef``   ``TOP_LEF_OVERLAP``
``mamey_gae_ss_func.lib``   ``TOP_LIB_SLOW_FUNC``
``mamey_gae_ss_shift.lib``  ``TOP_LIB_SLOW_SHIFT``
``mamey_gae_ff_func.lib``   ``TOP_LIB_FAST_FUNC``
``mamey_gae_ff_shift.lib``  ``TOP_LIB_FAST_SHIFT``
``mamey_gae_tt_func.lib``   ``TOP_LIB_TYPICAL``
all seven                   ``TOP_VIEW_FILES``
=========================== ============================================================

Parasitics
~~~~~~~~~~

We took sign-off's extraction (``TOP_VIEW_SPEF_ss``, ``_ff`` and ``_tt``, from
build/signoff/mamey_gae/parasitics), not the flow's final.spef. Timed side by side at SS in the
functional mode, the two read up to 15.8 ps apart at single ports (``s_axil_rdata[0]`` has 14.1 ps
less hold on sign-off's), with a median of 0.1 ps. A view written from the flow's extraction could
therefore be optimistic against the judged layout. The make rule first matches the run's
report.json to the final DEF and stops if the run judged another one. ASAP7 has one set of
extraction rules, so the SS, FF and TT files are one extraction.

The abstract
------------

The block's outline is an L in a 678.240 x 172.800 um die, with the notch from x 201.312 um and y
68.040 um to the north-east corner. The abstract gives the bounding box as its ``SIZE`` and shows
the L in its obstructions. Every layer that the block uses (M1 to M9 and the six implant layers)
is obstructed over the whole leg and the whole row and nowhere in the notch. Each signal pin has a
lane cut out of the obstruction on its layer from the pin to the edge that it faces, one spacing
wider than the pin on each side and behind it, so the chip's router reaches it from outside the
L. The supply pins are the M9 straps, 119 of VDD and 85 of VSS, where the chip's bumps join the
block. The M8 edge shapes that the DEF also lists as supply pins are left under the obstruction.
``write_abstract_lef`` gave the signal pins only, because it obstructs the whole die, notch
included (Tools, Notes).

The kit's technology LEF has its OVERLAP layer commented out. Read with that LEF, OpenROAD reports
the layer as undefined and drops every obstruction of the macro, so the abstract holds no OVERLAP shapes. Its
twin ``mamey_gae_overlap.lef`` adds the L as two OVERLAP rectangles (the leg and the row) for a
technology LEF that defines the layer.

The notch is free only to the router. A placer that reads the bounding box keeps the whole box,
notch included, for the block. A chip that wants its own cells or blocks in the notch must place
them there by hand with the overlap check off, or use the twin with an OVERLAP layer defined. No
placer was tried on either file.

LEF check
~~~~~~~~~

``make top-views`` reads both files back in OpenROAD and in the layout tool (the kit's
technology LEF for the abstract, a run-time copy with OVERLAP defined for the twin), lists size,
pins and obstructions, and holds the listing to the DEF (scripts/abstract_check.py). All four
read-backs pass. From OpenROAD on the abstract::

  openroad, mamey_gae.lef: abstract read back: 834 pins in 1036 shapes, 1480 obstructions
  abstract: 678.240 x 172.800 um, BLOCK; DEF die 678.240 x 172.800 um; notch x 201.312 to 678.240, y 68.040 to 172.800 um
  ok   832 signal pins of the DEF in the abstract with their layer, shape and direction
  ok   every signal pin has a free lane on its layer to the edge that it faces
  signal pins on their layer's tracks, the tracks kept at the block's origin: N 832, FN 830, FS 2, S 0 of 832
  ok   VDD: 119 shapes on M9, use POWER, all over the L
  ok   VSS: 85 shapes on M9, use GROUND, all over the L
  ok   1480 obstructions, none in the notch
  ok   every obstruction lies inside the L
  ok   obstructions and pins cover at least 99% of the L on each of M1 to M9
  abstract check: PASS

The 1,480 obstruction rectangles are 470 on M4 and 367 on M6 (between the pin lanes), 615 on M9
(between the straps), 6 on M5 and two on each other layer. Obstructions and pins cover 99.99% of
the L on M4 and M6 and all of it on the other layers. The twin adds two OVERLAP shapes of
67,236.9 um2, which is the L.

Liberty check
~~~~~~~~~~~~~

scripts/liberty_check.py takes ``--level top`` and holds each view to the abstract: every signal
pin with its direction, setup and hold arcs with rise and fall tables on every input to its own
clock (``core_clk`` for AXI4 and ``scan_in``, ``cfg_clk`` for AXI4-Lite), a late and an early
clock-to-output on every output, a setup arc on each reset, an arc from the reset to each valid
and ready output that it forces low, and both scan ports in every view. All five views pass, and
each prints the same lines as the SS functional one::

  mamey_gae_ss_func.lib: 832 signal pins of the abstract; 326 inputs, 460 outputs, 2 resets, 11 reset-forced outputs,
    2 scan ports, 2 clocks, 1 held by case analysis, 41 allowed without arcs
    37 no arcs, listed under [[allow]] as constant_output: m_axi_araddr[0:4] m_axi_arburst[0:1] m_axi_arlen[4:7]
      m_axi_arsize[0:2] m_axi_awaddr[0:4] m_axi_awburst[0:1] m_axi_awlen[0:7] m_axi_awsize[0:2] m_axi_wlast
      s_axil_bresp[0:1] s_axil_rresp[0:1]
    4 no arcs, listed under [[allow]] as unread_input: s_axil_araddr[0:1] s_axil_awaddr[0:1]
    1 held by the func mode's case analysis, no arcs checked: scan_en
    0 faults
  liberty check: PASS

``scan_en`` has no arc in either mode, because each mode holds it constant. The switch between
shift and capture is therefore not in any view, as it is not in the block's constraints.

Fault run
~~~~~~~~~

``make top-views-check-faults`` gave 16 passed, 0 failed::

  liberty_direction: fails as it must (FAIL m_axi_rdata[0]: output in the view, INPUT in the abstract)
  liberty_missing_pin: fails as it must (FAIL m_axi_rvalid: not in the view)
  liberty_no_setup: fails as it must (FAIL cfg_rst_n: no setup or recovery arc to cfg_clk with rise and fall tables)
  liberty_no_clock_to_output: fails as it must (FAIL irq: no early clock-to-output arc from cfg_clk with rise and fall tables)
  liberty_shift_scan_in: fails as it must (FAIL scan_in: no setup_rising arc to core_clk with rise and fall tables)
  liberty_no_allow: fails as it must (FAIL m_axi_araddr[0]: no late clock-to-output arc from core_clk with rise and fall tables)
  abstract_pin_dropped: fails as it must (FAIL 832 signal pins of the DEF in the abstract with their layer, shape and direction)
  abstract_direction: fails as it must (FAIL 832 signal pins of the DEF in the abstract with their layer, shape and direction)
  abstract_notch_obstruction: fails as it must (FAIL 1481 obstructions, none in the notch)
  abstract_lane_blocked: fails as it must (FAIL every signal pin has a free lane on its layer to the edge that it faces)
  liberty_pin_dropped: fails as it must (FAIL m_axi_rvalid: in the view but not in the abstract)
  abstract_no_overlap: fails as it must (FAIL OVERLAP shapes give the L: 0 shapes, 0.0 of 67,236.9 um2)
  abstract_overlap_stock_tech: fails as it must (FAIL 0 obstructions, none in the notch)
  compare_optimistic: fails as it must (FAIL s_axil_wdata[5]: the view reads +2.61 ps optimistic at ff (hold, func), over the 1 ps allowed)
  compare_port_lost: fails as it must (FAIL m_axi_rdata[7] ff hold func: not in the view's table)
  signoff_stale: fails as it must (signoff summary mamey_gae: FAIL, the run judged other files)

The no-allow fault takes the constant outputs off a copy of the sign-off configuration, so the 37
outputs without arcs fail, which shows that they are not let through silently. The OVERLAP twin
read with the kit's own technology LEF loses all its obstructions and fails, which is why the
OVERLAP shapes are kept out of the abstract. The optimistic fault adds 50 ps to one hold slack of
the view's FF table. At first it added 5 ps, which on the layout of that run left the port 2.61 ps
optimistic; on the layout with the new port buffers (runs/release-1.0.1.rst) the port reads 7.8 ps pessimistic, 5 ps
no longer made it optimistic, and the fault run of make signoff failed with ``compare_optimistic:
DID NOT FAIL``. With 50 ps the port reads 42.17 ps optimistic and the check fails. The stale fault
gives the sign-off report another digest for final.def, and the match that the views wait for
refuses it.

Views against the top's own timing
----------------------------------

``make top-view-timing`` (scripts/top_view_timing.tcl and scripts/top_view_compare.py) times
every port at SS and FF in both modes twice, one corner and mode a session: from the final
database with the tiles as their views and sign-off's SPEF, and from the top's own view in a shell
of its ports. Both sides read the mode's SDC with its driving cells, loads, uncertainty and
derates, except that the view's side leaves out the lines on the memories and the tiles, which
are inside the view. The port delays are taken from the clock's ideal edge, and the comparison adds the
clock arrival at the register that ``at_mean_arrival`` picks (late for input setup and output
hold, early for input hold and output setup), so the figures carry the constraints' budgets and
the difference between the two sides is the view's alone. On the top's side this gives 17.3 ps on
the AXI4 inputs at SS, where sign-off reads 17.2 ps.

The view's delay arcs carry no derate, while its check tables hold the block's own. The view's
side therefore applies the mode's derates to the view as to any cell, as the top does to the
tiles' views. Without them every clock-to-output read about 5% short (941 ps against 988 ps on
``s_axil_rdata[1]`` at SS, in a first run on the flow's extraction).

Without margins (a copy of flow/top/views.tcl run with every margin at 0 on the same inputs,
build/scratch/m0), 296 of 6,294 comparisons were optimistic by more than 1 ps. The largest by
kind:

======================================= ====== ========= ========== =======
Where                                   Corner Check     Optimism   Margin
======================================= ====== ========= ========== =======
AXI4-Lite inputs (``s_axil_araddr[3]``) SS     hold      8.2 ps     10 ps
AXI4-Lite inputs (``s_axil_araddr[3]``) FF     hold      4.8 ps     6 ps
AXI4-Lite inputs                        SS     setup     2.5 ps     3 ps
AXI4-Lite outputs                       SS     hold      2.5 ps     3 ps
``scan_out``                            SS     hold      2.2 ps     3 ps
AXI4 inputs and outputs                 both   both      0.4 ps     as above
======================================= ====== ========= ========== =======

The hold error sits at the AXI4-Lite inputs on the west edge, whose port nets run some way to
their port buffers (24.1 fF on ``s_axil_araddr[3]``). The view reduces such a net to a pin
capacitance, so the driving cell sees the whole capacitance without the wire's resistance, and the
data leaves the driver 10.5 ps later than in the layout (35.0 ps against 24.5 ps at SS). A later
arrival is optimistic for hold. The output error is the same on the early clock-to-output.

The margins are set in flow/top/view_settings.tcl and applied as the tile's are: every setup table
asks 3 ps more and every hold table 10 ps more at SS and TT and 6 ps more at FF, and every
clock-to-output is 3 ps later in its late arc and 3 ps earlier in its early one. Hold takes its
margin by corner, so that the fast view is not padded by the slow corner's figure. Each view
states its margins in its ``comment``. With them, no port is optimistic. The table gives the worst
slack of each class in the functional mode with the constraints' budgets, in ps. The difference is
view minus top, and the last column is the largest difference at any one port of the class.

========================= ====== ====== ======= ======= ======= =======
Port class                Corner Check  Top     View    Diff    At port
========================= ====== ====== ======= ======= ======= =======
AXI4 inputs               SS     setup  17.3    14.5    -2.8    -2.8
AXI4 inputs               FF     hold   36.6    30.4    -6.2    -6.2
AXI4 outputs              SS     setup  98.3    -162.4  -260.7  -3.4
AXI4 outputs              FF     hold   9.1     6.3     -2.8    -2.5
AXI4-Lite inputs          SS     setup  451.7   451.1   -0.6    -0.5
AXI4-Lite inputs          FF     hold   16.6    11.3    -5.2    -1.2
AXI4-Lite outputs, irq    SS     setup  416.3   410.1   -6.2    -6.2
AXI4-Lite outputs, irq    FF     hold   22.5    21.7    -0.8    -0.7
``scan_in``               SS     setup  144.3   141.9   -2.4    -2.4
``scan_in``               FF     hold   87.9    81.3    -6.7    -6.7
``scan_out``              FF     hold   34.4    33.5    -0.9    -0.9
resets                    SS     setup  298.4   297.9   -0.5    -0.2
========================= ====== ====== ======= ======= ======= =======

The shift mode gives the same hold figures and the same differences::

  ports, corners, checks and modes compared: 6294, view optimistic in 0, by more than 1 ps in 0
  top view compare: PASS

Two outputs read far worse in the view than in the layout, and the worst AXI4 output row above is
theirs. ``m_axi_wstrb[3]`` and ``m_axi_wstrb[17]`` are driven by buffers on the port nets of
``m_axi_wstrb[0]`` and ``m_axi_wstrb[16]``, and the view's late clock-to-output of each is about
260 ps longer than the layout's path (-110.5 ps against +151.1 ps of budget slack on
``m_axi_wstrb[3]`` at SS, about 100 ps longer at FF). The view is pessimistic there, but a chip
timed on it will see these two ports fail their budget at SS. The layout was changed afterwards,
and the difference is gone on the release databases (Port buffers, below).

The budget figures differ from sign-off's where the timers treat the reference register
differently. The AXI4 outputs' FF hold of 9.1 ps takes the late clock at the reference register,
where the port timing of the integration notes read 26.7 ps. The differences between view and top
do not depend on it.

Port buffers
------------

Synthesis fanned ``m_axi_wstrb[1]`` to ``[15]`` out of the port net of ``m_axi_wstrb[0]``, and
``[17]`` to ``[31]`` out of that of ``[16]``. ``scan_out`` likewise drove the port buffer of
``s_axil_rdata[11]``. The net of one output port thus carried the buffers of other outputs, so the
outside load of one port sat in the path of another, and the view read ``m_axi_wstrb[3]`` and
``[17]`` about 260 ps later than the layout. How the timing model came to that figure was not
traced, because the fix belongs in the layout.

Since commit 056537b the port buffering in flow/top/place.tcl gives such an output a buffer of its
own and moves the other ports' buffers ahead of it, onto the net that feeds it. The placement log
of the release run reads::

  ports given a buffer: 338, 275 of them in the AXI4 port fence, 31 other ports' buffers moved off their nets

The release run signoff-0d29b5e79f-20261224T074129Z (commit 0d29b5e) built the top with this
change, wrote the views and ran ``make top-view-timing`` as part of ``make signoff``, on sign-off's
extraction of that run (build/top_view_timing/compare.rpt). The two ports now read as their
neighbours do, 3.7 ps pessimistic, which is the 3 ps clock-to-output margin and 0.7 ps of the
model. Budget slack at SS setup (ps):

===================== ======= ======= ======
Port                  Top     View    Diff
===================== ======= ======= ======
``m_axi_wstrb[3]``    185.7   182.0   -3.7
``m_axi_wstrb[17]``   198.2   194.5   -3.7
===================== ======= ======= ======

The worst slack of each class in the functional mode with the constraints' budgets, in ps, on the
release databases. The difference is view minus top, and the last column is the largest
difference at any one port of the class:

========================= ====== ====== ======= ======= ======= =======
Port class                Corner Check  Top     View    Diff    At port
========================= ====== ====== ======= ======= ======= =======
AXI4 inputs               SS     setup  83.1    80.5    -2.7    -2.6
AXI4 inputs               FF     hold   9.8     3.3     -6.5    -6.3
AXI4 outputs              SS     setup  131.4   127.8   -3.6    -3.6
AXI4 outputs              FF     hold   14.3    11.8    -2.5    -2.4
AXI4-Lite inputs          SS     setup  445.9   445.4   -0.5    -0.1
AXI4-Lite inputs          FF     hold   17.0    10.1    -6.9    -1.8
AXI4-Lite outputs, irq    SS     setup  398.0   390.8   -7.2    -6.8
AXI4-Lite outputs, irq    FF     hold   24.6    24.0    -0.6    -0.4
``scan_in``               SS     setup  155.1   152.8   -2.3    -2.3
``scan_in``               FF     hold   84.0    77.3    -6.7    -6.7
``scan_out``              FF     hold   44.7    44.1    -0.6    -0.6
resets                    SS     setup  300.4   299.9   -0.5    -0.2
========================= ====== ====== ======= ======= ======= =======

The worst AXI4 output is now ``m_axi_araddr[34]``, where it was ``m_axi_wstrb[3]`` with the view's
-162.4 ps. The shift mode gives the same hold figures and the same differences. Four comparisons
read the view optimistic, all by less than 1 ps::

  +0.02 func   ss     hold      145.74    145.76  s_axil_arready, u_cfg_regs.s_axil_arready$_DFF_P_/QN -> s_axil_arready
  +0.01 func   ss     hold      207.17    207.18  s_axil_wready, u_cfg_regs.s_axil_wready$_DFF_P_/QN -> s_axil_wready
  ports, corners, checks and modes compared: 6294, view optimistic in 4, by more than 1 ps in 0
  top view compare: PASS

The other two are the same two ports in the shift mode. The most pessimistic port is
``s_axil_wdata[0]`` at SS hold (-13.3 ps), the 10 ps hold margin and 3.3 ps more. The layout change
moved the whole placement, so the top's own figures differ from the earlier table too (131.4 ps
against 98.3 ps on the worst AXI4 output at SS).

Mirrored placement
------------------

The block was built, checked and compared in orientation N only. The views hold for any
orientation, since the layout, its parasitics and the clock's arrival at every register do not
change with it. A mirrored copy changes where things are:

* FN (mirrored about the y axis) puts the leg in the east and the notch in the north-west. The
  AXI4 pins then face west into the notch, and the AXI4-Lite pins, ``cfg_clk`` and ``scan_out``
  are on the east edge.
* FS (mirrored about the x axis) puts the tile row along the north edge and the notch in the
  south-east, and ``scan_en`` and ``scan_in`` move to the north edge.
* S does both, with the notch in the south-west.

With the chip's tracks at the same offsets from the block's origin as in N, the abstract check
counts 830 of 832 signal pins on their tracks in FN (the two M5 pins on the south edge are off),
2 in FS and none in S. The die is 3,600 M4 pitches and 2,700 M6 pitches tall, so mirrored about x
every M4 and M6 pin lands half a pitch off its track, and no single shift of the origin mends both
layers. An FS or S copy therefore needs its own pin placement. The bump offsets in the integration
notes (Supply) hold for N. The M9 straps mirror with the block, so with the bumps at 10 and 30 um
in every 40 um, the block's origin must sit 21.76 um into the bump grid in x under FN, 7.2 um in
y under FS, and both under S, for the pads to land on their straps as in N. These offsets follow
from the die size and were not run, and a mirrored copy's drop was not analysed.

Not checked
-----------

* No placer or router of the chip was run on the abstract. That the notch is free was checked on
  the obstructions, not by routing through it, and no placer was tried with the OVERLAP twin.
* The pin lanes were not checked against the block's own wiring of other nets near the pins, only
  against the abstract's obstructions.
* The TT view was not compared with the top's timing, as it serves power. Its hold margin is the
  SS one.
* The views' minimum pulse width, minimum period and clock-tree arcs were not compared.
* The functional view carries a setup arc on ``scan_out``, which the block's constraints leave
  untimed, since the timing model leaves out exceptions with ``-to``. The func and shift views
  differ only in their names and the period checks, because the timer keeps both the data and
  the scan paths of the scan flops in either mode. Both effects make a view more pessimistic, not
  less.
* How the timing model turned a shared port net into 260 ps on ``m_axi_wstrb[3]`` and ``[17]`` was
  not traced. The layout no longer has such a net.
