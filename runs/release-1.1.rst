Release 1.1: spare cells in both levels, one make signoff, the hand-off and the release runs
==========================================================================================

Release 1.1 is commit 940c61f. It adds spare-cell groups to both levels and the metal-only ECO
stage (specification, Floorplan, Spare cells and Metal-only ECO). It merges them with release
1.0.1's port buffers, views and run ledger. RTL, bench and port budgets are those of release 1.0:
``git diff c4036b5 940c61f -- rtl tb`` is empty. The layout of both levels changed, since the
groups go in after global placement and the tree and repairs run again with them.

The run
-------

``make signoff CPUS=0-7 THREADS=8 SIGNOFF_CORES=8`` on a clean clone of 940c61f, with build/ an
empty folder outside the clone, the locked limits beside it and an empty HOME. It took 3,408 s
and is named ``signoff-940c61fa25-20261224T143902Z``. Summary (build/signoff/summary.txt)::

  signoff-build: PASS in 288 s
  signoff-tile: PASS in 903 s
    SIGNOFF PASS gae_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  signoff-top: PASS in 1918 s
    SIGNOFF PASS mamey_gae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  top-views: PASS in 47 s
  top-view-timing: PASS in 15 s
  pin-check, util-check, channel-check, holdbuf-check, slvt-check, spare-lists, skew-check, flat-timing: PASS
  tile-scan-check, top-scan-check, tile-xcheck, top-xcheck, bound-checks: PASS
  layout-check-faults, flat-timing-faults, scan-check-faults, tile-plan-check-faults, top-views-check-faults: PASS
  run-ledger: PASS
    run ledger: 32 products, 32 made by run signoff-940c61fa25-20261224T143902Z, 0 by another, 0 missing
  24 passed, 0 failed

The lock check passed at both levels, since the locked limits stood beside the clone.

After the run, in the same clone and on its databases (the release runs on cores 0 to 7, the
rest on cores 12 to 14):

==================================== ======= ==========================================================
Command                              Result  Lines
==================================== ======= ==========================================================
``make handoff``                     PASS    ``run check: PASS, 32 files against run signoff-940c61fa25-20261224T143902Z``;
                                             ``handoff: PASS, 58 files in build/handoff`` (the two spare lists among them)
``make view-timing``                 PASS    ``run check: PASS, 6 files``; 20,216 pins, corners, checks and modes compared,
                                             view optimistic in 2, by more than 1 ps in 0
``make handoff-check-faults``        PASS    17 of 17 faults fail, and 16 of 16 of the top views' faults
``signoff run --release`` gae_tile   PASS    ``SIGNOFF PASS gae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
``signoff run --release`` mamey_gae  PASS    ``SIGNOFF PASS mamey_gae: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
==================================== ======= ==========================================================

``make handoff`` wrote its manifest with ``dirty: 1 tracked files changed (runs/signoff.csv)``,
because ``make signoff`` records its figures into that tracked file (README, open items). The
run check itself found every product made by this run at this commit.

``make spare-lists-commit`` then copied the hand-off's two spare lists into spares/, headed with
the run's name, and the maps runs/gae_tile_spares.svg and runs/mamey_gae_spares.svg were written
by scripts/spare_map.py from the run's final DEFs.

Before and after
----------------

Release 1.0 is c4036b5 (runs/signoff-1.rst), release 1.0.1 is 0d29b5e (runs/release-1.0.1.rst),
each from its own ``make signoff``; release 1.0.1 changed only the top's layout. Drops are VDD /
VSS. Cells are the placed standard cells without taps, fill and decap, spares included.

=================================== ============= ============= =============
Figure                              Release 1.0   Release 1.0.1 Release 1.1
=================================== ============= ============= =============
Tile cells                          13,434        13,434        13,739
Tile spare cells and ties           0             0             150 (10 groups, 1.1%)
Tile setup WNS at SS                +6.4 ps       +6.4 ps       +5.4 ps
Tile hold WNS at FF                 +3.7 ps       +3.7 ps       +5.0 ps
Tile utilization (without spares)   58.8%         58.8%         59.0% (58.6%)
Tile hold share (with spares)       4.97%         4.97%         5.71% (5.67%)
Tile SLVT share                     19.5%         19.5%         17.6%
Tile static drop                    0.27% / 0.29% 0.27% / 0.29% 0.31% / 0.34%
Tile power (bench workload)         7.52 mW       7.52 mW       7.29 mW
Top cells                           55,322        55,070        55,298
Top spare cells and ties            0             0             810 (54 groups, 1.5%)
Top setup WNS at SS                 +17.2 ps      +32.4 ps      +23.1 ps
Top hold WNS at FF                  +7.9 ps       +8.3 ps       +8.0 ps
Leg utilization (without spares)    53.0%         52.9%         53.1% (52.9%)
Top hold share (with spares)        9.47%         8.81%         8.77% (8.68%)
Top SLVT share                      6.0%          6.9%          4.7%
Top static drop, leg                2.33% / 1.73% 2.32% / 1.73% 2.32% / 1.72%
Top drop at the tiles' pins         not shown     0.60% / 0.66% 0.59% / 0.64%
Top power (bench workload)          290.4 mW      290.4 mW      288.4 mW
Skew at SS / FF (own check)         46.9 / 35.6   44.4 / 35.7   63.3 / 31.6 ps
Flat timing, worst setup            +87.7 ps      +79.1 ps      +138.6 ps (tile 7 to top, SS)
Flat timing, worst hold             +34.8 ps      +34.3 ps      +42.0 ps (tile 0 to top, FF)
Port timing at SS, worst AXI4 in    see below     125.0 ps      121.0 ps
Port timing at SS, worst AXI4 out   see below     173.2 ps      159.2 ps (m_axi_arvalid)
=================================== ============= ============= =============

