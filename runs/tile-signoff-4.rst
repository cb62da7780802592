Tile: first whole sign-off that passes
======================================

The whole ``signoff run`` on ``gae_tile`` was repeated on a fresh build of commit 2de4ef6 (the tile's
RTL, constraints and flow unchanged since tile-signoff-3), with the unpacked ``group_q`` array listed
under ``[[retimed]]``. It passes every check that applies, in about 17 minutes at four cores.

::

  PASS  equiv        5 of 5 items passed
  PASS  slack        30 of 30 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          6 of 6 items passed
        note: not a full proof: 260 of 8884 compare points rest on 20000 random cycles
  SIGNOFF PASS gae_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures are those of tile-signoff-3: setup +10.4 ps at SS, hold +3.2 ps at FF, 7.39 mW. The
``rtl`` check proves all but 260 compare points, the upper sum bits of the column adders, which rest
on the random runs as the check allows. The four mutant survivors are the ones listed in the README.
The first attempt of this run stopped at drc and lvs because the tile's GDS had not been built
(only the views had); building ``tile-finish`` mended that.
