Top: first placements
=====================

Both runs took the top from synthesis through the floorplan, macro placement,
power grid, scan swap and timing-driven placement with repair, with the SS and
FF libraries and the tile's timing views loaded. Clocks are ideal at this
stage, so setup is indicative and hold is before any repair.

The first run (top-place-1) used the first aggregation design, which wrote
each beat into the four banks in lockstep. We then put back the four engines
and the 4x4 crossbar that the requirements name, and the second run
(top-place-2) placed that netlist. The engines cost about 4,500 synthesized
cells. The leg grew from 187.9 um to 199.6 um wide, because the floorplan
script sizes it from the scan netlist's area.

=================== ============= =============
Figure              top-place-1   top-place-2
=================== ============= =============
Synthesized cells   30,107        34,787
Setup WNS at SS     +25.9 ps      +48.8 ps
Setup TNS at SS     0             0
Hold WNS at FF      -11.4 ps      -12.9 ps
Leg utilization     52.5%         52.7%
Leg width           187.92 um     199.58 um
=================== ============= =============

The worst setup paths of top-place-2 run from the core reset pin through the
port gates to the AXI4 outputs (289 ps of slack against the one-period bound)
and, among register paths, from the edge fetch's request select into its
address adder. The leg is already at 52.7% before the clock tree and hold
repair, mostly because repair added 12,761 buffers, so the leg will need to
grow or the repair to be reined in before routing. That is open.

The placed top is pictured in top_place.png: the accumulator macros stand in
two rows above the tile row, the weight macros on the south edge by tile 0,
and the notch is empty.
