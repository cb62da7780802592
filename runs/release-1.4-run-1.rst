Release 1.4, first release run
==============================

The first release run of release 1.4, ``signoff-388e1d8026-20261225T170057Z``, was one ``make
signoff CPUS=0-8 THREADS=8 SIGNOFF_CORES=9`` on a clean clone of commit 388e1d8, with the locked
limits beside it and an empty HOME. It was stopped during the top's sign-off, once its routing
check had failed.

Before it stopped::

  signoff-build: PASS in 389 s
  signoff-tile: OPEN in 1894 s
    SIGNOFF OPEN gae_tile (not signed off): 26 passed; open: sdc, record
  signoff-top (stopped at 3,390 s)
    PASS  slack        36 of 36 items passed, 582 s
    PASS  power        4 of 4 items passed, 2144 s
    FAIL  routing      5 of 6 items passed, 2567 s
      fail rules/Lef58EolKeepOut/M4: 521 in .../mamey_gae/routing/violations.txt:
        _12291_ and inst:u_tile_0 at 201.396 31.248 um, _12291_ and inst:u_tile_0 at 201.396 31.272 um,
        _12292_ and inst:u_tile_0 at 201.396 31.344 um and 518 more
    PASS  ir           2 of 2 items passed, 2610 s
    PASS  mutants      2 of 2 items passed, 3286 s

All 521 markers lie at the inner end of a tile edge pin, 460 at tile 0's west pins and 61 at tile
7's east pins (x 201.396 um is tile 0's west edge plus the 0.084 um pin). This layout used the tile
abstract with drawn M4 near the west and east edges (pin-access-1), which had cleared the router's
own checker of the seven M4 spacing markers at tile 0. The drawn abstract cuts each pin out of the
obstruction, so the obstruction's edge now meets the pin's inner end, where the tile's own wire
leaves it. A top wire that ends on the pin then ends against that edge, and sign-off's routing
check, which runs the router's checker afresh with the technology LEF's rules, reads each such end
as an end-of-line keep-out against the tile. The router's own checker during the route did not.

The abstract went back to the bloated obstruction over the edge pins (commit 0546a8f), with which
release 1.3's sign-off found no routing marker and the router's checker keeps its seven markers at
tile 0's west pins. The second release run started from that commit. The tile's layout and its
sign-off do not depend on the abstract, and its run here is the same as the second's.
