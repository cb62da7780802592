Top: clock trees, routing and finish
====================================

The top now runs past placement through three more stages, each a script of its own in
flow/top: ``cts.tcl`` (trees, clock balance, setup and hold repair), ``route.tcl`` (repair on the
tree stage's global routes, detailed route, a balance and repair round on extracted wires) and
``finish.tcl`` (filler, final database, DEF, netlist and SPEF). The GDS is merged by KLayout from
the kit's cell GDS and the tile's ``final.gds``, with the memories left as empty cells. The tile's
views were those of 06:00 in build/gae_tile/views, written while its flow was still being
finished. Its typical view, which sign-off needs for power, is written by the top's make file
from the tile's routed database with the tile's own view script.

Clock distribution
------------------

The tiles' ``core_clk`` pins are fed from the top's ordinary tree for this first pass, not by the
planned length-matched trunk through the tiles' repeaters, whose inputs the RTL still ties low.
Our first tree had the tiles as sinks. The tree builder could place no buffer over the row, drove
several tiles from one leaf (1.6 ns of slew) and delayed the whole leg to match them (553 to
752 ps). Each tile now has a driver of its own in the boundary fence by tile 0, off the clock
port, with a wire along the tiles' M6 band. The four far feeds take a wide rule (two to four
times the width), so that tile 7's pin is not too slow.

Hold between two tiles cannot be repaired at the top, so the tiles are balanced at FF by delay
buffers ahead of their drivers. The feeds are mostly wire and the delay buffers are cells, so at
SS the nearer tiles come up to 140 ps later than the far ones, where the chain steps have setup
in hand. The leg is balanced to tile 0's registers (its pin plus the view's 175 ps of insertion
at SS), and ``cfg_clk`` to the leg's mean, both by delay buffers ahead of the tree's root. The
balance has to be judged on extracted wires: the placement estimate priced tile 7's feed 200 ps
high and the global route still three times its extracted capacitance, and a tree stage that
balanced on global routes pushed the whole leg to 1.6 ns once a wide feed was mispriced. The tree
stage therefore balances only the leg and ``cfg_clk`` to tile 0, and the route stage balances the
tiles among themselves after the detailed route, then the leg and ``cfg_clk`` again.

The memories' clock pins are taken off the clock before the tree and hung on it after, each on a
copy of the leaf buffer that clocks most of the nearest registers launching into it. Hung on the
leaf itself, two or three memory pins had made that leaf's registers 100 ps late.

Grid and routing
----------------

The first detailed route stopped on tile 6's ``clk_rep_w_in``, which has no M6 track and was shut
in by an M7 strap above it (DRT-0073). No strap offset clears all sixteen such pins, so the M7
straps are cut across the band over the row. Pieces of the top's lower straps that pdngen had left
in the gaps between abutted tiles broke spacing to the tiles' obstructions and doubled M6 to M7
vias (40 of the 49 markers of the first route), so all straps below M7 over the row are removed.
Back-to-back accumulator macros stood 10 nm apart and are now 0.2 um apart. The global route takes
no layer adjustment: at 0.25 it reported 502 tracks over the adjusted capacity, all within the
real tracks. Abutted pins between tiles get a short wire each, so that every net has parasitics.

=========================== ================= ================= =================
Figure                      first try         top-route-1       top-route-2
=========================== ================= ================= =================
Detailed route violations   49                7                 7
Global route overflow       502 (adjusted)    0                 0
Tile pins at FF             163 to 216 ps     257 to 272 ps     213 to 229 ps
Leg mean arrival at SS      643 ps            759 ps            656 ps
Setup WNS at SS             +16.3 ps          +43.5 ps          +16.6 ps
Hold WNS at FF              +0.8 ps           +1.2 ps           -12.9 ps
Leg utilization             52.4%             52.6%             53.0%
Hold cells, share of area   9,106, 7.1%       9,274, 7.2%       9,935, 7.5%
=========================== ================= ================= =================

The first try reached sign-off only with two faults of its inputs (no typical view of the tile,
and a net named as an instance, which Verilog does not allow), and top-route-1 is the layout of
top-signoff-1. top-route-2 adds the balance and repair round on extracted wires, the port buffers,
ties for the far tiles in the end strip and the wider far feeds. Its hold misses are AXI4 read
data inputs into the read buffer, where the layout tool times the input delay against the
reference register's early latency (``tools/README.rst``), and sign-off timed the same paths with
slack in hand in top-signoff-1. The seven router violations left are M4 spacing between top wires
and tile 0's obstruction beside seven of its west pins.

In top-route-2 utilization is 53.0% against the 52% target. Cell area grew by 1.224 from the scan
netlist, where the plan took 1.2, and the extra point is the hold cells (622 um2) and the port
buffers. Growing the leg by the measured factor (1.225, 201.3 um wide) was tried: its route left
19 violations, 8 of them shorts by the AXI4 ports, and a doubled M6 to M7 via over tile 0, so we
kept the planned leg for this pass and left the utilization open.

The picture is ``top_layout.png``: signal and clock wires over the leg, the band's feeds along the
tile row, and the notch empty.
