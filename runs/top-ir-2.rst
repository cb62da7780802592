Top: the tiles' current in sign-off's drop analysis
===================================================

The top's worst drop reads 2.3336% on VDD and 1.7261% on VSS whether the tiles count at their own
run's 7.52 mW or at nothing. We traced where sign-off's drop analysis puts the tiles' power. It
does draw each tile's current from the tile's own supply pins, and the tiles add up to 4.6 mV
there. The figure stays the same because the worst points lie in the leg's upper accumulator row,
about 90 um above the row with two rows of bumps between.

Runs
----

All runs read the databases that ``make signoff`` built at commit 3947ed1 and the tile's
sign-off run of that build. The whole run is the top's run of that ``make signoff``. For the
others the build was copied with its stamps into a scratch build, and each ran
``signoff run signoff/mamey_gae.toml --only power,ir`` into its own folder, so_ir_a on one core
(20 minutes) and the others on four (12 minutes each).

========= ==================================================== ========= ======== ========
Run       Tile's sign-off report                               Power     VDD drop VSS drop
========= ==================================================== ========= ======== ========
whole     build/signoff/gae_tile, in the make signoff run      290.4 mW  2.3336%  1.7261%
so_ir_a   build/signoff/gae_tile                               290.4 mW  2.3336%  1.7261%
so_ir_b   its folder renamed to build/signoff_gae_tile.hidden  290.4 mW  2.3336%  1.7261%
so_ir_b2  report.json in that folder renamed as well           230.2 mW  2.3336%  1.7261%
========= ==================================================== ========= ======== ========

The voltage files of so_ir_a are byte for byte those of the whole run. so_ir_b was meant to count
the tiles at nothing, but it still found the tile's run. A trace of the system calls of a
``--only levels`` run showed that sign-off opens the report.json of every folder directly under
build/ and takes a block's run from whichever names it. A scratch run that is to leave a block's
power out must therefore have no report of that block anywhere directly under build/, as in
so_ir_b2, whose power note reads "the power of fakeregfile_64x64, gae_tile, fakeram_256x128 is
only what Liberty and power.macro_mw state".

Where the tiles' power goes
---------------------------

Sign-off writes its drop script into ir/VDD.tcl and ir/VSS.tcl of its folder. The script reads
the layout, sets the sheet and via resistances of every layer, sets each instance's power from a
list made by the power check and replaces the net's pins by the feed points before it calls
``analyze_power_grid``. In so_ir_a that list gives ``u_tile_0`` to ``u_tile_7`` 0.0075197 W each
on both nets, and in so_ir_b2 it gives them 0.0.

The solver gives each tile one node, which the voltage file lists on M1 at the centre of the
tile's supply pin shapes, (29.376, 33.528) um inside the tile for VDD and (29.376, 33.144) um for
VSS. It draws the tile's current from the point of each of the tile's twelve M6 pin straps that
lies nearest that centre. In tile 0, for example, every VDD strap has a node at x 230.688 um,
where no via stands, and the M6 pieces on either side carry about 0.4 and 0.5 mA toward it from
the M7 vias at 224.532 and 235.332 um. The vias from the top's M7 onto each tile's pins carry
10.742 mA in all, which is 7.5197 mW at 0.7 V::

  current onto the tiles' VDD pins in a, in mA, by M7 column:
    u_tile_0: 10.743 (202.9: 0.04, 213.7: 0.68, 224.5: 4.05, 235.3: 5.11, 246.1: 0.77, 256.9: 0.10)
    u_tile_1: 10.742 (267.7: 0.06, 278.5: 0.50, 289.3: 9.59, 300.1: 0.54, 310.9: 0.05)

The project's side of the path holds. The abstract brings each supply out on twelve M6 straps
across the tile, and the top's M7 straps join them at five or more columns a tile. The tile's
typical view (gae_tile_tt.lib) has supply pins but no leakage or internal power, because
write_timing_model writes none. That is why so_ir_b2 counts the tiles at nothing. In a run that
finds the tile's report, sign-off takes the tile's power from that report and not from the view,
so a view with power would change nothing there, and none was written.

Drop at the tiles
-----------------

``scripts/drop_compare.py --currents --def build/mamey_gae/final.def --lef
build/gae_tile/views/gae_tile.lef a=build/so_ir_a b2=build/so_ir_b2`` reads each tile's node
and every other pin from the two runs' voltage files. Drops are in mV.

========== ========= ========= ========= =========
Tile       VDD a     VDD b2    VSS a     VSS b2
========== ========= ========= ========= =========
u_tile_0   4.227     0.004     1.802     0.008
u_tile_1   0.830     0.000     4.645     0.000
u_tile_2   4.212     0.000     1.607     0.000
u_tile_3   1.983     0.000     4.445     0.000
u_tile_4   3.855     0.000     2.736     0.000
u_tile_5   2.928     0.000     3.917     0.000
u_tile_6   3.103     0.000     3.558     0.000
u_tile_7   3.584     0.000     3.023     0.000
========== ========= ========= ========= =========

The tiles' current alone makes the drop at their nodes. With it left out, nothing else on the row
draws enough to show. The tiles alternate between high and low on each rail because the tile pitch
(58.752 um) is no multiple of the M7 pitch (10.8 um), so a tile's centre lies at a different
distance from the nearest M7 strap of each net.

The worst points are the same pins in both runs, ``u_agg_unit.u_acc_s1_b3_h1.u_macro`` at
(191.51, 156.48) um on VDD and ``u_agg_unit.u_acc_s1_b0_h0.u_macro`` at (9.15, 156.48) um on VSS,
with the same voltage to the file's 1 uV. Of the 573,363 pins outside the tiles, the largest
change is 0.10 mV on VDD and 0.20 mV on VSS, at fillers in the end strip east of tile 7
(x 672 to 676 um). The feed points are ideal supplies, and the rows of them over the tiles take
the tiles' current before it reaches the leg.

============ ============================ ========== ======= ======
Rail         Worst at a tile, top         Tile's own Sum     Limit
============ ============================ ========== ======= ======
VDD          4.23 mV, 0.604% (u_tile_0)   0.274%     0.878%  3%
VSS          4.65 mV, 0.664% (u_tile_1)   0.285%     0.949%  3%
============ ============================ ========== ======= ======

The top's part at the tiles is within its 2.5% share, and the tile's own drop is the tile's
sign-off run in the same build. The top's worst stays 2.33% on VDD and 1.73% on VSS, in the leg.

Since the current is drawn and both shares are judged by sign-off, no own check stands in, and
signoff/pending stays empty. The comparison script fails on a missing voltage file and on a
voltage file without the tiles' nodes (both tried).

Weaknesses and what was not checked
-----------------------------------

* The solver draws each tile's current at the middle of each pin strap, so the drop at a tile's
  node includes up to 6 um of the tile's own 0.288 um M6 strap at the strap's whole current. In
  tile 0 on VDD that piece takes about 3.4 mV of the 4.2 mV (0.42 mA through 8.1 ohm at the
  0.38 ohm a square that sign-off sets for M6). Where the middle falls on an M7 strap of the net,
  the node reads 0.83 mV (tile 1, VDD). A tile draws its current all along its straps, and its own
  run feeds each strap as an ideal supply over its whole length, so we take the tile figures as an
  overestimate of the top's part. A run of the top with each tile's current spread along its pins
  was not made.
* Dynamic drop, current density and one network of both levels together were not analysed.
* Only the N orientation of the tiles was read, since all eight stand so.
