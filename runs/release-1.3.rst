Release 1.3: power recovery at 1.2 GHz
======================================

Release 1.3 is commit bb71e66. Its release run is ``signoff-bb71e66b64-20261225T092217Z``, one
``make signoff CPUS=0-8 THREADS=8 SIGNOFF_CORES=9`` on a clean clone of that commit, with build/ an
empty folder outside the clone, the locked limits beside it and an empty HOME. It built both levels
from the commit's sources, RTL to GDS, in 1,358 s and took 7,343 s in all. Every one of its 27
steps passed. The first release run, at commit 3bcc4de, had failed only the pin comparison
(release-1.3-run-1); the floorplan now places every signal pin from release 1.2's list.

Summary (build/signoff/summary.txt), shortened::

  signoff-build: PASS in 1358 s
    bump feed points: PASS, signoff/mamey_gae.toml holds the feed points of build/mamey_gae/final.def
  signoff-tile: PASS in 1794 s
    SIGNOFF PASS gae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff-top: PASS in 3584 s
    PASS  ir           2 of 2 items passed, 2339 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mamey_gae: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  util-check: PASS      utilization: 53.3% ... without the spare cells: 53.1%
  holdbuf-check: PASS   hold share: 8.09% of the cell area, limit 10%
  slvt-check: PASS      SLVT share: 5.9% of the cells, limit 32%
  spare-lists: PASS     spare groups: 54, 702 spare cells and 108 ties
  skew-check: PASS      core_clk skew: 65.3 ps over 34840 registers ... (ss); 36.6 ps (ff)
  top-scan-check: PASS  PASS: mamey_gae scan shift, scan_in 35130 flops
  pin-compare: PASS in 9 s
    pin comparison: PASS, gae_tile.lef equals release 1.2's list: ... 643 pins ..., 670 shapes
    pin comparison: PASS, mamey_gae.lef (and its twin mamey_gae_overlap.lef, with the same pins) equals release 1.2's list: ... 834 pins ..., 1036 shapes
  run-ledger: PASS
    run ledger: 32 products, 32 made by run signoff-bb71e66b64-20261225T092217Z, 0 by another, 0 missing
  27 passed, 0 failed

The goals check holds the power goal of this release::

  goals: power_mw 222.36 (at most 245); bench_cycles_per_node 64 (at most 64); die_area_um2 1.172e+05 (at most 1.186e+05)

Steps on the run's databases
----------------------------

On the run's databases, in the clone, one after another where a step reads another's products
(the logs of the release scripts, shortened)::

  handoff: rc=0 in 256 s        handoff: PASS, 58 files in build/handoff
                                manifest: build/handoff/MANIFEST.tsv, 58 files, commit bb71e66b64b9 (clean)
                                run check: PASS, 32 files against run signoff-bb71e66b64-20261225T092217Z
  view-timing: rc=0 in 42 s     pins, corners, checks and modes compared: 20216, view optimistic in 2 (more than 1 ps in 2)
                                view compare: PASS
  release-tile: rc=0 in 2587 s  SIGNOFF PASS gae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  release-top: rc=0 in 5878 s   SIGNOFF PASS mamey_gae: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  handoff-check-faults: rc=0 in 526 s    17 passed, 0 failed
  signoff-record: rc=0 in 2363 s         runs/signoff.csv: no figure changed

Both ``signoff run --release`` reports read ``"release": true`` and the verdict PASS. The release
run of the top ran on eight cores beside the tile's chain on seven and the ECO's record and second
sign-off (below), which is why it took longer than the top's run in ``make signoff``. ``make signoff-record`` changed no
figure, because runs/signoff.csv had been renewed from the rebuild at commit bed0833, whose layout
this run repeats. The clone's tree stayed clean through every step.

The top's final DEF and database of this run have the same digests as those of the rebuild at the
same commit in the working build folder (``59ae6df0f8ce32b3`` and ``e03b4ed0db7995b3``, the first 16
hex digits), which the runs are expected to give at a fixed thread count. The tile's DEF is release
1.2's (``884f1ef12c059caa``), and its GDS differs from release 1.2's only in the dates of its
records.

Figures against release 1.2
---------------------------

Release 1.2 is run signoff-91536aa8ff-20261224T231554Z. Power and timing come from each level's
sign-off, skew from the own skew check, the shares and utilization from the own checks, the split of
the power from scripts/power_breakdown.py (power-breakdown-3).

========================================= ====================== ======================
Figure                                    release 1.2            release 1.3
========================================= ====================== ======================
top power under the workload (TT)         288.4 mW               222.4 mW
memory clock pins                         116.3 mW               49.6 mW
top's own clock network                   6.2 mW                 6.4 mW
energy per node                           15.38 nJ               11.86 nJ
top setup at SS, hold at FF               +24.3, +7.7 ps         +28.0, +11.4 ps
tile setup at SS, hold at FF              +5.4, +5.0 ps          +5.4, +5.0 ps
skew at SS, FF                            63.3, 31.6 ps          65.3, 36.6 ps
top drop VDD, VSS                         2.32%, 1.72%           1.98%, 1.10%
tile drop VDD, VSS                        0.31%, 0.34%           0.31%, 0.34%
utilization tile, leg                     59.0%, 53.1%           59.0%, 53.3%
hold-buffer share tile, top               5.71%, 8.77%           5.71%, 8.09%
SLVT share tile, top                      17.6%, 4.7%            17.6%, 5.9%
top cells (synthesis, placed)             34,444, 55,337         34,939, 56,020
spares tile, top                          150, 810 (26 taken)    150, 810 (none taken)
mutants caught, top (all, control)        28 of 30, 17 of 20     28 of 30, 17 of 20
scan chain                                35,130 flip-flops      35,130 flip-flops
========================================= ====================== ======================

