Tile abstract: M4 pin access at the west and east edges
=======================================================

The router's own checker leaves seven M4 Metal Spacing markers at tile 0's west pins in release
1.3's top (build/mamey_gae/route.drc.rpt of the release run), at the same seven places as release
1.1 (runs/top-markers-2.rst). We traced them to the M4 obstruction of the tile's abstract and
changed how flow/tile/views.tcl draws it near the west and east edges. The top was not routed
again for this record.

Cause
-----

Two of the seven, as the report gives them::

  violation type: Metal Spacing
  	srcs: net:_16716_ inst:u_tile_0
  	bbox = (201.3120, 20.1360) - (201.3960, 20.1600) on Layer M4
  violation type: Metal Spacing
  	srcs: net:_16792_ inst:u_tile_0
  	bbox = (201.3120, 62.9520) - (201.3960, 62.9760) on Layer M4

Each of the seven nets drops a V3 via onto its pin at x 201.321 um, 9 nm inside the outline
(``u_tile_0`` is placed at 201.312, 2.160 in N)::

  - _16716_ ( u_tile_0 w_wgt_data[39] ) ( _39438_ Y ) + USE SIGNAL
    + ROUTED M4 ( 201321 20124 ) ( 201324 * )
    NEW M3 ( 201321 20124 ) VIA34

The via's M4 pad runs from x 201.301 to 201.341 um, so the net's metal on the pin reaches 11 nm past
the outline. In release 1.3's abstract every west pin (x 0 to 0.084 um) lies wholly inside the M4
obstruction, which along the pin column is::

  RECT  0 0.624 0.037 32.376 ;        RECT  0.037 0.624 0.68 32.904 ;
  RECT  0 34.608 0.025 65.256 ;       RECT  0.025 34.176 0.68 65.256 ;

The pads of markers 1 to 4 overlap the first strip and those of markers 5 to 7 the third. The 318
top nets on tile 0's west pins reach them as follows (scripts/pin_vias.py and a count of the final
DEF):

=================================================== ===== =======
Access                                              Nets  Markers
=================================================== ===== =======
M4 wire from the west, ending at x 201.324          298   0
VIA45 at x 201.372, pad wholly on the pin           11    0
VIA34 at x 201.357, pad wholly on the pin           2     0
VIA34 at x 201.321, pad across the outline          7     7
=================================================== ===== =======

Only some pins are exposed. On a test layout of ours (a DEF with the tile placed as tiles 0 and 7,
and one top net on each of the 636 edge pins) an M4 wire from outside onto every pin draws a marker
at 25 pins (16 west, 9 east), each a 24 nm strip beside the pin over its full length. All seven
markers of the route are among the 16 west ones. The route reached the other 9 from M5 or with a
via pad wholly on the pin, which the checker does not mark. The far side of each strip lies on a y
edge of an obstruction rectangle elsewhere in the same merged shape (y 18.000 of
``RECT 56.225 18 56.533 32.328`` for marker 1, y 30.408 of ``RECT 1.091 1.152 2.365 30.408`` for
marker 4). Our reading is that the checker splits the wide obstruction at these lines and then asks
M4's 72 nm spacing for metal 25 nm or wider between such a piece and the net's metal on the pin. We
did not trace this inside the checker. The runs below, all on release 1.3's routing, are what
supports it.

========================================================== =================================
M4 obstruction of the abstract near the edges               Markers at tile 0's west edge
========================================================== =================================
as released                                                 7
without the edge strips (x 0 to 0.037 and 0 to 0.025 um)    0
without the part over the pins, strips kept                 0
cut back 24, 48 or 60 nm around every pin                   514, 490 and 490
drawn metal less the pins within 0.2 um of the edge         0
========================================================== =================================

The obstruction near the pins stands only partly for metal of the tile. In the tile's final DEF,
within 0.2 um of the west edge, there are 190 pieces of M4 on pin tracks (each pin's own wire, from
x 0.084 um) and 82 wires on other tracks that start 0.025 to 0.133 um from the edge, 29 of them one
track (24 nm) from a pin. At the east edge there are 213 and 16 (0.043 to 0.151 um from the edge).
No M4 other than the pins lies within 0.025 um of the west edge or 0.043 um of the east edge. The
edge strips therefore cover nothing but the pins. They are the bloat of the wires that start at
0.025 and 0.037 um, cut at the outline.

Fix
---

