Top: the seven router markers at tile 0's west pins on release 1.1
===================================================================

Release 1.1 (commit 940c61f) added spare cells and placed and routed both levels again. Its route
stage leaves seven markers at tile 0's west pins, where release 1.0.1 left five
(runs/top-markers-1.rst). We looked at them on the release databases of the make signoff run
signoff-940c61fa25-20261224T143902Z (commit 940c61f, 24 passed, 0 failed).

The markers
-----------

The route stage's marker report (build/mamey_gae/route.drc.rpt) holds exactly these seven. The
router's checker, run again by us on final.odb over a 6 x 49 um box (x 198.3 to 204.3 um, y 17 to
66 um), returns the same seven line for line. Each is a Metal Spacing marker on M4 between a top
net and ``u_tile_0``, 0.084 um wide and 0.024 um high, spanning x 201.312 to 201.396. That is the
tile's west edge (``u_tile_0`` is still placed at 201.312, 2.160 in N) and the full width of its
M4 pins. Each lies against one long side of its pin.

= =========== =================== ================== =============== ===============
# Net         Tile pin            Marker y (um)      Side of the pin V3 via x, y (um)
= =========== =================== ================== =============== ===============
1 ``_16677_`` ``w_wgt_data[39]``  20.136 to 20.160   above           201.321, 20.124
2 ``_16549_`` ``w_act_data[40]``  20.376 to 20.400   above           201.321, 20.364
3 ``_16554_`` ``w_act_data[45]``  21.432 to 21.456   below           201.321, 21.468
4 ``_12300_`` ``w_res_data[13]``  32.568 to 32.592   below           201.321, 32.604
5 ``_16721_`` ``w_wgt_data[83]``  48.936 to 48.960   below           201.321, 48.972
6 ``_16628_`` ``w_act_data[119]`` 62.136 to 62.160   above           201.321, 62.124
7 ``_16753_`` ``w_wgt_data[115]`` 62.952 to 62.976   below           201.321, 62.988
= =========== =================== ================== =============== ===============

None of the five nets or pins of release 1.0.1 is among them.

What makes them
---------------

The cause is the one found on release 1.0.1. scripts/pin_vias.py reads the final DEF and the
tile's LEF and finds 318 top nets on the 318 west M4 pins. Nine of them drop a V3 via onto their
pin inside the tile's outline. The seven with a marker drop it at x 201.321, 9 nm inside the edge,
with a 3 nm M4 stub, and run their M3 (up to 4.2 um long) in the 36 nm sliver that the abstract
leaves open on M3 at the west edge. The other two drop it at x 201.357, with no M4 stub and the
via's M4 wholly on the pin, and get no marker:

=============== =================== ================
Net             Tile pin            V3 via x, y (um)
=============== =================== ================
``_16659_``     ``w_wgt_data[21]``  201.357, 12.684
``_16615_``     ``w_act_data[106]`` 201.357, 57.516
=============== =================== ================

All nine via points lie inside the abstract's M4 obstruction. In release 1.1 it runs from x 0 to
0.68 um over y 0.624 to 32.904 um and 34.176 to 65.256 um, and only its outermost 37 nm (below)
and 25 nm (above) stop about 0.5 um short of the gap between the two parts. The same script on
release 1.0.1's DEF gives the five markers of runs/top-markers-1.rst and no other net that drops
a via onto its pin.

What the other checks read
--------------------------

- In a flat clip of the merged GDS, each of the seven pins and its via pad form one M4 shape that
  starts at x 201.301. No M4 lies in any of the seven marker strips. At six of them the nearest
  other M4 is 72 nm or more away. At marker 5 the tile's own 24 nm wire (y 48.912 to 48.936) lies
  24 nm below the pin, across the marker strip. Both shapes are 24 nm wide, so that is M4's
  minimum spacing (M4.S.1).
- The kit's KLayout deck (asap7.lydrc), run by us on a flat 7 x 49 um clip (x 198.0 to 205.0 um,
  y 17.0 to 66.0 um, written by scripts/gds_clip.py), ran its 258 rules in 95 s and raised 10,277
  markers in the clip. scripts/deck_near.py finds no M3, V3 or M4 marker within 0.5 um of any of
  the seven. Within 0.5 um it raises only V5.M6.AUX.2, near markers 2, 6 and 7. A copy of the clip
  with one M4 box 20 nm below the pin of marker 1 (x 201.312 to 201.396, y 20.068 to 20.092) was
  flagged there by M4.S.1, 24 nm from the marker.
- In the strip from x 201.1 to 201.6 um the deck also raises M4.S.5 on two edges at x 201.121 to
  201.155, y 40.392 and 40.416, and V5.M6.AUX.2 39 times. Both rules are among the 14 whose markers
  sign-off does not judge (its windows hold 2,360 M4.S.5 and 20,022 V5.M6.AUX.2 markers).
- Sign-off's DRC ran its deck on 245 of the die's 1,224 windows. Only window215 (M4 over x 173.76
  to 230.709 um, y 56.976 to 67.512 um) holds any of the seven places, markers 6 and 7, and it
  raises only V5.M6.AUX.2 within 0.5 um of them. Markers 1 to 5 lie in no window of this run.
  The nearest miss is window214, whose shapes stop at y 48.612 um, 0.32 um below marker 5.
- OpenROAD's checker (``drt::check_drc``), run by us on the final DEF over the same 6 x 49 um box
  with the DEF's own GCell grid, finds nothing.
- Sign-off's routing check runs that checker in three strips at two work tile sizes. The 17 um
  tiles left 64, 11 and 14 markers, the 21.3 um tiles 17, 4 and 4. Two of the 17 um markers lie
  at marker 5 (tile17-2.rpt). They are Shorts on M4 between ``_16721_`` and ``u_tile_0`` over the
  via pad on the pin, at x 201.312 to 201.341 and 201.337 to 201.341, y 48.960 to 48.984. The
  21.3 um tiles raised nothing at tile 0's pins, and sign-off kept no marker (routing/violations.txt
  is empty, and its rules item reads 0 violations). So, unlike on release 1.0.1, sign-off's checker
  did see one of the seven places, in one tile size only.

The seven are markers of the router's checker on the tile's abstract, and the drawn metal is
clean at all seven by the kit's deck. Sign-off's DRC covers only two of them.

The README should carry:

  The router's own checker leaves seven M4 spacing markers at tile 0's west pins, where seven top
  nets drop their V3 via onto a pin that lies inside the tile abstract's M4 obstruction. Sign-off's
  routing check runs another checker, which raised a short at one of the seven in one of its two
  tile sizes and kept none. The kit's deck reads the merged GDS clean at all seven, but sign-off's
  DRC sampled only two of them (runs/top-markers-2.rst).

Not checked
-----------

- The kit's deck ran on a flat clip that reached 3.3 um west and 3.7 um east of the tile's edge,
  from y 17 to 66 um. Its markers elsewhere in the clip were not judged. The net ``_16659_`` at
  y 12.684 um, which drops its via without a marker, lies outside the clip, and the rest of the
  tile's edge was not checked.
- Why the router's checker marks the vias at x 201.321 and not those at 201.357, and why
  sign-off's checker raised the short at marker 5 in one tile size only, were not traced inside
  the checkers.
- A window's area was taken as the extent of its M4 shapes, as in runs/top-markers-1.rst. Long
  wires stretch that extent, so a place near a window's edge was checked against its V3 shapes too.
- The pins of tiles 1 to 7 raise no router marker and were not looked at.
- No fix was tried (for example an abstract whose M4 obstruction stops short of the west pins).
