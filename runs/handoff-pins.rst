Hand-off: pins, GDS and netlists of the delivered block
=======================================================

``make handoff`` was run on a snapshot of the layouts of tile-signoff-5 (tile, commit ba7976c) and
top-grid-1 (top, commit f6af73a), with the generator of commit bb0d5b9 on a clean tree. It writes
43 files into build/handoff and lists them in MANIFEST.tsv.

Result on the snapshot
----------------------

The target fails on the snapshot, as it must. The snapshot's top sign-off folder holds
top-signoff-4, a run on the earlier top layout with 16 um M9 straps, and the hand-off refuses its
parasitics and its summary::

  STALE build/mamey_gae/final.def: changed since the run (run 749853872cbd, here 034c530438b0)
  STALE build/mamey_gae/final.gds: changed since the run
  signoff summary mamey_gae: FAIL, the run judged other files
  handoff: FAIL, 43 files in build/handoff

The same stale SPEF also fails the constraint writer's parasitic check against the top's netlist
(16,667 loaded nets without parasitics and 16,510 partly annotated at each corner), so the fault is seen twice. Pointed at the
partial run of top-grid-1 (``HANDOFF_SIGNOFF_TOP=build/so_split_t``), whose parasitics are of the
present DEF, every step passes and the verdicts are given as they stand::

  handoff sdc mamey_gae func: PASS
  liberty check: PASS
  gds check: PASS
  netlist check gae_tile: PASS
  netlist check mamey_gae: PASS
  flat timing func: PASS
  flat timing shift: PASS
  pin check: PASS
  sign-off of gae_tile: verdict: PASS
  sign-off of mamey_gae: verdict: PARTIAL
  handoff: PASS, 43 files in build/handoff

Pins
----

The project's pin check on the same layouts finds every east pin at its partner's offset and
layer::

  u_tile_6 to u_tile_7: 318 of 318 east pins meet their partners
  end strip: x 706.320 to 712.800 um, y 2.160 to 68.040 um
  u_tile_7: 36 east inputs tied low in the end strip, e_scan_fwd looped to e_scan_ret
  mismatches: 0

scripts/outline_report.py lists the top's pins by edge: 728 on the leg's east edge facing the notch
(364 on M4 and 364 on M6), 102 on the west edge (M4) and 2 on the south edge by tile 0 (M5), and
none on the notch's floor. The notch is 512.784 x 104.760 um in a die of 713.232 x 172.800 um.

GDS and netlists
----------------

The top's GDS holds the tile's own layout in all eight instances. The check flattens and merges
the tile cell of the top's GDS and the tile's GDS layer by layer and compares them::

  ok   8 instances of gae_tile in mamey_gae, 8 expected
  ok   gae_tile in the top's GDS equals the block's GDS on 35 layers
  ok   no empty cell but the allowed ones (empty: fakeram_256x128 fakeregfile_64x64)

Both netlists hold only scan flip-flops (2,855 in the tile, 12,286 in the top) and keep their scan
ports. The two memories stay empty cells in the GDS, because the kit has no layout for them.

Fault runs
----------

``make handoff-check-faults`` gave 11 passed, 0 failed: besides the four Liberty faults of
handoff-views, a netlist with one plain flop and a missing scan port, a tile GDS short of one
shape (13 polygons differ on layer 60/0), a wrong instance count, an empty memory not allowed, a
sign-off report of another DEF and an outline without its notch.

Unchecked
---------

The SPEF files of the three corners are one extraction, as the kit has one set of rules, so their
digests in the manifest are equal. No abstract or timing view of ``mamey_gae`` is written. Port
timing at SS reads the worst AXI4 output 115.4 ps from its budget, where sign-off's slack check of
top-grid-1 reads 163.7 ps on the same path, and the difference was not traced.
