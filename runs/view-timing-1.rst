View timing: scan_in timed from one reference register in both methods
=======================================================================

``make view-timing`` times every tile pin that crosses a level twice, once with the tiles flat
and once with their Liberty views, and compares the worst setup and hold through each pin at SS
and FF in both modes. On release 1.3's databases (run signoff-bb71e66b64-20261225T092217Z) it
read 2 of 20,216 comparisons beyond the views' 3 ps margin. Both were the hold of ``scan_in``
into tile 0 at SS, 13.6 ps optimistic in each mode, while the same pin read 4.1 ps pessimistic at
FF. The comparison passed anyway, because it failed only on a missing or one-sided path.

The suspected cause was the port budget's reference. The constraints count the budget of
``scan_in`` from ``at_mean_arrival core_clk``, the register nearest the mean clock arrival, and
that mean takes in the tiles' registers only when the tiles are flat. This record confirms it and
describes the fix.

Runs
----

Every run read release 1.3's clean-clone build in place (read only), at ``CPUS=14 THREADS=1``.

========== ============================================================================== ========
Run        What                                                                           Result
========== ============================================================================== ========
before     ``make view-timing`` at 81a9cd0, release 1.3's scripts                          report equal to the release's, line for line
scratch    one session of each method in the functional mode, through the flow's timer,   means and reference arrivals below
           printing the mean arrival, the register that ``at_mean_arrival`` picks and its
           arrival, then both methods again with the views' register written into the
           constraints
after      ``make view-timing`` at e92414f                                                 0 of 20,216 optimistic, view compare PASS
faults     ``make view-timing-faults`` at e92414f                                          2 of 2 fail as they must
========== ============================================================================== ========

In both ``make view-timing`` runs the run check failed, because the run was made at commit
bb71e66 and the checkout is a later commit on another branch (``FAIL run
signoff-bb71e66b64-20261225T092217Z is of commit bb71e66b64, this checkout is e92414f9f7``). The
timing sessions and the comparison ran regardless. In a clean clone of a release commit the check
passes as before.

Cause
-----

The scratch sessions read the mean arrival of ``core_clk`` and the register that each method
picks (ps):

============================== =============== ========= =========
Method                         Registers       Mean, SS  Mean, FF
============================== =============== ========= =========
views (top's own)              11,940          549.14    295.16
flat (top and tiles)           34,860          534.49    295.95
flat, tiles' registers alone   22,920          526.86    296.35
============================== =============== ========= =========

With the views the constraints pick ``u_result_collect.u_write_port.m_axi_wdata[69]`` in the top,
and with flat tiles they pick ``u_tile_3/u_ring.g_entry[4].sums_q[36]``, which has no counterpart
in the views' session. The two means lie 14.65 ps apart at SS in these sessions. The earlier
estimate of 15.8 ps was not reproduced. What moves the slack is the picked register's own
arrival, early for hold and late for setup:

====== ============ ============ ============ ============ =================================
Corner Views, early Views, late  Flat, early  Flat, late   Flat minus views (early, late)
====== ============ ============ ============ ============ =================================
SS     507.08       590.88       491.93       572.05       -15.15, -18.83
FF     273.73       316.83       276.44       320.39       +2.71, +3.56
====== ============ ============ ============ ============ =================================

With the views' register written into the flat session's constraints, the flat slack of
``scan_in`` moves by exactly these amounts (hold at SS 107.42 to 122.57 ps, setup at SS 307.22 to
288.40 ps, hold at FF 41.28 to 38.57 ps, setup at FF 472.76 to 476.32 ps), and the view's slack is
the same with either form of the constraints. The path report shows where it enters::

  507.08 ^ u_result_collect.u_write_port.m_axi_wdata[69]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.00  507.08 ^ input external delay

The cause is confirmed. The whole +13.6 ps was the reference, and the view itself is pessimistic
at ``scan_in`` by 1.4 to 5.1 ps, much as at the top-to-tile pins, whose smallest pessimism is 1.7
to 4.6 ps by corner and check.

Fix
---

The comparison now counts the port budgets from one register in both methods. The view session
runs first and calls ``at_mean_arrival`` for each clock that the constraints use it for, which
picks among the top's registers just as timing with the views does. It writes the picked
registers as ``reference`` rows at the head of its table. The flat session reads these rows and
times a copy of the constraints with each ``[at_mean_arrival CLOCK]`` replaced by that clock and
register (build/view_timing/flat.MODE.sdc), and it stops if a register is missing. Only the two
``scan_in`` rows of each flat table changed. Every other row of all four tables is the same as in
the run "before".

The views, the constraints and the locked limits are unchanged.

view_compare.py now fails in three more cases.

* The two tables name different registers for a clock and mode.
* Neither table names any register for a mode.
* A view is optimistic by more than the margin that the views state in their ``comment``
  ("check tables widened by 3 ps against flat timing"). This difference used to be reported only.

Before and after
----------------

``scan_in`` into ``u_tile_0/w_scan_fwd``, view minus flat (ps, positive where the view is
optimistic). The two hold figures at SS are the two comparisons that exceeded the margin.

====== ====== ====== ========== ========= ========== =========
Mode   Corner Check  Flat then  Diff then Flat now   Diff now
====== ====== ====== ========== ========= ========== =========
func   SS     hold   107.42     +13.6     122.57     -1.6
shift  SS     hold   107.42     +13.6     122.57     -1.6
func   FF     hold   41.28      -4.1      38.57      -1.4
func   SS     setup  307.22     -23.8     288.40     -4.9
func   FF     setup  472.76     -1.5      476.32     -5.1
shift  SS     setup  3640.22    -23.8     3621.40    -5.0
shift  FF     setup  3805.76    -1.5      3809.32    -5.1
====== ====== ====== ========== ========= ========== =========

The run "after" reads::

  func   core_clk  view u_result_collect.u_write_port.m_axi_wdata[69]$_DFFE_PP_/CLK, flat u_result_collect.u_write_port.m_axi_wdata[69]$_DFFE_PP_/CLK
  pins, corners, checks and modes compared: 20216, view optimistic in 0 (more than 1 ps in 0, more than the views' 3 ps margin in 0)
  view compare: PASS

Faults
------

``make view-timing-faults`` (run "faults"), which ``make handoff-check-faults`` now runs first::

  compare_optimistic: fails as it must (FAIL u_tile_0/e_res_valid ss hold func: view optimistic by 14.1 ps, more than 3 ps)
  compare_other_reference: fails as it must (FAIL func core_clk: the methods count the port budgets from different registers)

The new comparison also fails on release 1.3's own tables (``no reference register in either
table`` in each mode, and ``u_tile_0/w_scan_fwd ss hold func: view optimistic by 13.6 ps``). A
flat session given no view table stops with ``couldn't open`` on it.

On a new layout
---------------

Nothing in the scripts holds a register name, an arrival or the clock period. On a new layout of
both levels, at 769 ps for example, the view session picks that layout's register from that
layout's arrivals, the flat session uses the same one, and the margin is read from the new views.
Any pin whose view is then optimistic by more than the margin fails ``make view-timing``.

Not run
-------

``make handoff``, the other checks of ``make handoff-check-faults`` and sign-off were not run, and
no layout was built. The flat timing check still counts its port paths from the flat design's own
register, so its port figures (the worst hold of +41.3 ps from ``scan_in`` into tile 0 at FF
among them) are against that register. The scratch sessions ran in the functional mode only, and
the two means are from those sessions, not from ``make view-timing``.
