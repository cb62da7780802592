Top: why the power fell from 288.6 mW to 230.5 mW
================================================

The top's power in top-signoff-3 was 288.6 mW and in top-signoff-4 230.5 mW. The drop on the top's
grid rests on that figure, so we found the cause before tuning the grid. Neither activity coverage
nor the workload window changed: both runs annotated 100% of the pins, and the workload ran for
7,869 ns at 0.833 ns in each.

Sign-off adds each macro's power to the design's: its Liberty figure under the workload plus
``power.macro_mw`` of the limits, and for a hardened block the power of its own sign-off run,
read from that run's report. The tiles' timing views carry no power groups, so a tile that finds no
report counts at nothing. The per-instance table of top-signoff-4 has every ``u_tile_*`` at 0 W,
its macro figure is the 20 memories alone, and its note names ``gae_tile`` among the macros whose
power is "only what Liberty and power.macro_mw state". top-signoff-4 was started while
tile-signoff-5 was running, and a run empties its folder when it starts, so the tile's report was
not there. That is also why its levels item failed.

A partial run on the layout of this pass (``--only power,ir,...``, build/so_top_a, started after
tile-signoff-6 had finished) counts the tiles again::

  note: each gae_tile counts with the 7.52 mW of its own run
  pass  total: 290.8 mW on the run test=workload,case=workload, mode func, corner TT

=================== =============== =============== ===============
Figure              top-signoff-3   top-signoff-4   so_top_a
=================== =============== =============== ===============
Total               288.6 mW        230.5 mW        290.8 mW
Macros              not kept        199.4 mW        259.6 mW
Tiles (8)           not kept        0               60.2 mW
Rest of the top     not kept        31.1 mW         31.2 mW
=================== =============== =============== ===============

Only the totals of top-signoff-3 are kept. Its 288.6 mW is 58.1 mW above top-signoff-4, which
eight tiles at the 7.39 mW of tile-signoff-4 make up within 1 mW.

The memories count 199.4 mW: 16 accumulator macros at 6.6 mW by Liberty plus 3 mW, and four weight
macros at 3.4 mW plus 8 mW. The limit stands as locked, and the drop is closed at this power.

``make signoff`` runs the tile's sign-off before the top's, and the top's step now refuses to start
without the tile's finished report (flow/signoff.mk), so a top run can no longer count the tiles
at nothing.
