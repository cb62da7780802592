Top: first whole sign-off
=========================

This run took the first routed top (top-route-1) through every check in both modes. The top's
clock tree was the ordinary one, not the planned trunk through the tiles' clock repeaters, and the
tile views were those of the routed tile. Timing passed at every corner: setup +48.8 ps and hold
+2.9 ps, clock skew 43 ps among the top's own registers.

Seven checks failed. Each is a row of signoff/pending:

::

  FAIL  equiv        1 of 5428 macro inputs differ from the synthesised netlist: u_tile_0/w_scan_fwd
  FAIL  ir           drop/VDD 13.097 % (at most 2.5); drop/VSS 16.107 % (at most 2.5)
  FAIL  parasitics   2226 of 56550 loaded nets have no or partial parasitics
  FAIL  electrical   worst u_tile_7/clk_rep_c_in 0.5749 ns (at most 0.3196)
  FAIL  constrained  7 endpoints are unconstrained: u_tile_1/w_scan_en ... u_tile_7/w_scan_en
  FAIL  structure    37 constant outputs and 4 unread inputs not listed
  FAIL  levels       build/signoff/gae_tile/report.json says FAIL

The constant outputs and unread inputs are the AXI4 fields and address bits that the interface
specification fixes; they are now listed under [[allow]] with that reason, which only the next
run confirms. The drop was measured with the grid fed at the bump points (46 for VDD and 44 for
VSS, on the M9 straps under the pads), and the macros' power, the tiles included, came to
258.5 mW, far above the 80 mW that the specification gives the 20 SRAMs. Both the grid under the
accumulator macros and that power figure need a second look. The repeater slews come from the RTL's tie-offs on the tiles' repeater inputs, which
the top's tree script is to replace. The unconstrained scan enables need a tile view with the
feedthrough's arc. The flat skew across tiles and top was not measured by this run: the flow's
own report gives the tiles' clock pins 223 to 418 ps at SS against 628 to 668 ps at the leg's
registers, so the plan's 100 ps target is far from met with the ordinary tree.

=================== ==========
Figure              Value
=================== ==========
Setup slack (ns)    +0.0488
Hold slack (ns)     +0.0029
Placed cells        52,151
Cell area (um2)     8,124.3
Utilisation (%)     42.5 (die; the leg alone is 52.4% by the flow's report)
Power (mW)          289.0, of it 258.5 in macros
=================== ==========
