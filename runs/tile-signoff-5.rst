Tile: sign-off repeated after the top's RTL change
==================================================

The tile's bench runs inside the top's testbench, so the top's level check took tile-signoff-4 as
stale once the top's RTL joined the repeaters (commit 2230e31). The whole run was repeated on the
tile's layout of commit ba7976c, with ``--record``, and passes again::

  SIGNOFF PASS gae_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +10.4 ps at SS, hold +3.2 ps at FF, IR 0.38%, 7.42 mW (7.39 mW before: the new top RTL changes
the bench's activity slightly). Its figures are in runs/signoff.csv.
