Sign-off of the tile with the ECO stage
=======================================

This run judged the tile after the ECO stage of tile-eco-1, with the top's bench now passing, and
wrote the tile's figures to runs/signoff.csv. Of 26 checks that judged something, 25 passed. Timing
is met at every corner in both modes, with 10.4 ps of setup at SS and 3.2 ps of hold at FF, both on
input hops (``w_wgt_data[68]`` and ``w_act_data[121]``). The bench runs at 64 core cycles per node.
DRC ran on 36 of the die's 49 windows and found nothing that stock blocks do not also break.

The one failure is the rtl check. It found the 272 bits of the unpacked ``group_q`` array of
``tile_pe_column`` unpaired, as in tile-signoff-1, and this time judged the 40 ``sum`` registers
behind them different. The same layout (final.def unchanged, by its SHA-256) passed rtl in a run
made in a copy of the project shortly before, where those points rested on random cycles. The
equivalence checker proves the final netlist equal to the RTL with the scan enable low, so we take
this as the check's pairing of the array, not as a fault of the netlist. Listing the module under
``[[retimed]]`` in signoff/gae_tile.toml, or naming the array's bits alike in synthesis and in the
RTL, would settle it. Neither is done here.

================================== ============ ============
Figure                             Sign-off 2   This run
================================== ============ ============
Setup slack, SS (ps)               +9.9         +10.4
Hold slack, FF (ps)                -0.5         +3.2
Cell area (um2)                    2,168.3      2,172.0
Utilization, cells and taps (%)    54.2         54.3
Clock latency, SS (ps)             178.6        178.7
Clock skew (ps)                    12.5         12.2
Hold cells, share of cell area     4.6%         4.8%
Router violations                  0            0
IR drop (%)                        0.38         0.38
Power (mW)                         7.38         7.39
================================== ============ ============

::

  PASS  slack        30 of 30 items passed, 833 s
  FAIL  rtl          4 of 5 items passed, 1971 s
          fail registers: 40 of 2583 registers' next states differ from the RTL: g_column[0].u_column.sum[0], ...
  SIGNOFF FAIL gae_tile (not signed off): 25 passed; failed: rtl

Not judged by this run: flat timing of the tile inside the top, and the views, which sign-off
reads only at the top. The view check of ``make tile-views`` passed on the views of this layout.
