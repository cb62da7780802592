Release 1.3, first release run: gated memory clocks
====================================================

The first release run of release 1.3 is ``signoff-3bcc4de835-20261225T051031Z``, one ``make
signoff CPUS=0-7 THREADS=8 SIGNOFF_CORES=8`` on a clean clone of commit 3bcc4de with build/ an empty
folder outside it, the locked limits beside it and an empty HOME. It built both levels from that
commit's sources (the tile's DEF equals release 1.2's, the top was placed and routed anew from its
RTL) and took 6,995 s. Both levels' whole sign-off runs passed, and so did every check of the
project's own but one: the top's pins do not all stand where release 1.2's abstract has them. The
release is therefore not out. The hand-off, the view comparison and the release runs were not run,
since ``make handoff`` refuses the products of a failed run.

Summary (build/signoff/summary.txt), shortened::

  signoff-build: PASS in 520 s
    bump feed points: PASS, signoff/mamey_gae.toml holds the feed points of build/mamey_gae/final.def
  signoff-tile: PASS in 2070 s
    SIGNOFF PASS gae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  signoff-top: PASS in 3908 s
    PASS  power        4 of 4 items passed, 2202 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mamey_gae: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  top-views, top-view-timing, pin-check, util-check, channel-check, holdbuf-check, slvt-check: PASS
  spare-lists, skew-check, skew-branches, flat-timing: PASS
  tile-scan-check, top-scan-check, tile-xcheck, top-xcheck, bound-checks: PASS
    PASS: mamey_gae scan shift, scan_in 35130 flops
  layout-check-faults, flat-timing-faults, scan-check-faults, tile-plan-check-faults, top-views-check-faults: PASS
  pin-compare: FAIL in 8 s
  pin-compare-faults: PASS in 11 s
  run-ledger: PASS
    run ledger: 32 products, 32 made by run signoff-3bcc4de835-20261225T051031Z, 0 by another, 0 missing
  26 passed, 1 failed

The failure
-----------

``make pin-compare`` compared each level's abstract with the list that scripts/pin_list.py wrote
from release 1.2's::

  pin comparison: PASS, gae_tile.lef equals release 1.2's list: size 58.752 x 65.880 um, origin 0.000 0.000, 0 outline shapes, 643 pins with their direction and use, 643 ports, 670 shapes
  pin comparison: FAIL, mamey_gae against release 1.2: 95 differences (outline 0, pin set 0, direction 0, use 0, shapes 95)
    shapes of cfg_clk: moved by 0.000, 1.344 um (M4 0.000 76.560 0.084 76.584 in release 1.2, M4 0.000 77.904 0.084 77.928 in the build)
    shapes of s_axil_araddr[2]: moved by 0.000, -3.168 um (M4 0.000 73.584 0.084 73.608 in release 1.2, M4 0.000 70.416 0.084 70.440 in the build)

The 95 pins are those of the west edge: the AXI4-Lite port, ``irq``, ``cfg_clk`` and
``cfg_rst_n``. The notch edge's pins, whose places the floorplan computes, and the scan pins stood
where they were. The west edge's pins are placed by the pin placer within a region, and it placed
them from the new netlist's cells, up to 3.3 um along the edge from release 1.2's places. Release
1.2 kept release 1.1's layout, so this is the first rebuild of the top since its pins were handed
off. The fault runs of the comparison passed (8 of 8).

The floorplan now puts every signal pin, after the pin placer, at the place that release 1.2's
list gives (commit bed0833), and fails if any signal port is missing from the list. A rebuild of
the top at that commit has all 832 signal pins of its final DEF at release 1.2's places and
rectangles, against 95 that differed in this run. On that rebuild the top's whole sign-off, run outside ``make
signoff`` with ``--record`` and release 1.2's tile report (the tile's layout is the same), passed 28
checks and failed only levels, because that report predates this RTL; it read 222.4 mW. ``make
top-views pin-compare`` then passed::

  pin comparison: PASS, mamey_gae.lef (and its twin mamey_gae_overlap.lef, with the same pins) equals release 1.2's list: size 678.240 x 172.800 um, origin 0.000 0.000, 2 outline shapes, 834 pins with their direction and use, 834 ports, 1036 shapes

That rebuild has not had a ``make signoff``.

This run's top also placed 53 spare groups (795 cells with their ties), one fewer than the plan's
54 of release 1.2, and the rebuild placed 54 (810).

Figures of the run
------------------

Against release 1.2 (run signoff-91536aa8ff-20261224T231554Z). Power and timing come from each
level's sign-off, skew from the own skew check, the shares and utilization from the own checks,
insertion from the top's final report. The tile's layout is release 1.2's, so its figures are the
same.

========================================= ================== ==================
Figure                                    release 1.2        this run
========================================= ================== ==================
top power under the workload (TT)         288.4 mW           222.2 mW
energy per node                           15.38 nJ           11.85 nJ
top setup at SS, hold at FF               +24.3, +7.7 ps     +27.6, +11.4 ps
tile setup at SS, hold at FF              +5.4, +5.0 ps      +5.4, +5.0 ps
skew at SS, FF                            63.3, 31.6 ps      62.5, 30.5 ps
top registers' spread at SS               60.8 ps            45.7 ps
top drop VDD, VSS                         2.32%, 1.72%       1.44%, 1.10%
tile drop VDD, VSS                        0.31%, 0.34%       0.31%, 0.34%
utilization tile, leg                     59.0%, 53.1%       59.0%, 53.3%
hold-buffer share tile, top               5.71%, 8.77%       5.71%, 8.70%
SLVT share tile, top                      17.6%, 4.7%        17.6%, 6.7%
top cells (synthesis, placed)             34,444, 55,337     34,939, 56,326
mutants caught, top (all, control)        28 of 30, 17 of 20 28 of 30, 17 of 20
scan chain                                35,130 flip-flops  35,130 flip-flops
========================================= ================== ==================

The top's drop is 10.0 mV on VDD at ``u_agg_unit.u_acc_s1_b3_h1.u_macro`` and 7.68 mV on VSS at
``u_agg_unit.u_acc_s0_b0_h0.u_macro``. The top's mutant survivors are release 1.2's five (numbered
12, 14, 94, 104 and 105 in this draw), and the tile's its three. The power breakdown of this run
against release 1.2 is in power-breakdown-2.

Also run on the run's databases, outside ``make signoff``: the top's metal-only ECO stage with the
inverter pair of eco/top-eco-2.tsv (2 spares taken, 4 nets rerouted, no cell changed; layers M1 to
M6 and V1 to V5 differ, inside the allowed list, and the layer comparison's two fault runs fail as
they must). Its whole sign-off on signoff/mamey_gae.eco.toml was stopped after 26 checks had
passed, frozen 14 of 14 among them, and none had failed, once this run had failed. On the rebuilt
top of commit bed0833 the stage took spare group ``spare_g23`` instead (eco/top-eco-2.tsv of
commit 414fb84), which lies 12 um from the register, with the same result: 2 spares, 4 nets, no
cell changed, M1 to M6 and V1 to V5 only, and both fault runs failing as they must. Its whole
sign-off was not run.
Continuous integration (``.ci/run`` on a clean clone, empty HOME, four cores) passed 8 of 8 on
commit 3bcc4de in about 2,800 s.
