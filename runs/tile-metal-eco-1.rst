Tile metal-only ECO 1: an inverter pair from the tile's spares
===============================================================

The metal-only ECO stage also takes the tile's final database (``make tile-metal-eco``). This run
proves it with an edit that keeps the function, on the tile of release 1.1. It splices two spare
inverters of group ``spare_g00``, which stands beside the chain controls at the tile's west edge,
between ``act_layer_q`` and the inverter ``_19908_`` that feeds ``e_act_layer`` at the east edge.
That path had 538 ps of setup slack at SS and 56 ps of hold at FF in the release run. The
register's scan path to ``act_hand_q`` stays on the old net. The description is
eco/tile-eco-1.tsv (the hold stage's record runs/tile-eco-1.rst is another matter)::

  take     spare_g00_invx1_0
  take     spare_g00_invx1_1
  net      eco1_act_layer_n
  net      eco1_act_layer
  connect  spare_g00_invx1_0  A  _02845_
  connect  spare_g00_invx1_0  Y  eco1_act_layer_n
  connect  spare_g00_invx1_1  A  eco1_act_layer_n
  connect  spare_g00_invx1_1  Y  eco1_act_layer
  connect  _19908_            A  eco1_act_layer

The tile's signals route up to M6, where its supply straps also run. Its ECO wires therefore stay
on M5 and below, and the sign-off variant signoff/gae_tile.eco.toml freezes M6 and V5 besides the
base layers, placement, clock tree, logic, ports, pins, pin order and outline.

The base is the tile of release 1.1 (make signoff run signoff-940c61fa25-20261224T143902Z, commit
940c61f), copied into a scratch build folder beside a clone of commit 4d515b7, which adds the
tile's targets. The locked limits stood beside the clone. The commands, on cores 0 to 2::

  make tile-metal-eco ECO=eco/tile-eco-1.tsv CPUS=0-2 THREADS=3
  make tile-metal-eco-gds tile-metal-eco-diff tile-metal-eco-diff-faults ECO=eco/tile-eco-1.tsv CPUS=0-2 THREADS=3
  make tile-metal-eco-signoff ECO=eco/tile-eco-1.tsv CPUS=0-2 THREADS=3 SIGNOFF_CORES=3

The stage's own lines::

  eco: 2 spare cells taken, 4 nets touched: _02845_ eco1_act_layer eco1_act_layer_n spare_g00_low
  eco: cells unchanged (69199), filler 54738 of 54738
  eco: 4 nets with new wires, 0 of them untouched by the edits:
  eco: slack through _19908_/A, setup at SS 530.8 -> 535.3 ps, hold at FF 58.4 -> 60.1 ps

The router's checker left no marker, as on the base. Setup through the pair gained 4.5 ps: the
spare inverters are LVT, and the new wire reaches ``_19908_`` from the group, 3 um from the
launch register.

Layers whose shapes differ between the base's GDS and the ECO's (scripts/gds_layer_diff.py):

===== ================== ================
Layer Shapes that differ Vias that differ
===== ================== ================
M1    0                  9
V1    0                  9
M2    21                 27
V2    0                  18
M3    28                 38
V3    0                  20
M4    16                 26
V4    0                  6
M5    5                  6
===== ================== ================

M6, V5 and every layer below M1 are the same, and no cell but the tile's top cell differs. With
the allowed layers narrowed to M2, V2 and M3 the comparison failed as it must (``differing
outside the allowed layers: M1 M4 M5 V1 V3 V4``).

The whole sign-off of the ECO's layout, on signoff/gae_tile.eco.toml with ``-D
layout=build/gae_tile/eco/tile-eco-1``, in its own folder::

  SIGNOFF PASS gae_tile.eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Frozen passed 10 of 10 items (base_layers, placement, clock_tree, logic, ports, pins, pin_order,
outline, M6 and V5, each with 0 changes) with cells added, removed, resized and moved all 0 and
4 nets rerouted. Equiv (5 items, against the release's synthesis netlist), lvs, routing, drc and
slack passed.

=============================================== ============= =============
Figure                                          Base          After the ECO
=============================================== ============= =============
Setup through ``_19908_/A`` at SS (the stage)   +530.8 ps     +535.3 ps
Hold through ``_19908_/A`` at FF (the stage)    +58.4 ps      +60.1 ps
Setup WNS at SS (sign-off)                      +5.4 ps       +5.4 ps
Hold WNS at FF (sign-off)                       +5.0 ps       +5.0 ps
Static drop VDD / VSS (sign-off)                0.31% / 0.34% 0.31% / 0.34%
Power (sign-off, bench workload)                7.29 mW       7.29 mW
=============================================== ============= =============

Wall time: 4 s for the stage, 10 s for the GDS, the comparison and its fault run, and 33.5
minutes for the sign-off run on three cores.

Not done: a tile ECO changes all eight instances, so the top's GDS must be merged again with the
tile's new GDS and the top signed off on it. The tile's views (abstract and timing) were not
written again, and the top was not merged or signed off with this tile. The ECO is a proof and is
not released.