Port timing counts from the mean clock arrival since 1.0.1; release 1.0's ports counted that way
are in runs/port-timing-1.rst. The drop at the tiles' pins is the top's grid alone, read by scripts/drop_compare.py from the
run's voltage files (worst VDD at tile 0, worst VSS at tile 1); with the tile's own 0.31% and
0.34% it is 0.90% and 0.98% per rail, within 3%. The utilization checks judge the figure with the
spares, which take rows like any cell, and the hold-buffer checks judge the share without them in
the cell area, the stricter way round. Both pass both ways.

The tree of the top came out different: its registers' late arrivals at SS spread over 60.8 ps
(561.9 to 622.7 ps) against 44.4 ps in 1.0.1, and the tiles' registers now arrive about 45 ps
earlier than in 1.0.1 (559 to 576 ps against 607 to 622 ps), which is why flat timing from the
tiles into the top gained and the skew figure grew. The skew stays within its 100 ps target. The
cause of the wider spread in the leg has not been traced.

Five worst paths
----------------

``python3 scripts/worst_paths.py --base RELEASE_1.0.1/build/signoff/LEVEL --new
RELEASE_1.1/build/signoff/LEVEL`` reads each endpoint's slack from sign-off's timing tables of
the two runs (every mode and corner, endpoints under an exception left out) and lists the five
worst endpoints of each run, each at its worst mode and corner, with the other run's slack at the
same endpoint. It fails on a folder without timing tables (seen on an empty folder). Slacks in ps.

Tile, setup (SS):

===== ========= ========= ====== ===========================================================
Mode  1.1       1.0.1     moved  Endpoint, from
===== ========= ========= ====== ===========================================================
shift +5.4      +12.2     -6.8   ``act_data_q[127]``, from ``w_act_data[127]``
func  +5.5      +11.3     -5.8   ``act_data_q[88]``, from ``w_act_data[88]``
shift +6.5      +15.0     -8.5   ``wgt_data_q[95]``, from ``w_wgt_data[95]``
func  +7.3      +15.4     -8.1   ``act_data_q[89]``, from ``w_act_data[89]``
func  +7.6      +14.1     -6.5   ``wgt_data_q[100]``, from ``w_wgt_data[100]``
===== ========= ========= ====== ===========================================================

1.0.1's five worst (``wgt_data_q[43]`` +6.4, ``wgt_data_q[101]`` +8.2, ``act_data_q[23]`` +8.6,
``res_tile_q[0]`` +9.0, ``act_data_q[35]`` +9.0) read +11.0, +13.3, +16.9, +10.6 and +21.0 in 1.1.

Tile, hold (FF):

===== ========= ========= ====== ===========================================================
Mode  1.1       1.0.1     moved  Endpoint, from
===== ========= ========= ====== ===========================================================
func  +5.0      +4.9      +0.1   ``act_data_q[27]``, from ``w_act_data[27]``
func  +5.2      +4.3      +0.9   ``wgt_data_q[20]``, from ``w_wgt_data[20]``
func  +5.4      +5.0      +0.4   ``wgt_data_q[23]``, from ``w_wgt_data[23]``
func  +5.6      +5.1      +0.4   ``wgt_data_q[21]``, from ``w_wgt_data[21]``
func  +5.7      +4.2      +1.5   ``wgt_data_q[25]``, from ``w_wgt_data[25]``
===== ========= ========= ====== ===========================================================

1.0.1's five worst (``act_data_q[71]`` +3.7, ``act_data_q[20]``, ``res_data_q[22]``,
``wgt_data_q[19]`` and ``wgt_data_q[0]``, each +3.9) read +8.0, +7.8, +7.8, +6.2 and +9.0 in 1.1.

