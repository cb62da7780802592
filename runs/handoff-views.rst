Hand-off: the tile's timing views against flat timing
=====================================================

The top is signed off with each tile read as its Liberty view, while the flat timing check reads
every tile as its netlist with its own SPEF. Before the views go to the chip team the two methods
are compared at every crossing. ``make view-timing`` (scripts/view_timing.tcl and
scripts/view_compare.py) times each tile pin that crosses a level both ways, at SS and FF in both
modes, and keeps the worst setup and hold path through it. Both sides read the top's netlist and
the flow's extraction of it. The flat side adds the tile's netlist and SPEF under every instance,
and the view side reads ``gae_tile_ss.lib`` and ``gae_tile_ff.lib``.

``make view-timing`` was run after ``make handoff`` on the databases of ``make signoff`` run
signoff-0d29b5e79f-20261224T074129Z, in a clean clone of commit 0d29b5e, with the scripts of that
commit. Its run
check holds every input to that run::

  run check: PASS, 6 files against run signoff-0d29b5e79f-20261224T074129Z
  view timing flat func: 2566 pins in 1 s
  view timing view func: 2566 pins in 0 s
  view compare: PASS

The views carry a margin of 3 ps on every setup and hold table and on their clock-to-output arcs,
stated in each view's ``comment`` ("check tables widened by 3 ps against flat timing").

Liberty check
-------------

scripts/liberty_check.py holds each view to the abstract: every signal pin of the LEF is in the
view with its direction, the 317 chain inputs (the scan enable included, since the views leave it
free) have setup and hold arcs to ``core_clk`` with rise and fall tables, the 316 chain outputs
have clock-to-output arcs, and the two repeaters and two feedthroughs keep their arcs. ``make
handoff`` runs it on the three handed-off views, and all pass (reports/liberty_check.rpt)::

  build/handoff/gae_tile/gae_tile_ss.lib: 641 signal pins of the abstract; 317 inputs, 316 outputs, 2 repeaters, 2 feedthroughs
    0 faults
  liberty check: PASS

``make handoff-check-faults`` on the same build runs it on four views with a fault put in, and
each fails::

  liberty_direction: fails as it must (FAIL e_act_data[0]: input in the view, OUTPUT in the abstract)
  liberty_missing_pin: fails as it must (FAIL w_act_valid: not in the view)
  liberty_no_setup: fails as it must (FAIL e_res_valid: no setup_rising arc to core_clk with rise and fall tables)
  liberty_repeater: fails as it must (FAIL clk_rep_c_out: no arc from clk_rep_c_in)

Views against flat timing
-------------------------

Worst slack of each crossing class in the functional mode (ps), from build/view_timing/
view_vs_flat.rpt. The difference is view minus flat, so a positive figure means that the view asks
for less than the flat design needs. The last column is the largest such difference at any one pin
of the class.

============== ====== ====== ======= ======= ======= ========== =====
Crossing       Corner Check  Flat    View    Diff    Worst pin  Pins
============== ====== ====== ======= ======= ======= ========== =====
tile to tile   SS     setup  404.6   398.0   -6.6    -5.8       2212
tile to tile   FF     setup  603.8   597.4   -6.4    -6.0       2212
tile to tile   SS     hold   153.4   146.2   -7.2    -4.7       2212
tile to tile   FF     hold   70.4    64.3    -6.1    -4.6       2212
top to tile    SS     setup  301.1   296.8   -4.3    -4.3       276
top to tile    FF     setup  576.4   571.7   -4.7    -4.6       276
top to tile    SS     hold   111.3   109.1   -2.2    -2.1       276
top to tile    FF     hold   34.3    32.6    -1.7    -1.6       276
port to tile   SS     setup  154.8   155.5   +0.7    +0.7       1
port to tile   FF     setup  412.1   415.8   +3.7    +3.7       1
port to tile   SS     hold   225.5   213.0   -12.4   -12.4      1
port to tile   FF     hold   92.8    82.1    -10.7   -10.7      1
tile to top    SS     setup  79.1    73.8    -5.3    -2.5       38
tile to top    FF     setup  401.1   394.6   -6.5    -2.0       38
tile to top    SS     hold   110.0   105.6   -4.4    -1.7       38
tile to top    FF     hold   44.5    40.1    -4.4    -1.6       38
============== ====== ====== ======= ======= ======= ========== =====

