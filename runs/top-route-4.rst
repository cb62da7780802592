Top: row clock tree through the tiles' repeaters
================================================

Until top-route-3 every tile had a driver of its own in the leg and a feed of up to 480 um along the
band, the four far feeds at three times the width. The feeds were balanced at FF by delay buffers,
which left the nearer tiles up to 126 ps later than the far ones at SS, and tile 7's pin near the
slew limit. From this run on, the top's RTL joins the tiles' repeaters into a tree of equal lengths
(specification, clock distribution): a trunk through the centres of tiles 0 and 2 to tile 4's west
edge, then halves, quarters and leaves, so that from the middle on every tile's path passes the same
number of repeaters over the same lengths of wire.

The tree stage takes the row's tile pins off their nets while the leg's tree is built and puts them
back after, with one driver (``tile_clock_driver``) off the port net by tile 0. The row's segments
carry a rule of twice the width and spacing on M6 and M7. The balance no longer pads tiles among
themselves. It compares the tiles' registers (pin plus the view's 175 ps insertion at SS) with the
leg's mean arrival and delays whichever is earlier, then sets ``cfg_clk`` to the leg.

From the route stage's log::

  tile core_clk pins at slow 383.8 383.6 383.7 383.5 383.4 383.3 383.2 383.1
  tile core_clk pins at fast 217.1 216.9 217.0 216.8 217.1 217.0 216.9 216.8
  row: tile registers at 558.5 ps at SS against the leg's 563.1 ps, 2 delay buffers

========================================== ================= =================
Figure (flow report on extracted wires)    top-route-3       top-route-4
========================================== ================= =================
Tile clock pins at SS                      265 to 391 ps     383.1 to 383.8 ps
Tile clock pins at FF                      186 to 205 ps     216.8 to 217.1 ps
Leg registers at SS (min, mean, max)       600, 612, 656 ps  585, 600, 651 ps
cfg_clk registers at SS (mean)             605 ps            637 ps
Setup WNS at SS                            +33.2 ps          +26.8 ps
Hold WNS at FF                             +8.8 ps           +8.6 ps
Router violations                          7                 7
Leg utilization                            52.7%             52.8%
Hold cells, share of cell area             7.8%              8.2%
========================================== ================= =================

The seven router violations are the M4 spacing markers beside tile 0's west pins, as before. The
repair round after the balance moved the leg's mean from 563 ps to 600 ps and ``cfg_clk`` from 599
to 637 ps, so the row's registers now come about 42 ps before the leg's mean. That spread, with
the leg's own, is what the skew check measures; it was not balanced again in this run.
