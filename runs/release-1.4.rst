Release 1.4: the 1.3 GHz speed grade
====================================

Release 1.4 is commit 0546a8f. It runs ``core_clk`` at 769 ps (1.3 GHz) and ``cfg_clk`` at
1,538 ps, with the outline, the pins and the function of release 1.3. It is not signed off: the
tile's sign-off configuration (not its locked limits) held the clock repeaters' outputs to an
output delay of at least 0.733 ns, 833 ps's figure, which at 769 ps leaves a pass through one
buffer 1 ps, and no layout can meet that. The entry was not restated for the grade in this
release. The tile's
sign-off is therefore open on that row of the pending list, and the top's level check with it.
Release 1.3 (bb71e66) stays the signed-off release.

Its release run is ``signoff-0546a8f4b3-20261225T183554Z``, one ``make signoff CPUS=0-8 THREADS=8
SIGNOFF_CORES=9`` on a clean clone of 0546a8f, with build/ an empty folder outside the clone, the
locked limits beside it and an empty HOME. The first release run, at 388e1d8, was stopped after the
top's routing check failed on the drawn tile abstract (release-1.4-run-1).

Summary of the run (build/signoff/summary.txt.new and the levels' reports, shortened)::

  signoff-build: PASS in 662 s
  signoff-tile: OPEN in 1676 s
    SIGNOFF OPEN gae_tile (not signed off): 26 passed; open: sdc, record
    open output_delay/func: clk_rep_c_out, clk_rep_w_out: [0, 0.669] ns ... (max at least 0.733)
    goals: die_area_um2 3870.6 (at most 3905); period_ns 0.769 (at most 0.769)
  signoff-top: OPEN in 4057 s
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed   (VDD 1.66%, VSS 1.53%)
    PASS  drc          3 of 3 items passed
    goals: bench_cycles_per_node 64; die_area_um2 1.172e+05; power_mw 234.43 (at most 245); period_ns 0.769
    SIGNOFF OPEN mamey_gae (not signed off): 28 passed; open: levels, record
  top-views: PASS in 83 s
  top-view-timing: FAIL in 10 s
    couldn't read file "build/top_view_timing/grade.sdc"
  util-check: PASS       59.2% (tile), 53.2% (leg)
  holdbuf-check: PASS    6.23% (tile), 8.45% (top)
  slvt-check: PASS       20.6% (tile), 10.1% (top)
  spare-lists: PASS      9 groups, 117 spare cells and 18 ties (tile); 54 groups, 702 and 108 (top)
  skew-check: PASS       98.0 ps at SS, 48.4 ps at FF over 34,834 registers (target 100 ps)
  skew-branches: PASS
  flat-timing: PASS      18 crossings a mode, none negative, func and shift

The record check was open at both levels because runs/signoff.csv still held release 1.3's
figures. The tile's recorded checks were run again with ``--record`` on the same databases after
the run, which wrote its 13 figures of the grade, and its row came off the pending list. The top's
record run was started the same way and had not ended at landing, so its row stays.

The run ended ``21 passed, 2 open, 4 failed``::

  top-view-timing: FAIL        couldn't read file "build/top_view_timing/grade.sdc"
  flat-timing-faults: FAIL     flat timing, core_clk at 600 ps: DID NOT FAIL
  top-views-check-faults: FAIL (the same copy of the constraints)
  run-ledger: FAIL             build/top_view_timing/compare.rpt: missing or empty
  tile-scan-check, top-scan-check, tile-xcheck, top-xcheck, bound-checks: PASS
  pin-compare: PASS            both levels equal to release 1.3's lists

``top-view-timing`` copies the top's constraints into its own folder, and the copy then sourced the
grade's file from there; the script now names the file from the original (not rerun on this run).
The flat timing fault run planted a 600 ps clock, which broke release 1.3's crossings but leaves
the grade's with slack; it now plants 300 ps, and on this run's databases (the working build, the
same DEF digests) it fails as it must, 2 of 2. Since steps failed, the run's ledger shows them, the
hand-off's run check refuses the run, and no hand-off, view comparison or hand-off fault run was
made from it.

Figures against release 1.3
---------------------------

==================================== ===================== =====================
Figure                               Release 1.3           Release 1.4
==================================== ===================== =====================
``core_clk`` period                  833 ps                769 ps
setup at SS, tile / top              +5.4 / +28.0 ps       +0.6 / +37.0 ps
hold at FF, tile / top               +5.0 / +11.4 ps       +0.2 / +10.6 ps
flat crossings with negative slack   0 of 18 a mode        0 of 18 a mode
skew at SS / FF                      65.3 / 36.6 ps        98.0 / 48.4 ps
hold-buffer share, tile / top        5.71% / 8.09%         6.23% / 8.45%
SLVT share, tile / top               17.6% / 5.9%          20.6% / 10.1%
utilization, tile / leg              59.0% / 53.3%         59.2% / 53.2%
drop, tile VDD / VSS                 0.31% / 0.34%         0.38% / 0.36%
drop, top VDD / VSS                  1.98% / 1.10%         1.66% / 1.53%
power at TT, workload                222.4 mW              234.4 mW
energy per node                      11.86 nJ              11.54 nJ
tile power                           7.29 mW               7.99 mW
cells after synthesis, tile / top    11,030 / 34,939       11,307 / 35,401
spare cells, tile / top              150 / 810             135 / 810
==================================== ===================== =====================

Energy per node is the power times 64 cycles of the period. The memories' clock pins now meet the
mean arrival of the registers that launch into them (skew-branches at SS: the weight memories from
6.3 to 23.1 ps after that mean, against 15 to 145 ps before it in release 1.3), and 30 of the top's
10,277 hold cells end at a memory input, the rest at registers (count from the final netlist).

Steps on the run's databases
----------------------------

``make handoff`` refused the run (its inputs include the view comparison's missing report), and
``make view-timing`` failed its run check on the four failed steps, but its comparison ran on the
run's databases: ``pins, corners, checks and modes compared: 20216, view optimistic in 0 (more than
the views' 3 ps margin in 0)``, view compare PASS. ``make handoff-check-faults`` stopped in the top
view timing's copy of the constraints, as the run's own step did.

``signoff run --release`` of the tile ended ``SIGNOFF FAIL gae_tile: 26 passed; failed: sdc,
record``, in 3,280 s, as it must while rows stand on the pending list. The top's was started on the
same databases and had not ended at landing; it was stopped.

The inverter-pair ECO of eco/top-eco-3.tsv (spare group spare_g00, 12 um from
``u_cfg_regs.layer_pending``) ran on the top's final database rebuilt in the working build at
commit 0546a8f, whose DEF has the release run's digest (f1de4937...)::

  eco: 2 spare cells taken, 4 nets touched: _11930_ eco1_layer_pending eco1_layer_pending_n spare_g00_low
  eco: cells unchanged (572008), filler 508932 of 508932
  eco: slack through _42779_/B, setup at SS 1107.5 -> 1034.7 ps, hold at FF 64.3 -> 96.4 ps
  gds layer comparison: PASS (layers that differ: M1 to M6, V1 to V5)

Its whole sign-off (signoff/mamey_gae.eco.toml, six cores beside the release run) had passed 26
checks, ``frozen`` 14 of 14 among them, with none failed, when it was stopped unfinished at
landing (mutants, drc and the goals were still to come).
