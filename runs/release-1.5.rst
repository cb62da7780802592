Release 1.5: port repairs at the 1.3 GHz grade
==============================================

Release 1.5 is commit 3465559. It keeps release 1.4's 769 ps grade, outline, pins and registers,
resets ``m_axi_rready`` to 0 so that it rises from its flip-flop after a reset's release, and holds
six index words in the edge fetch instead of four. Sign-off now also times ``scan_en`` at every scan
enable, and the tile's sign-off configuration gives the clock repeaters' outputs the grade's
669 ps budget instead of 833 ps's 733 ps.

Its release run is ``signoff-3465559a1c-20261226T053153Z``, one ``make signoff CPUS=0-7 THREADS=8
SIGNOFF_CORES=8`` on a clean clone of 3465559, with build/ an empty folder outside the clone, the
locked limits beside it and an empty HOME. It built both levels in 545 s and took 5,797 s in
all. Every one of its 29 steps passed.

Summary (build/signoff/summary.txt), shortened::

  signoff-build: PASS in 545 s
  signoff-tile: PASS in 1618 s
    SIGNOFF PASS gae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff-top: PASS in 3252 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mamey_gae: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  scan-enable-timing: PASS in 15 s
  top-scan-check: PASS      PASS: mamey_gae scan shift, scan_in 35644 flops
  pin-compare: PASS         gae_tile.lef equals release 1.3's list ... 643 pins; mamey_gae.lef ... 834 pins
  run-ledger: PASS          32 products, 32 made by run signoff-3465559a1c-20261226T053153Z
  29 passed, 0 open, 0 failed

Runs before the release run
---------------------------

The first full run, ``signoff-d966721b70-20261226T032226Z`` on a clean clone of commit d966721,
ended with 28 steps passed, one open and none failed in 5,463 s. The tile's sign-off passed (28
checks) and the top's passed 29 and was open only on its record check, because runs/signoff.csv
still held release 1.3's figures at 833 ps::

  OPEN  record       10 of 16 items passed, 0 s
        fail cell_area_um2: 8807.1, recorded as 8496.4 (within 170)
        fail period_ns: 0.769, recorded as 0.833 (within 0.0167)
        fail power_mw: 234.98, recorded as 222.36 (within 4.45)
        fail synth_cells: 35940, recorded as 34939 (within 699)
  SIGNOFF OPEN mamey_gae (not signed off): 29 passed; open: record

``make signoff-record`` on its databases wrote the figures (commit 3527849) and then failed only
because the pending row for the top's record no longer failed, which that commit removed. The hand-off
made from run 1 wrote 63 files and failed its manifest on the two scan enable logs, which no step
had claimed; commit 3465559 records them. A release run started at 3527849 was stopped after six
minutes for that fix, and the release run above started at 3465559. The commits between d966721 and
3465559 change only documents, runs/signoff.csv, the pending list and the hand-off's list of steps,
and the release run's final DEFs of both levels equal run 1's by digest.

Figures
-------

================================================ ================== ===================
Figure                                           Release 1.4        Release 1.5
================================================ ================== ===================
Setup at SS, tile and top                        +0.6, +37.0 ps     +0.6, +23.5 ps
Hold at FF, tile and top                         +0.2, +10.6 ps     +0.2, +10.1 ps
Skew at SS and FF                                98.0, 48.4 ps      75.0, 36.0 ps
Hold-buffer share, tile and top                  6.23%, 8.45%       6.23%, 8.82%
SLVT share, tile and top                         20.6%, 10.1%       20.6%, 6.4%
Utilization, tile and leg                        59.2%, 53.2%       59.2%, 54.3%
Drop in the top, VDD and VSS                     1.66%, 1.53%       1.48%, 1.15%
Power at TT, energy per node                     234.4 mW, 11.54 nJ 235.0 mW, 11.56 nJ
Cells after synthesis, top                       35,401             35,940
Scan chain                                       35,130             35,644
Spare groups, tile and top                       9, 54              9, 53
Rate at 100 cycles, lists inside a word          64.40              64.00
================================================ ================== ===================

The top's setup slack falls from +37.0 to +23.5 ps. Its worst path now runs from
``u_layer_ctrl.feat_base_q[13]`` to ``u_agg_unit.u_fetch.req_address[42]``, the feature address
adder; the cause of the change was not traced. The leg's utilization
rises by 1.1 points with the 514 more flip-flops (512 in the queue, 2 in its pointers).

``scan_en`` (scripts/scan_enable_timing.tcl, run record "Settling of scan_en")::

  flip-flop enables: 35644 of 35644 reached
  clock-gate test enables: 363 of 363 reached
  wait from a change of scan_en to the next edge: 4823.3 ps (... u_tile_7 ..., core_clk), stated 5000.0 ps
  hold of scan_en after an edge: 517.6 ps (u_feeder.w_act_data[14]$_DFF_P_/SE, core_clk), stated 600.0 ps

Steps on the run's databases
----------------------------

In the clone, after the run (the logs, shortened)::

  signoff run --release, tile: rc=0 in 1809 s   SIGNOFF PASS gae_tile: 28 passed
  signoff run --release, top:  rc=0 in 3587 s   SIGNOFF PASS mamey_gae: 30 passed
  make handoff: rc=0 in 153 s                   manifest: build/handoff/MANIFEST.tsv, 63 files, commit 3465559a1c18 (clean)
                                                run check: PASS, 32 files against run signoff-3465559a1c-20261226T053153Z
  make view-timing: rc=0 in 25 s                pins, corners, checks and modes compared: 20216, view optimistic in 0
  make handoff-check-faults: rc=0 in 243 s      17 passed, 0 failed

The release runs of sign-off ran beside the run itself on seven other cores, the tile's from the
end of the run's build and the top's from the end of its tile sign-off, and both reports read
``"release": true``. The hand-off's port timing, view timing, netlist, spare and scan enable
reports equal those of run 1's hand-off byte for byte. ``make spare-lists-commit`` copied the spare
lists from this hand-off.

Not run or not checked
----------------------

The metal-only ECO descriptions of earlier releases name their own layouts' nets and were not run
on this layout. No run was made at 833 ps or in another orientation than N. The tile's metal-only stage
was not rerun.
