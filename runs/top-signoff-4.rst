Top: sign-off at RTL freeze
===========================

The whole ``signoff run`` with ``--record`` on the top built from commit ba7976c: the row's clock
tree through the tiles' repeaters, the scan chain restitched so that tile 0's scan input keeps its
RTL driver, the tiles' scan enables under case analysis, and the new grid (M8 straps of 2 um at a
6.4 um pitch, one 16 um M9 strap of each net under its bump column). 25 checks pass.

::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  constrained  19 of 19 items passed
  FAIL  ir           fail pending/*: nothing fails under the pending row mamey_gae:ir:*: remove the row
  OPEN  electrical   fail slew/func/SS: 102 pins over; worst u_result_collect.u_write_port.aw_addr_q[62]$_DFFE_PP_/SE 0.4667 ns (at most 0.32)
  FAIL  drc          fail rule/M9.W.5: 23 of 'Max. width of M9 : 2000nm' at (190.00, 86.66) in mamey_gae, ...
  FAIL  levels       fail gae_tile: no run of its own has judged this GDS
  SIGNOFF FAIL mamey_gae (not signed off): 25 passed; failed: ir, drc, levels; open: electrical

========================== ==================== ====================
Figure                     top-signoff-3        top-signoff-4
========================== ==================== ====================
Setup WNS at SS            +36.0 ps             +25.3 ps
Hold WNS at FF             +8.4 ps              +8.0 ps
Static drop, VDD           7.48%                2.01%
Static drop, VSS           4.97%                2.11%
Scan enable pins over slew 85                   102
Power (bench workload)     288.6 mW             230.5 mW
Cell area                  8,229.5 um2          8,362.9 um2
========================== ==================== ====================

The drop now passes: the wide M9 under each column spreads the bump's current, and the dense M8 lets
it down to the M7 and M5 straps over the accumulator macros. The pending row for it was removed.
The same M9 straps break the kit's largest width for M9 (2 um), which only the drc check sees;
splitting each into straps of at most 2 um is the next grid change. The levels item failed because
the tile's own run (tile-signoff-5) was still going when this run started; ``--only levels`` after
both passed. The scan enable's slew is unchanged in cause (the tree's nets are constant under case
analysis for the slew repair). The power figure fell from 288.6 mW to 230.5 mW between the two runs; its cause was not examined.
