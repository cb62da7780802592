Release 1.2: the write error interrupt as a metal-only change on release 1.1
==========================================================================

Release 1.2 is commit 91536aa. It adds ``IRQ_STATUS`` bit 4, ``WRITE_ERROR``, with its enable in
``IRQ_ENABLE`` bit 4 (interface specification, register map; specification, "Write error
interrupt (release 1.2)"). The RTL and bench changed first, and the bench's new checks failed on
release 1.1's RTL before they passed on the new one (runs/write-error-bench-1.rst). The layout is
release 1.1's: both levels are rebuilt from commit 940c61f, and the top is patched in metal from
its spare cells (specification, "Implementation as a metal-only change"). The tile does not
change.

The run
-------

``make signoff CPUS=0-7 THREADS=8 SIGNOFF_CORES=8`` on a clean clone of 91536aa, with build/ an
empty folder outside the clone, the locked limits beside it and an empty HOME. It took 8,033 s
and is named ``signoff-91536aa8ff-20261224T231554Z``. The other seven cores ran a trial ``--release``
sign-off of the top on the first run's databases (below), stopped after 25 checks had passed and
none had failed, and then continuous integration. That is why the sign-off runs took longer than
release 1.1's (903 and 1,918 s). Summary (build/signoff/summary.txt), shortened::

  signoff-build: PASS in 736 s
    gds layer comparison: PASS
  signoff-tile: PASS in 2308 s
    SIGNOFF PASS gae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff-top: PASS in 4374 s
    SIGNOFF PASS mamey_gae: 31 passed; not applicable: antenna, rebuilt, faults
  top-views: PASS in 92 s
  top-view-timing: PASS in 32 s
  pin-check, util-check, channel-check, holdbuf-check, slvt-check, spare-lists, skew-check, flat-timing: PASS
  tile-scan-check, top-scan-check, tile-xcheck, top-xcheck, bound-checks: PASS
    PASS: mamey_gae scan shift, scan_in 35130 flops
  layout-check-faults, flat-timing-faults, scan-check-faults, tile-plan-check-faults, top-views-check-faults: PASS
  base-check: PASS in 18 s
    gds digests: PASS
  base-check-faults: PASS in 28 s
    gds digests, patched top against the base: fails as it must
  top-patch-timing: PASS in 18 s
    patch timing: PASS
  top-patch-timing-faults: PASS in 7 s
  run-ledger: PASS
    run ledger: 32 products, 32 made by run signoff-91536aa8ff-20261224T231554Z, 0 by another, 0 missing
  28 passed, 0 failed

The first release run, ``signoff-5cf8739c3a-20261224T211812Z`` on commit 5cf8739, passed both
sign-offs and every other step but one: the hold-buffer check looked for the top's placed DEF in
build/mamey_gae, where the patched top has none, since it keeps the base's placement. Commit
91536aa points that check (and one fault run of the hand-off) at the base's folder. That run's
databases and the release run's are the same, since the flow is deterministic at a fixed thread
count and no layout input changed. The release run's DEFs, netlists, SPEF, patch tables and mask
list have the same digests as that run's, and every figure of both levels' sign-off reports but
the simulation time is the same. On that run's databases a trial ``signoff run --release`` of the top passed
each of the 25 checks that it finished, up to gatesim, before it was stopped; the release runs
below are the ones that count. Both release runs judged the same inputs, with the same digests, as
the sign-off runs of ``make signoff``, and every figure of their reports but the simulation time is
the same.

After the run, in the same clone and on its databases (the hand-off on cores 0 to 7, then the two
release runs side by side on cores 0 to 6 and 7 to 14):

==================================== ======= ==========================================================
Command                              Result  Lines
==================================== ======= ==========================================================
``make handoff``                     PASS    ``run check: PASS, 32 files against run signoff-91536aa8ff-20261224T231554Z``;
                                             ``manifest: build/handoff/MANIFEST.tsv, 58 files, commit 91536aa8ffa2 (clean)``;
                                             ``handoff: PASS, 58 files in build/handoff``
``make view-timing``                 PASS    ``run check: PASS, 6 files``; 20,216 pins, corners, checks and modes compared,
                                             view optimistic in 0 (more than 1 ps in 0)
``make handoff-check-faults``        PASS    17 of 17 faults fail, and 16 of 16 of the top views' faults
``signoff run --release`` gae_tile   PASS    ``SIGNOFF PASS gae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
``signoff run --release`` mamey_gae  PASS    ``SIGNOFF PASS mamey_gae: 31 passed; not applicable: antenna, rebuilt, faults``
==================================== ======= ==========================================================

The base
--------

``make base-build`` extracted commit 940c61f with ``git archive`` into build/base/src and ran that
commit's own ``make signoff-build`` there. ``make base-check`` then compared the GDS of both levels
with release 1.1's hand-off, by a SHA-256 of the stream with the writer's dates left out
(scripts/gds_digest.py, eco/release-1.1.digests)::

  ok   gae_tile: build/base/src/build/gae_tile/final.gds equals the digest (9bbc6e0484300f39, 2241674 records)
  ok   mamey_gae: build/base/src/build/mamey_gae/final.gds equals the digest (7ce08d728cb4e1c0, 13713421 records)
  ok   gae_tile: build/gae_tile/final.gds equals the digest (9bbc6e0484300f39, 2241674 records)
  gds digests: PASS
  gds digests, patched top against the base: fails as it must

The third line is the tile that the release hands off and the top's sign-off reads, which is the
base's (build/gae_tile links to it).

The patch
---------

The new RTL's synthesis gives 34,444 cells against release 1.1's 34,661 (sign-off's size check
counts after its own synthesis). scripts/eco_patch.py cut the four new registers' cones at 24 base
nets, and ORed a term onto the base cones of ``irq`` and ``s_axil_rdata[4]``. Mapped onto the spare
cell types, the cut is 22 gates. scripts/eco_assign.py placed them and the four registers on these
spares (build/mamey_gae/patch/spares.txt; reach is the longest straight distance from the spare's
pins to a pin that it drives or is driven by):

=============== ======= ========================================= =================
Group           Spares  Cells                                     Longest reach
=============== ======= ========================================= =================
g00 (cfg_clk)   8       SDFHx1 (``irq_status[4]``), 2 INV, 2      35.2 um
                        NAND2, AO22, NOR2, OA22
g02 (cfg_clk)   8       SDFHx1 (``irq_enable[4]``), 3 INV, 2      52.3 um
                        NAND2, AO22, AO21
g04             6       SDFHx1 (``error_write``), 2 INV, NAND2,   28.5 um
                        AO22, AO21
g25             1       AO21 (``irq``'s ORed term)                67.2 um
g34             2       INV, AO22                                 46.7 um
g40 (core_clk)  1       SDFHx1 (``write_error_pending``)          29.1 um
=============== ======= ========================================= =================

Each new register sits on a spare flip-flop that the tree already reached from its own clock, and
kept that leaf. It was linked into the scan chain ahead of the nearest chain flip-flop on the same
leaf, with that flip-flop's scan enable. The ECO stage took every used spare off its ties, changed
no cell and rerouted 62 nets, each of them one that the edit touched. Sign-off's frozen check
against release 1.1's final DEF::

  base_layers 0 changes, placement 0 changes, clock_tree 0 changes, ports 0 changes, pins 0 changes,
  pin_order 0 changes, outline 0 changes, layer/M7, M8, M9, V6, V7, V8 0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 62

The changed-mask list (build/mamey_gae/masks.rpt, shapes and vias that differ per layer)::

  layer        shapes     vias
  M1                0      279
  M2              563      752
  M3              564      805
  M4              436      645
  M5              372      430
  M6               63      117
  V1                0      279
  V2                0      473
  V3                0      332
  V4                0      313
  V5                0      117
  layers that differ: M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
  gds layer comparison: PASS

Equivalence of the patched netlist with the new synthesis, and with the new RTL, are sign-off's
equiv and rtl checks: 12,290 of 12,290 registers' next states and 496 of 496 outputs proved
equal in each.

Timing through the patch
------------------------

``make top-patch-timing`` (scripts/patch_timing.tcl, scripts/patch_timing_check.py) reports, for
each of the patch's 93 pins, the worst setup and hold slack of any path through it at SS and FF,
in the functional and the shift mode. The four SE pins are held by case analysis in both modes and
are listed, not judged. Every other pin is timed, and none is negative::

  patch timing: 186 rows, 93 pins, modes func shift
    worst setup_ss_ps in func: 122.0 ps at spare_g00_ao22x1_0/B2
    worst setup_ss_ps in shift: 4072.6 ps at spare_g02_sdfhx1_0/D
    worst hold_ss_ps in func: 66.9 ps at spare_g02_sdfhx1_0/QN
    worst hold_ss_ps in shift: 66.9 ps at spare_g02_sdfhx1_0/QN
    worst setup_ff_ps in func: 441.9 ps at spare_g00_ao22x1_0/B2
    worst setup_ff_ps in shift: 4516.0 ps at spare_g02_sdfhx1_0/D
    worst hold_ff_ps in func: 22.5 ps at spare_g02_sdfhx1_0/QN
    worst hold_ff_ps in shift: 22.5 ps at spare_g02_sdfhx1_0/QN
    held constant in every mode, not judged for coverage: 4 pins (SE)
  patch timing: PASS

The tightest hold through the patch, 22.5 ps at FF, is the scan path out of ``irq_enable[4]``'s
flip-flop into ``u_cfg_regs.write_strb[0]``, the chain flip-flop that it was spliced ahead of. The
ECO stage's log (build/mamey_gae/patch.log) gives the slack through each changed endpoint before
and after the patch::

  eco: slack through u_cfg_regs.irq$_DFF_P_/D, setup at SS 971.8 -> 803.9 ps, hold at FF 127.8 -> 111.5 ps
  eco: slack through u_cfg_regs.s_axil_rdata[4]$_DFFE_PP_/D, setup at SS 994.6 -> 931.6 ps, hold at FF 66.1 -> 68.7 ps
  eco: slack through u_cfg_regs.write_strb[0]$_DFFE_PP_/SI, setup at SS 1512.1 -> 1512.4 ps, hold at FF 23.0 -> 22.5 ps

These are the flow's own timer figures on the cfg_clk paths (1,666 ps), not sign-off's. The port ``irq`` keeps 127.8 ps of setup
at SS against its budget in the top's own timing (build/top_view_timing), and the top's view reads
120.4 ps, so the view is the more pessimistic.

Scan and spares
---------------

The scan shift simulation of the patched netlist traced one chain of 35,130 flip-flops, four more
than release 1.1, and found 130 idle spare flip-flops off it (``scan flops: 35260, on chains:
35130, idle spares off the chains: 130``); it shifted 35,386 bits with none wrong. The four-state
check after reset passed. The top's spare list marks 26 spares as taken, with the pins that the
edit connected (spares/mamey_gae.spares.tsv); the tile's list has none taken.

Before and after
----------------

Release 1.1 is commit 940c61f (runs/release-1.1.rst). The tile's figures are those of an equal
GDS and are the same in both. Drops are VDD / VSS.

=================================== ============= =============
Figure                              Release 1.1   Release 1.2
=================================== ============= =============
Top synthesis cells (sign-off)      34,661        34,444
Top placed cells                    55,298        55,298
Top spares taken                    0             26 (6 groups)
Scan chain                          35,126        35,130
Idle spare flip-flops               134           130
Top setup WNS at SS                 +23.1 ps      +24.3 ps
Top hold WNS at FF                  +8.0 ps       +7.7 ps
Top wire length                     661,676 um    662,535 um
Top timed endpoints                 58,859        58,875
Top power (bench workload)          288.4 mW      288.4 mW
Top static drop, leg                2.32% / 1.72% 2.32% / 1.72%
Top drop at the tiles' pins         0.59% / 0.64% 0.59% / 0.64%
Skew at SS / FF (own check)         63.3 / 31.6   63.3 / 31.6 ps
Flat timing, worst setup            +138.6 ps     +138.7 ps (tile 7 to top, SS)
Flat timing, worst hold             +42.0 ps      +41.8 ps (port to tile 0, FF)
Port timing at SS, worst AXI4 in    121.0 ps      120.9 ps
Port timing at SS, worst AXI4 out   159.2 ps      159.4 ps (m_axi_arvalid)
=================================== ============= =============

The top's worst setup path is the same fetch-unit path into ``index_end[28]`` as in release 1.1,
and its worst hold the same input ``m_axi_bresp[0]`` into ``bresp_q[0]``. The 1.2 ps of setup
gained and the 0.3 ps of hold lost were not traced path by path. The patch's wires add 859 um of
wire (0.13%) and sign-off times 16 more endpoints.

Sign-off's record check held both levels within 2% of runs/signoff.csv, the release 1.1 figures,
so ``make signoff`` passed without ``make signoff-record``, which was not run for this release.
runs/signoff.csv keeps release 1.1's figures, and this record gives release 1.2's.

What was not run
----------------

- ``make signoff-record`` was not run (above). The top's figures that moved most against the
  recorded ones are its synthesis count (34,444 against 34,661, 0.6%) and its setup slack
  (+24.3 against +23.1 ps).
- scripts/worst_paths.py, which lists the five worst paths of two runs side by side, was not run
  against release 1.1, whose sign-off folders are not kept on this machine. The top's worst setup
  and hold endpoints were compared through release 1.1's record and this run's slack check only.
- The tile's metal-only stage (``make tile-metal-eco``) was not run again after the ECO stage began
  to hold the untouched nets, and no ECO of the tile was merged into the top.
- The patch cut's own check of the ORed terms simulates 2,048 random patterns and is not
  exhaustive. Sign-off's equivalence and rtl checks prove the patched netlist.
- The placed-top picture (runs/top_place.png) is release 1.1's placement, which the patched top
  keeps unchanged.
