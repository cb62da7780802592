First sign-off of the routed tile
=================================

This was the first whole sign-off run on the routed tile, before the ECO stage existed. The layout
checks passed: placement, grid, routing (no marker), DRC on 36 of the die's 49 windows, LVS by
tracing, parasitics, electrical limits, clocks and every constraint check. Timing passed at every
corner in both modes, with 9.5 ps of setup at SS and 1.4 ps of hold at FF.

Six checks failed because the tile is tested through the top's bench, which did not build yet
(``fakeram_256x128`` had no model at the tile's level): bench, coverage, mutants, gatesim, power and
ir. The rtl check found 272 registers of the RTL without a partner in the netlist, all of them the
``group_q`` array of ``tile_pe_column``. The RTL declares it as an unpacked array, and synthesis
names its bits ``group_q[g][b]``, while the check's reading of the RTL names them
``group_q[n]``. Its 40 ``sum`` registers then differ too. The record check failed because
runs/signoff.csv had no row for the tile.

================================== ==========
Figure                             Value
================================== ==========
Setup slack, SS (ps)               +9.5
Hold slack, FF (ps)                +1.4
Cell area (um2)                    2,165.4
Wire length (um)                   73,435
Router violations                  0
================================== ==========

::

  PASS  slack        30 of 30 items passed, 82 s
  FAIL  rtl          4 of 5 items passed, 1048 s
          fail registers: 40 of 2583 registers' next states differ from the RTL: g_column[0].u_column.sum[0], ...
  SIGNOFF FAIL gae_tile (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim, rtl, power, ir, record

The worst hold path runs from ``w_scan_fwd`` into the first flop of the chain. Its 1.4 ps is less
than the flat-timing loss of 4 to 6 ps, but like every input hop it is set by the port budgets,
not by the tile's own paths (see the ECO record). The next run passed rtl on its own, resting 294
compare points, the ``group_q`` bits among them, on random cycles, and a later one failed it again
(tile-signoff-3).
