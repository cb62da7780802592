Gap at 769 ps
=============

Before any change for the 1.3 GHz grade, release 1.3's routed databases (clean clone of bb71e66)
were timed by sign-off at 769 ps, with ``signoff run --only timing`` in folders of their own, and
both levels were placed afresh at 769 ps by the flow. The constraints then had only the new period
and the tile's chain budgets at its limits' figures (568 ps outside a hop, 683 ps outside the scan
return, 733 ps outside a repeater pass). The tile's timing views in the top were still release
1.3's.

Routed release 1.3 at 769 ps, failing endpoints by class at SS (nothing failed hold at FF):

=============================== ========== ========= ==============================================
Class                           Worst (ps) Endpoints Fix and estimated gain
=============================== ========== ========= ==============================================
Tile input hops                 -58.6      316       window of setup at SS and hold at FF, see below
Tile clock repeater passes      -46.1      2         none: the limit leaves a pass 1 ps (below)
Tile internal (PE columns)      -40.7      108       synthesis and repair at 769 ps
Tile scan return pass           -18.5      1         repair at 769 ps
Top crossbar, read-modify-write -36.0      84        synthesis and placement at 769 ps
Top edge fetch and read port    -34.8      14        synthesis and placement at 769 ps
Top result write port           -21.0      1         synthesis and placement at 769 ps
Top ports (AXI4 read valid)     -15.0      1         placement at 769 ps
Top weight stream and feeder    -7.5       7         placement at 769 ps
=============================== ========== ========= ==============================================

The top's other miss, ``min_period`` of -64 ps at each tile's ``core_clk``, is the 833 ps tile view
and goes with the tile's new views. No memory input or output, ``cfg_clk`` path or top-to-tile
crossing failed. Fresh placements at 769 ps read -44.7 ps (TNS -97 ps) in the tile and -57.6 ps
(TNS -258 ps) in the top, both with ideal clocks.

Input hops
----------

Every tile input hop is a window: the neighbour's side keeps 568 ps of the period at SS, and hold
at FF counts from an arrival 30 ps before the edge, so the delay cells that give hold at FF take
setup at SS. On release 1.3's tile at 769 ps the worst hop (``w_act_data[127]``) had 170 ps of
RVT delay cells and lost 40 ps of clock between the reference register at the mean arrival,
launching late, and its own register, capturing early. Sign-off's timer credits no common tree
between a port's reference register and the capturing register, so each corner's derate on the
whole insertion delay comes off the window: about 30 ps at SS and 18 ps at FF on a 180 ps tree.
Measured per hop, the window (setup at SS plus twice the hold at FF) was 12 to 23 ps short.

The fixes, each measured on the tile at 769 ps:

- SLVT clock tree: insertion at SS from 159 to 200 ps down to 103 to 132 ps, which gives back
  about a third of the derate.
- SLVT registers at the chain inputs: setup at SS and hold at FF take about 13 ps less of the
  window than RVT's. Placement and setup repair had turned 262 of them back, so they are held.
- Hold cells: the tile's own paths are padded in LVT and the input hops in SLVT, whose delay grows
  1.7 times from FF to SS against 2.05 in RVT.
- ECO margins of their own for input hops, a step that trades spare hold for setup, and a final
  trim on the extracted wires that swaps the threshold of hold cells (same footprint, no new
  routing).

Clock repeater passes
---------------------

The tile's sign-off configuration holds the repeaters' outputs to an output delay of at least
733 ps, which was the 833 ps period less the repeater's 100 ps pass. At 769 ps that leaves a pass through one buffer
769 - 733 - 10 - 25 = 1 ps after its 10 ps input and the uncertainty, less the derate on the
reference register. No layout meets it (46 ps short at SS, 31 ps at TT, 23 ps at FF on release
1.3's tile). The constraints keep the 100 ps pass (0.669 ns at 769 ps), which every corner meets,
and sign-off's sdc check flags the limit.