flow/tile/views.tcl writes the abstract a second time without bloat and takes from it the
obstruction rectangles on the layer of the edge pins (M4) that lie within ``abstract_edge_band``
(0.2 um, flow/tile/settings.tcl) of the west and east edges. It cuts the pins out of them and puts
them in place of the bloated obstruction there. Beyond the band the bloated obstruction stays as it
was. The band reaches 0.044 um further than the pin length (0.084 um) plus the wide spacing
(0.072 um), so every bloated shape keeps at least 0.116 um from a pin. Pins, size and every other
layer are unchanged. Written from release 1.3's tile, the M4 obstruction grows from 218 to 709
rectangles and the abstract from 720 to 739 kB. As a result, the abstract is no longer
byte-identical to release 1.2's.

scripts/abstract_edge_check.py is now part of ``make tile-views``. It reads M4's spacing table from
the kit's technology LEF. It holds every west and east pin to 0.024 um from any obstruction and
0.072 um from any obstruction part at least 0.025 um wide. The pin's own track beyond its inner end
is exempt. It also checks that every M4 shape of the routed tile lies under an obstruction or a
pin. ``make tile-edge-faults`` puts an obstruction over ``w_act_valid`` in one copy of the abstract
and drops the first M4 obstruction, a drawn wire, from another. Both fail.

Checks
------

We ran the views script on core 14 with one thread on copies of release 1.3's tile build and of
the current tile build of the work tree at /var/cache/mamey/w14, in /var/cache/mamey/pins14. The
checker runs and the test layouts are scratch work in the same folder and are not part of the
project.

======================================================== ======================== ===============
Check, on release 1.3's tile and top                     Abstract as released     New abstract
======================================================== ======================== ===============
Router's checker, whole top, release 1.3's final DEF     7                        0
Same, 4 um wide boxes at the 9 tile edges                7 at tile 0, 0 elsewhere 0
Test layout, M4 markers: wire, via on the first track    25, 21, 33, 0            0, 0, 0, 0
inside, via outside, via on the second track inside
Edge check                                               FAIL, 636 of 636 pins    PASS
View check, pin comparison with releases 1.2 and 1.3     not run                  PASS
======================================================== ======================== ===============

::

  ok   M4: 318 west pins, none within 0.072 um of an obstruction at least 0.025 um wide
  ok   M4: every routed shape (46283, layers M4 M4.PIN) lies under an obstruction or pin
  abstract edge check: PASS
  covered_pin: fails as it must (FAIL M4: 318 west pins, none within 0.024 um of any obstruction; 1 faults: ...
  bare_metal: fails as it must (FAIL M4: every routed shape (46283, layers M4 M4.PIN) lies under an ...

On the copy of the current build the new abstract has the same header and pins as that build's own
abstract and the same obstructions on every other layer. The edge check passes (49,842 M4 shapes
covered) and fails on the build's own abstract. The view check passes. On the test layout the M4
markers fall from 20, 28 and 28 to 0. That build's tile is 59.022 um wide, with the east pins moved
by 0.270 um in its own abstract as well, so the pin comparison with releases 1.2 and 1.3 fails
there. This change does not cause it.

A via on the third track from the edge lands past the pin's inner end and onto the pin's own wire.
The abstract cannot tell that wire apart from a stranger's, so the checker marks it with both
abstracts (631 shorts before, 403 shorts and 923 end-of-line keep-outs after). No route used it.

Not run
-------

- The top was not routed with the new abstract. In the next top route, build/mamey_gae/route.drc.rpt
  should hold no marker with ``inst:u_tile_`` at a tile's west or east edge (x 201.312 um for tile 0
  at the present width). The edge check should pass in ``make tile-views``. scripts/pin_vias.py lists
  any via dropped onto a west pin.
- Sign-off and the kit's deck were not run. The top may now bring M4 up to 0.2 um into the tile
  between the drawn shapes, and only the top's route and sign-off will show how it uses that.
- The M3 obstruction, with its 36 nm sliver at the west edge, and the north and south edges, which
  have no pins, are unchanged.

Outcome in the release run
--------------------------

The top routed on this abstract at 769 ps ended its detailed route with no marker of the router's
own checker. Sign-off's routing check of the first release run of release 1.4, which runs the
router's checker afresh with the technology LEF's rules, then found 521 end-of-line keep-out
markers at the inner ends of the edge pins of tiles 0 and 7 (release-1.4-run-1). The abstract went
back to the bloated obstruction, and the seven markers at tile 0's west pins stay an open item.
