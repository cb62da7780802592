Top ECO 1: an inverter pair from the spares, metal only
=======================================================

The first run of the metal-only ECO stage proves it on the top with an edit that keeps the
function. It splices two spare inverters of group ``spare_g00``, which stands beside the
configuration registers, between ``u_cfg_regs.layer_pending`` and the NAND gate ``_41940_`` that
reads it. The net had 1,282 ps of setup slack at SS through that gate. The register's scan path to
``u_cfg_regs.colidx_lo[31]`` stays on the old net. The description, eco/top-eco-1.tsv::

  take     spare_g00_invx1_0
  take     spare_g00_invx1_1
  net      eco1_layer_pending_n
  net      eco1_layer_pending
  connect  spare_g00_invx1_0  A  _11928_
  connect  spare_g00_invx1_0  Y  eco1_layer_pending_n
  connect  spare_g00_invx1_1  A  eco1_layer_pending_n
  connect  spare_g00_invx1_1  Y  eco1_layer_pending
  connect  _41940_            A  eco1_layer_pending

The base is the top of runs/spares-1.rst, whose whole sign-off passed. The commands, on cores 8 to
11::

  make top-eco ECO=eco/top-eco-1.tsv CPUS=8-11 THREADS=4
  make top-eco-gds top-eco-diff top-eco-diff-faults ECO=eco/top-eco-1.tsv CPUS=8-11 THREADS=4
  make top-eco-signoff ECO=eco/top-eco-1.tsv CPUS=8-11 THREADS=4 SIGNOFF_CORES=4

The stage's own lines::

  eco: 2 spare cells taken, 4 nets touched: _11928_ eco1_layer_pending eco1_layer_pending_n spare_g00_low
  eco: cells unchanged (573744), filler 511438 of 511438
  eco: 4 nets with new wires, 0 of them untouched by the edits:
  eco: slack through _41940_/A, setup at SS 1282.3 -> 1251.6 ps, hold at FF 68.7 -> 81.1 ps

The router's own checker left the same seven markers as the base's route, all on M4 at tile 0's
west pins, which sign-off's routing check leaves out as false markers at a block's edge. None lies
near the four nets.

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
M2    18                 22
V2    0                  14
M3    13                 16
V3    0                  2
M4    1                  2
===== ================== ================

M5 to M9, V4 to V8 and every layer below M1 are the same. The comparison failed as it must on its
two fault runs: with the allowed layers narrowed to M2, V2 and M3 (M1, M4, V1 and V3 named), and on
a copy whose ``INVx1_ASAP7_75t_L`` lost a shape (that cell named).

The whole sign-off of the ECO's layout, on signoff/mamey_gae.eco.toml with ``-D
layout=build/mamey_gae/eco/top-eco-1``, ran in its own folder (build/signoff/mamey_gae.eco.top-eco-1)
and passed every check that applies, equiv against the synthesis netlist, rtl, frozen, timing,
routing, DRC and LVS among them::

  SIGNOFF PASS mamey_gae.eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures went into runs/signoff.csv under ``mamey_gae.eco``. Beside it, the scan shift and
four-state checks of the ECO's netlist passed (35,126 flip-flops on the chain, 134 idle spares off
it), and flat timing with the tiles found no negative slack on the 18 crossings in either mode.

Wall time, pinned to four cores: 77 s for the stage (reading the database, edits, incremental
global and detailed route, fill, extraction and reports), 25 s for the GDS and the comparison, and
57 minutes for the sign-off run.

================================================== ============= =============
Slack                                              Base          After the ECO
================================================== ============= =============
Setup through ``_41940_/A`` at SS                  +1,282.3 ps   +1,251.6 ps
Hold through ``_41940_/A`` at FF                   +68.7 ps      +81.1 ps
Setup WNS at SS (sign-off)                         +39.4 ps      +39.4 ps
Hold WNS at FF (sign-off)                          +11.1 ps      +11.1 ps
Static drop VDD / VSS (sign-off)                   2.32% / 1.72% 2.32% / 1.72%
Power (sign-off, bench workload)                   288.3 mW      288.3 mW
================================================== ============= =============

The path through the pair loses 31 ps of its 1,282 ps and gains 12 ps of hold, and the block's
worst paths lie elsewhere, so its figures are unchanged. Not checked on the ECO: the skew check and
the bound checkers (the RTL and the clock tree are unchanged), and the hand-off of the ECO's
layout, which ``make handoff`` does not yet take. The stage has been run on the top only, with a
function-keeping edit; an edit that takes a spare flip-flop, and so must also link it into the scan
chain, has not been tried.
