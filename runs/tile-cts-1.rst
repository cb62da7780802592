Tile clock tree and repair
==========================

The tile's tree starts at its ``core_clk`` pin in the middle of the clock band and reaches 2,855
scan flops, 1,792 of them behind the 27 clock gates. The first tree used a BUFx12f root and the
builder's own choice of buffers. It came out seven levels deep, with a latency of 198 to 207 ps at
SS. A BUFx16f root and a list of five buffer sizes, from BUFx4 to BUFx16f, gave five levels and
about 10 ps less. Leaves of 48 flops saved another 5 ps, and a skew bound of 30 ps about 15 ps, but
the builder then spends the extra bound on skew on purpose, so we kept 24 flops a leaf (the
placement fanout limit) and ``-max_skew 20``.

Clock wires are estimated on M5, where the tree is routed. After the tree the constraints are read
again with ``::clock_tree_built`` set, so the port budgets count from the mean arrival of the built
tree, and setup and hold are repaired with the SS and FF libraries loaded. Hold repair aims at
8 ps, which leaves room for the 4 to 6 ps that hold loses when the tile is timed flat in the top.
The scan enable is freed for hold repair, so the shift paths get their cells too.

The first repair reported the two repeater passes (``clk_rep_c_in`` to ``clk_rep_c_out`` and the
west pair) at -14.6 ps of setup and -7.8 ps of hold, and kept trying to mend them. The repeaters
are fixed BUFx12f cells under dont_touch. Sign-off times the same passes at +17.9 ps and +30.3 ps,
because it takes the reference register's latency once for both sides of the pass (the layout
tool's note is in tools/README.rst). The stages after the tree now leave the repeater passes out of
their own timing, and sign-off judges them.

======================================== ============ ============
Figure (layout tool, placement wires)    First tree   Kept tree
======================================== ============ ============
Root, levels, clock buffers              BUFx12f, 7,  BUFx16f, 5,
                                         280          263
Latency at SS, no derates (ps)           198 to 207   189 to 195
Tree skew, no derates (ps)               8.9          6.8
Setup WNS at SS (ps)                     -14.5        +2.4
Hold WNS at FF (ps)                      -7.8         -1.8
Hold cells, share of cell area           1,089, 3.8%  1,106, 3.9%
======================================== ============ ============

The first column counts the repeater passes, the second leaves them out. The hold miss in the second
column is the scan return, a pass from ``e_scan_ret`` to ``w_scan_ret`` that setup repair had made
an inverter pair. The layout tool times it pessimistically for the same reason as the repeaters,
and the ECO stage pads it after routing.

::

  [INFO CTS-0901]  Latency 188.6 - 195.4 ps, skew 6.8 ps, largest slew at a register 36.8 ps, wire 7237 um
  [WARNING CTS-0928] By the timer the registers of core_clk lie 40.1 ps apart, over all ways and edges, derates included.

Not checked here: the tree's latency against what the top balances to. Sign-off reads 178.6 ps at
SS for the routed tile.
