Top ECO 1: an inverter pair from the spares, metal only
=======================================================

The first run of the metal-only ECO stage proves it on the top with an edit that keeps the
function. It splices two spare inverters of group ``spare_g00``, which stands beside the
configuration registers, between ``u_cfg_regs.layer_pending`` and the NAND gate ``_41940_`` that
reads it. The net had 1,278 ps of setup slack at SS through that gate on release 1.1. The
register's scan path to ``u_cfg_regs.colidx_lo[31]`` stays on the old net. The description, eco/top-eco-1.tsv::

  take     spare_g00_invx1_0
  take     spare_g00_invx1_1
  net      eco1_layer_pending_n
  net      eco1_layer_pending
  connect  spare_g00_invx1_0  A  _11928_
  connect  spare_g00_invx1_0  Y  eco1_layer_pending_n
  connect  spare_g00_invx1_1  A  eco1_layer_pending_n
  connect  spare_g00_invx1_1  Y  eco1_layer_pending
  connect  _41940_            A  eco1_layer_pending

The base is the top of release 1.1, the final databases of its make signoff run
(signoff-940c61fa25-20261224T143902Z, commit 940c61f, runs/release-1.1.rst), copied into a
scratch build folder beside a clone of that commit so that the release's own folder stayed as the
release runs read it. The locked limits stood beside the clone. The commands, on cores 8 to 11::

  make top-eco ECO=eco/top-eco-1.tsv CPUS=8-11 THREADS=4
  make top-eco-gds top-eco-diff top-eco-diff-faults ECO=eco/top-eco-1.tsv CPUS=8-11 THREADS=4
  make top-eco-signoff ECO=eco/top-eco-1.tsv CPUS=8-11 THREADS=4 SIGNOFF_CORES=4

The stage's own lines::

  eco: 2 spare cells taken, 4 nets touched: _11928_ eco1_layer_pending eco1_layer_pending_n spare_g00_low
  eco: cells unchanged (572711), filler 510230 of 510230
  eco: 4 nets with new wires, 0 of them untouched by the edits:
  eco: slack through _41940_/A, setup at SS 1278.3 -> 1228.5 ps, hold at FF 64.5 -> 84.5 ps

The router's own checker left the same seven markers as the base's route (build/mamey_gae/route.drc.rpt),
all Metal Spacing on M4 at x 201.312 um, the west edge of ``u_tile_0``, on seven nets into the
tile's pins (runs/release-1.1.rst, Open items of the README). None lies near the four nets, which
run at the configuration registers about 75 um west of the tile.

Sign-off's frozen check against the base's DEF, copied aside by the stage:

============= ===== ===========================================================================
Figure        Value Items kept
============= ===== ===========================================================================
cells_added   0     base_layers, placement, clock_tree, logic, ports, pins, pin_order, outline
cells_removed 0     and the layers M7, M8, M9, V6, V7 and V8, each with 0 changes
cells_resized 0
cells_moved   0
nets_rerouted 4
============= ===== ===========================================================================

Mask layers whose shapes differ between the base's GDS and the ECO's, from
scripts/gds_layer_diff.py, which compares the two cell by cell. A router via is a cell of its own,
so a via counts on each layer that it draws, and the M1 changes are the landing pads of new V1
vias. No cell but the top differs, so no kit cell, tile or memory changed.

===== ================== ================
Layer Shapes that differ Vias that differ
===== ================== ================
M1    0                  8
V1    0                  8
M2    15                 24
V2    0                  16
M3    22                 27
V3    0                  11
M4    7                  11
===== ================== ================

M5 to M9, V4 to V8 and every layer below M1 are the same. The comparison failed as it must on its
two fault runs: with the allowed layers narrowed to M2, V2 and M3 (``differing outside the allowed
layers: M1 M4 V1 V3``), and on a copy whose ``INVx1_ASAP7_75t_L`` lost a shape (``cells other than
the top that differ: INVx1_ASAP7_75t_L``).

The whole sign-off of the ECO's layout, on signoff/mamey_gae.eco.toml with ``-D
layout=build/mamey_gae/eco/top-eco-1``, ran in its own folder (build/signoff/mamey_gae.eco.top-eco-1)
and read the release's synthesis netlist for equiv::

  SIGNOFF PASS mamey_gae.eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Among the 30, frozen passed 14 of 14 items (base_layers, placement, clock_tree, logic, ports,
pins, pin_order, outline, and M7, M8, M9, V6, V7 and V8, each with 0 changes), equiv 6 of 6, lvs
7 of 7, routing 6 of 6, drc, timing and rtl. Its figures went into runs/signoff.csv of the scratch
clone under ``mamey_gae.eco`` and are not committed.

Wall time, pinned to four cores: 41 s for the stage (reading the database, edits, incremental
global and detailed route, fill, extraction and reports), 69 s for the GDS, the comparison and its
two fault runs, and 64.7 minutes for the sign-off run.

================================================== ============= =============
Slack                                              Base          After the ECO
================================================== ============= =============
Setup through ``_41940_/A`` at SS (the stage)      +1,278.3 ps   +1,228.5 ps
Hold through ``_41940_/A`` at FF (the stage)       +64.5 ps      +84.5 ps
Setup WNS at SS (sign-off)                         +23.1 ps      +23.1 ps
Hold WNS at FF (sign-off)                          +8.0 ps       +8.0 ps
Static drop VDD / VSS (sign-off)                   2.32% / 1.72% 2.32% / 1.72%
Power (sign-off, bench workload)                   288.4 mW      288.4 mW
================================================== ============= =============

The path through the pair loses 50 ps of its 1,278 ps and gains 20 ps of hold, and the block's
worst paths lie elsewhere. The same description ran first on the branch that brought the spares
in, on a base without release 1.0.1's port buffers: 77 s for the stage, 4 nets rerouted, the same
layers, and SIGNOFF PASS with 30 checks.

Not checked on the ECO: the skew check and the bound checkers (the RTL and the clock tree are
unchanged), and the hand-off of the ECO's layout, which ``make handoff`` does not take. The stage
has a target for the top only and has been run only with a function-keeping edit; an edit that
takes a spare flip-flop, and so must also link it into the scan chain, has not been tried.