In the tile both lists are the one-register input hops from the west and east edges, whose
budget the constraints split between setup and hold; hold repair puts two or three hold cells on
each (``act_data_q[127]`` has ``hold2221``, ``hold2222`` and ``hold2227``, 170 ps at SS). What moved
is the capture clock's arrival at the hop registers and the hold cells chosen, which trade the
same few picoseconds between setup and hold: the worst setup lost 1.0 ps and the worst hold
gained 1.3 ps. No path through a spare exists, since every spare input is tied.

Top, setup (SS, all in the functional mode):

========= ========= ====== ==============================================================================
1.1       1.0.1     moved  Endpoint, from
========= ========= ====== ==============================================================================
+23.1     +58.6     -35.5  ``u_agg_unit.u_fetch.index_end[28]``, from ``u_agg_unit.u_fetch.next_last[3]``
+30.1     +59.8     -29.7  ``u_agg_unit.u_fetch.req_address[26]``, from ``u_layer_ctrl.rowptr_base_q[9]``
+32.5     +65.5     -33.0  ``u_agg_unit.g_engine[3].u_engine.result[98]``, from ``u_agg_unit.u_xbar.phase[1]``
+32.9     +36.9     -4.0   ``u_agg_unit.u_fetch.req_address[57]``, from ``u_agg_unit.u_fetch.index_word[6]``
+33.0     +32.4     +0.6   ``u_agg_unit.u_fetch.req_address[58]``, from ``u_agg_unit.u_fetch.stage_node[7]``
========= ========= ====== ==============================================================================

1.0.1's five worst (``req_address[58]`` +32.4, ``req_address[57]`` +36.9, ``req_address[56]``
+42.8, ``u_result_collect.u_write_port.m_axi_wvalid`` +45.7 and
``g_engine[1].u_engine.result[97]`` +46.6) read +33.0, +32.9, +48.2, +68.6 and +74.6 in 1.1.

The new worst path, into ``index_end[28]``, runs through the fetch unit's chain of OR gates and
now carries a hold cell: hold repair put ``hold16780`` (36 ps at SS) ahead of input A3 of
``_59710_``, which 1.0.1 drove straight from ``_37509_``. Its launch register sits behind the
clock gate ``g_next[2].u_next_gate`` and is clocked 74 ps after the capture register, which the
tree's new spread allows (33.5 ps of it returns as reconvergence pessimism). The other four were
not traced path by path. No path runs through a spare.

Top, hold (FF, all in the functional mode):

========= ========= ====== ==============================================================================
1.1       1.0.1     moved  Endpoint, from
========= ========= ====== ==============================================================================
+8.0      +13.8     -5.8   ``u_result_collect.u_write_port.bresp_q[0]``, from the port ``m_axi_bresp[0]``
+10.5     +23.3     -12.8  ``u_agg_unit.u_read.address[16]`` (scan input), from ``u_result_collect.u_write_port.m_axi_wdata[218]``
+10.8     +25.4     -14.6  ``u_agg_unit.u_read.address[17]`` (scan input), from ``u_result_collect.u_write_port.m_axi_wdata[233]``
+11.1     +21.3     -10.3  ``u_agg_unit.u_read.address[19]`` (scan input), from ``u_result_collect.u_write_port.m_axi_wdata[227]``
+11.2     +30.6     -19.4  ``u_feeder.w_act_data[55]`` (scan input), from ``u_weight_store.w_wgt_data[121]``
========= ========= ====== ==============================================================================

1.0.1's five worst were the AXI4 read data inputs into ``u_agg_unit.u_read.spare_data[127]``,
``[43]``, ``[153]``, ``[11]`` and ``[148]`` (+8.3 to +9.5); they read +28.4, +25.7, +27.1, +23.2
and +16.8 in 1.1. (``spare_data`` is the read buffer's second register, not a spare cell.) The
input paths move with the leg's clock arrival, which sets the ports' budgets; with the leg's mean
arrival 27 ps earlier (536.3 against 563.7 ps at SS), the inputs gained hold. Four of the five
tightest are now scan paths between neighbouring registers of the chain, which sign-off's tables
list in the functional mode as well as in shift.

Continuous integration (``.ci/run``, which calls ``make ci``) passed 8 of 8 with an empty HOME on a
clean clone of 940c61f in about 1,370 s, and on a clean clone of 824a038 (the release with its
records and README) in about 1,330 s, each on three cores.

What was not run
----------------

- The skew check and flat timing ran at both corners in the functional mode and at every crossing
  in both modes; the wider spread of the leg's tree is recorded above, not traced.
- No ECO ran on the release databases in the release clone; the ECO proof ran in a copy of them
  (runs/top-eco-1.rst).