The top's drop on VDD is 13.9 mV at ``clkbuf_7_3__f_core_clk`` (137.8, 159.0 um), a tree buffer
in the north of the leg with 15 loads, seven of them memory clock gates, and on VSS 7.71 mV at
``u_agg_unit.u_acc_s0_b0_h0.u_macro``. The first release run read 1.44% on VDD with its pins
placed by the pin placer. The rebuild placed the tree anew, and its worst point is now a clock
buffer rather than a memory. Both are within the 2.5% of the top.

``cfg_clk`` reaches the leg's registers 10.9 ps at SS after ``core_clk``'s mean there (45.1 ps in
the first release run, 1.7 ps before in release 1.2). The weight macros' gated clocks come 14.9 to
145.1 ps at SS before the registers that launch into them (``u_wgt_0`` the earliest, then
``u_wgt_3`` at 111.8 ps), where the first release run had ``u_wgt_3`` at 90 ps and release 1.2 at
95.4 ps, which was traced to the leaf net chosen for it lying four levels down. This run's four were
not traced. Hold repair pads their inputs, and sign-off's slack and the flat timing pass. The
register files' clocks lie within 20.0 ps of their launching registers' mean (skew-branches).

``make view-timing`` read 2 of its 20,216 comparisons optimistic, both the hold of ``scan_in`` into
tile 0 at SS, by 13.6 ps (121.0 ps with the views, 107.4 ps flat), in each mode. Release 1.2 read
none. At the same pin the views are 23.8 ps pessimistic on setup at SS and 4.1 ps on hold at FF.
The port's input delay counts from the mean clock arrival of the registers, which takes in the
tiles' registers when they are flat and leaves them out when they are views. At SS the tiles'
registers now sit 22.9 to 25.0 ps ahead of the leg's mean (11.0 to 13.1 ps in release 1.2), so
the mean over all registers (574.5 ps in the skew check) lies 15.8 ps before the leg's (590.3 ps).
The two differences at the pin, -23.8 ps on setup and +13.6 ps on hold, sit 18.7 ps either side of
-5.1 ps, about the views' pessimism at the other pins, which is what a shifted reference gives. We
take this to be the cause; no run timed the pin with one reference for both methods. No other pin,
tile to tile, top to tile or tile to top, reads optimistic.

The metal-only ECO stage on this base
-------------------------------------

The inverter pair of eco/top-eco-2.tsv (after ``u_cfg_regs.layer_pending``, from spare group
``spare_g23`` 12 um away) ran on the top's final database of commit bb71e66 in the working build
folder, whose digest equals this run's (``base.sha256`` of the stage reads ``e03b4ed0db7995b3...``
for build/mamey_gae/final.odb). The stage's log and layer comparison::

  eco: 2 spare cells taken, 4 nets touched: _11930_ eco1_layer_pending eco1_layer_pending_n spare_g23_low
  eco: cells unchanged (570824), filler 507660 of 507660
  eco: slack through _42096_/A, setup at SS 1231.0 -> 1157.2 ps, hold at FF 81.6 -> 110.7 ps
  layers that differ: M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
  gds layer comparison: PASS

Its first whole sign-off (``make top-eco-signoff``, signoff/mamey_gae.eco.toml, 5,176 s on six
cores beside the release run) passed 30 checks, frozen 14 of 14 among them, and failed only its
record check, because runs/signoff.csv held no rows under ``mamey_gae.eco`` yet::

  error run: runs/signoff.csv has no row for mamey_gae.eco: run once with --record, and commit it
  SIGNOFF FAIL mamey_gae.eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

``make top-eco-record`` then wrote the variant's 14 rows from that run's databases (2,743 s), and
they were committed on their own (commit 5cd60c9). The whole sign-off was run again at that commit:

  PASS  frozen       14 of 14 items passed, 492 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mamey_gae.eco: 31 passed; not applicable: antenna, rebuilt, faults

It took 4,804 s on eight cores. Its figures equal the base's but the wire length (687,681 against
687,652 um): setup +28.0 ps, hold +11.4 ps, 222.36 mW. The ECO is a proof and is not released; the
spare lists of release 1.3 (spares/) still show every spare free.

What was not run
----------------

The pictures in runs/ were drawn from this run's DEFs (``make pictures`` with PICTURE_TILE and
PICTURE_TOP set to its build folder). Continuous integration (``.ci/run`` on a clean clone of commit
05f68a7, which has the release's sources and the emptied pending list, with an empty HOME on four
cores beside the ECO's sign-off) passed 8 of 8 in 2,985 s. The commits after it change only
documents and records. The kit's deck was not run on the release top's seven router markers at tile
0's west edge, and the tile's metal-only stage was not run again.
