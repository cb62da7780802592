Top: the five router markers at tile 0's west pins
==================================================

The README said that sign-off's routing check leaves these five markers out as false markers at a
block's edge. We looked at them on the release databases of the make signoff run (layout of
c4036b5) to see where they lie and what reads them.

The markers
-----------

The route stage's marker report (build/mamey_gae/route.drc.rpt) and the router's checker run again
on final.odb, over a 5 x 40 um box and a 15 x 70 um box around the pins, give the same five. Each
is a Metal Spacing marker on M4 between a top net and ``u_tile_0``, 0.084 um wide and 0.024 um high.

= =========== ================== ========================= ===============
# Net         Tile pin           Marker x, y (um)          Side of the pin
= =========== ================== ========================= ===============
1 ``_16686_`` ``w_wgt_data[48]`` 201.312, 25.608 to 25.632 below
2 ``_16706_`` ``w_wgt_data[68]`` 201.312, 42.168 to 42.192 above
3 ``_16589_`` ``w_act_data[80]`` 201.312, 46.584 to 46.608 above
4 ``_16597_`` ``w_act_data[88]`` 201.312, 50.088 to 50.112 above
5 ``_16735_`` ``w_wgt_data[97]`` 201.312, 55.512 to 55.536 below
= =========== ================== ========================= ===============

All five span x 201.312 to 201.396, which is the tile's west edge (``u_tile_0`` is placed at
201.312, 2.160 in N) and the full width of its M4 pins (0 to 0.084 um in the tile's LEF). Each lies
against one long side of its pin.

They follow the block's edge, not the router's work regions. The GCell grid of the DEF is 0.57 um
from the origin, and the markers stand 0.102 um east of the nearest column line (201.210). Only
marker 2 crosses a row line (42.180). The router's checker takes a box as one area, and the same
five came back from the whole design at the route stage and from both boxes.

What makes them
---------------

Of the 318 top nets on tile 0's west pins, these five are the only ones whose wire drops a V3 via
onto the pin inside the tile's outline (at x 201.321, 9 nm inside the edge), with its M3 in the
36 nm sliver that the abstract leaves open on M3 at the west edge. The others reach their pin
along M4 from outside the tile.

In the tile's LEF every west M4 pin lies inside an M4 obstruction (x 0 to 0.565 um over y 0.624 to
32.856 um, and 0 to 0.68 um over 34.608 to 65.256 um). Each marker fills the 24 nm strip beside its
pin, and M4's spacing table asks 72 nm from metal wider than 25 nm, so the checker appears to read
the obstruction as wide metal one track from the pin. The drawn tile has no such shape there.

What the other checks read
--------------------------

- OpenROAD's checker (``drt::check_drc``), which sign-off's routing check runs, finds nothing in
  the 5 x 40 um box on the final DEF. Sign-off's routing check ran it in three strips at two work
  tile sizes (17 and 21.3 um). The 17 um tiles left 62, 13 and 17 markers, the 21.3 um tiles 5, 14
  and 5, none at tile 0's pins and none in both sizes, so it kept none (routing/violations.txt is
  empty). It never saw the five markers, so it did not leave them out. The false markers that its
  help names are those at the checker's own work tiles.
- In the merged GDS, each pin and its via pad form one M4 shape from x 201.301 to 201.396. No other
  M4 lies closer than 72 nm to any of the five (the nearest is the tile's own 24 nm wire, 72 nm
  above pin 2).
- The kit's KLayout deck, run by us on a flat 7 x 40 um clip of the merged GDS around the five pins,
  raises no M3, V3 or M4 marker within 0.5 um of them. A copy of the clip with one M4 shape 20 nm
  below pin 1 was flagged there (M4.S.1). Within 0.5 um of the five it raises only V5.M6.AUX.2. In
  the strip from x 201.1 to 201.6 um it also raises M4.S.5 on edges 1 nm long at 201.396, 56.232
  and 56.256 (beside another pin) and M5.S.5 at 201.34, 44.53. Sign-off's windows hold 3,046
  M4.S.5 and 814 M5.S.5 markers and it judges no violation, so it does not count these rules.
- Sign-off's DRC ran its deck on 245 of the die's 1,224 windows. Only one of them (window214, whose
  M4 spans x 181.5 to 217.6 um and y 37.8 to 48.6 um) holds any of the five places, markers 2 and
  3. It raises nothing within 0.5 um of marker 2 and only V5.M6.AUX.2 near marker 3. Markers 1, 4
  and 5 lay in no window of this run.

So the five are markers of the router's checker on the tile's abstract, and the drawn metal is
clean at all five by the kit's deck. That sign-off's DRC passes covers only two of them.

The README should carry:

  The router's own checker leaves five M4 spacing markers at tile 0's west pins, where five top nets
  drop their V3 via onto a pin that lies inside the tile abstract's M4 obstruction. Sign-off's
  routing check runs another checker, which raises none there. The kit's deck reads the merged GDS
  clean at all five, but sign-off's DRC sampled only two of them (runs/top-markers-1.rst).

Not checked
-----------

- The kit's deck ran on a flat clip that reached 3.3 um west and 3.6 um east of the tile's edge,
  from y 20 to 60 um. Its markers elsewhere in the clip were not judged, and the rest of the
  tile's edge was not checked.
- Why the router's checker reads the obstruction beside the pin rather than over it was not
  traced inside the router.