The shift mode gives the same hold figures and the same differences. Of the 20,216 pins, corners,
checks and modes compared, the view is optimistic in 4 and by more than 1 ps in 2::

  +3.7 shift  ff       3745.1   3748.8  u_tile_0/w_scan_fwd, scan_in -> u_tile_0/act_data_q[0]$_DFF_P_/SI
  +3.7 func   ff        412.1    415.8  u_tile_0/w_scan_fwd, scan_in -> u_tile_0/act_data_q[0]$_DFF_P_/SI
  +0.7 func   ss        154.8    155.5  u_tile_0/w_scan_fwd, scan_in -> u_tile_0/act_data_q[0]$_DFF_P_/SI
  +0.7 shift  ss       3487.8   3488.5  u_tile_0/w_scan_fwd, scan_in -> u_tile_0/act_data_q[0]$_DFF_P_/SI

All four are the setup of ``scan_in`` into tile 0. No pin of the tile-to-tile, top-to-tile or
tile-to-top classes reads optimistic at all. The largest setup difference outside ``scan_in`` is
-2.0 ps (``u_tile_0/w_res_data[1]`` at FF) and the largest hold difference -1.6 ps.

The scan input's reference
--------------------------

The +3.7 ps on ``scan_in`` is larger than the 3 ps margin, but it does not come from the view. The
port's outside delay counts from the register nearest the mean clock arrival, which the
constraints pick in each session. With flat tiles the mean counts their 22,840 registers too, and
these arrive later than the top's 11,868. The run's skew check gives the tiles a mean of 611.3 to
616.0 ps against the top's 600.1 ps at SS (340.3 to 343.0 against 326.5 ps at FF), so the mean over
all registers lies 8.8 ps later at SS and 9.9 ps later at FF. A later reference launches the port's
data later, which takes setup slack and gives the same amount of hold.

To see it on the path we opened the two sessions of ``make view-timing`` on the same databases
(functional mode) and reported the worst setup and hold path through ``u_tile_0/w_scan_fwd`` with
the clock expanded. The flat session picks ``u_agg_unit.g_engine[2].u_engine.result[39]`` as the
reference and the view session ``u_weight_store.u_wgt_3.wdata_q[48]``. The reference's clock
arrival, late for setup and early for hold, in ps:

====== ====== ======= ======= ==============
Corner Check  Flat    View    Flat minus view
====== ====== ======= ======= ==============
SS     setup  606.04  600.35  5.69
SS     hold   528.53  517.66  10.87
FF     setup  335.43  326.53  8.90
FF     hold   292.80  283.42  9.38
====== ====== ======= ======= ==============

Taking the reference's part out of each difference leaves what the view itself adds:

====== ====== ========== ============== ==========
Corner Check  View-flat  From reference From view
====== ====== ========== ============== ==========
SS     setup  +0.70      +5.69          -4.99
SS     hold   -12.42     -10.87         -1.55
FF     setup  +3.66      +8.90          -5.24
FF     hold   -10.67     -9.38          -1.29
====== ====== ========== ============== ==========

At FF the reference moves setup and hold by nearly equal and opposite amounts (8.90 and 9.38 ps).
At SS the two reference registers have different spreads between their early and late arrivals
(77.5 ps flat, 82.7 ps view), so the two amounts differ, but they still have opposite signs. With
the reference taken out, the view is pessimistic on ``scan_in`` at every corner and check, by 1.3 to
5.2 ps. The 3 ps margin therefore covers every pin compared here.

Sign-off times the top with the views, so its budget for ``scan_in`` is the one in the view column.

Unchecked
---------

The comparison covers the 2,566 tile pins that cross a level. It does not cover the clock
repeaters' arcs against the flat tree, for which the skew check on the flat design stands. Minimum
pulse width and minimum period of ``core_clk`` were not compared. Both sides read the flow's
extraction of the top, not sign-off's. The reference figures above come from a session opened by
hand on the release databases, which is not part of ``make view-timing``, and were taken in the
functional mode only.
