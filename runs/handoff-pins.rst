Hand-off: pins, GDS and netlists of the delivered block
=======================================================

``make handoff`` was run in a clean clone of commit 0d29b5e on the databases of ``make signoff``
run signoff-0d29b5e79f-20261224T074129Z, which passed 21 steps and failed none. It writes 54 files
into build/handoff and lists them in MANIFEST.tsv with their size, digest, step, run and commit.

Result
------

Every step passes. The run check comes first and holds each of the 32 build products that the
hand-off reads to that run::

  run check: PASS, 32 files against run signoff-0d29b5e79f-20261224T074129Z
  handoff sdc mamey_gae func: PASS
  liberty check: PASS
  gds check: PASS
  netlist check gae_tile: PASS
  netlist check mamey_gae: PASS
  flat timing func: PASS
  flat timing shift: PASS
  pin check: PASS
  port timing ss: PASS
  port timing ff: PASS
  signoff summary gae_tile: PASS, the run judged these files (verdict PASS)
  signoff summary mamey_gae: PASS, the run judged these files (verdict PASS)
  manifest: build/handoff/MANIFEST.tsv, 54 files, commit 0d29b5e79f9c (dirty: 1 tracked files changed (runs/signoff.csv))
  handoff: PASS, 54 files in build/handoff

The clone reads as dirty because the top's sign-off in ``make signoff`` writes its figures into
runs/signoff.csv. No other tracked file had changed. The constraint writer reads each level's
SPEF against the handed-off netlist and finds every loaded net annotated at each corner (0 loaded
nets without parasitics and 0 partly annotated on the top).

Pins
----

The project's pin check (reports/pins/pin.rpt, the same text as reports/pin_check.log) reads the
tile's abstract with 643 pins, 318 of each side in pairs, and finds every east pin at its
partner's offset and layer::

  u_tile_0 to u_tile_1: 318 of 318 east pins meet their partners
  ...
  u_tile_6 to u_tile_7: 318 of 318 east pins meet their partners
  end strip: x 671.328 to 677.808 um, y 2.160 to 68.040 um
  u_tile_7: 36 east inputs tied low in the end strip, e_scan_fwd looped to e_scan_ret
  mismatches: 0
  pin check: PASS

scripts/outline_report.py lists the top's pins by edge (reports/outline.mamey_gae.rpt): 728 on the
leg's east edge facing the notch (364 on M4 and 364 on M6), 102 on the west edge (M4) and 2 on the
south edge by tile 0 (M5), and none on the notch's floor. The notch is 476.928 x 104.760 um in a die
of 678.240 x 172.800 um.

GDS and netlists
----------------

The top's GDS holds the tile's own layout in all eight instances. The check flattens and merges
the tile cell of the top's GDS and the tile's GDS layer by layer and compares them
(reports/gds_check.rpt)::

  ok   8 instances of gae_tile in mamey_gae, 8 expected
  ok   gae_tile in the top's GDS equals the block's GDS on 35 layers
  ok   bounding box (0,0;58.752,65.88) in the top, (0,0;58.752,65.88) in the block
  ok   no empty cell but the allowed ones (empty: fakeram_256x128 fakeregfile_64x64)

Both netlists hold only scan flip-flops and keep their scan ports::

  build/handoff/gae_tile/gae_tile.v: module gae_tile, 14156 instances, 2855 scan flip-flops, 0 without scan, scan ports missing: none
  build/handoff/mamey_gae/mamey_gae.v: module mamey_gae, 62253 instances, 12286 scan flip-flops, 0 without scan, scan ports missing: none

The two memories stay empty cells in the GDS, because the kit has no layout for them.

Fault runs
----------

``make handoff-check-faults`` on the same build gave 17 passed, 0 failed. Besides the four Liberty
faults of the run record "Hand-off: the tile's timing views against flat timing", it fails a
netlist with one plain flop and one with a missing scan port, a tile GDS short of one shape
(12 polygons differ on layer 60/0), a wrong instance count, an empty memory not allowed, a sign-off
report of another DEF, an outline without its notch, port timing against the constraints' reference
register, and five faults of the run check (a product changed since the run, one made by another
run, a failed run, another commit and a product not in the ledger). It first runs the 16 faults of
the top's own views, which all fail as they must.

Unchecked
---------

The SPEF files of the three corners are one extraction, as the kit has one set of rules, so their
digests in the manifest are equal. The pin check compares the tiles' pins with each other and with
the end strip, not the top's pins with the chip's, which the chip's own check must do.
