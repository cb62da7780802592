Tile: the outline at 58%
========================

The locked limits now hold the tile's outline to a die of at most 3,905 um2, which is 58% of a
core sized from the routed area at RTL freeze. The floorplan keeps 13 cell rows per PE row (240
rows, 64.8 um of core) and takes the width from the scan netlist's area times the growth measured
at freeze (12.3%), at 58.5%. That gives 1,072 sites, a core of 57.89 x 64.80 um and a die of
58.75 x 65.88 um. The chain pins keep their rows, so every pair still meets at the same offset.

The first build at this width stopped in the ECO stage::

  eco: 292 endpoints under 7 ps, 278 delay cells added, 291 swapped, 185 still under
  [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize: 230 sites short.

Almost all of those endpoints were the west inputs (128 on ``act_data_q``, 126 on ``wgt_data_q``),
whose registers stand in the west edge strip. The strips are sized from their registers' area, at
50% density, and after routing the west strip was 92.5% full of registers, taps and the route
stage's hold cells, so the ECO's delay cells had no room. At 40% the strips are 3.62 um (west) and
4.10 um (east) wide, and the ECO closes::

  eco: 122 endpoints under 7 ps, 122 delay cells added, 120 swapped, 3 still under

The whole run on this layout (commit 4c9aab0, built with the tile's flow at 4 threads), with
``--record``::

  PASS  goals        1 of 1 items passed
  SIGNOFF PASS gae_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

======================= =================== ===================
Figure                  tile-signoff-5      tile-signoff-6
======================= =================== ===================
Die area                4,165.9 um2         3,870.6 um2 (goal 3,905)
Core area               4,041.6 um2         3,751.1 um2
Utilization (own check) 54.3%               58.8%
Setup WNS at SS         +10.4 ps            +6.4 ps
Hold WNS at FF          +3.2 ps             +3.7 ps
Hold-cell share         4.76%               4.97%
Static drop             0.38%               0.27% VDD, 0.29% VSS
Power (bench workload)  7.42 mW             7.52 mW
======================= =================== ===================

Worst paths
-----------

Every one of the five worst setup paths at SS and the five worst hold paths at FF is an input hop,
from a chain input to its register in an edge strip. The port budget puts the neighbour's launch
568 ps after the mean clock arrival, and two delay cells (an HB4 and an HB2, 171 ps at SS) hold
the data back for hold at FF, so setup keeps what the clock's skew between the mean register
(209 ps) and the input register (173 ps after the edge) leaves.

=========== ===================== ============================ ==========
Check       Start                 End                          Slack
=========== ===================== ============================ ==========
setup, SS   ``w_wgt_data[43]``    ``wgt_data_q[43]``           +6.4 ps
setup, SS   ``w_wgt_data[101]``   ``wgt_data_q[101]``          +8.2 ps
setup, SS   ``w_act_data[23]``    ``act_data_q[23]``           +8.6 ps
setup, SS   ``e_res_tile[0]``     ``res_tile_q[0]``            +9.0 ps
setup, SS   ``w_act_data[35]``    ``act_data_q[35]``           +9.0 ps
hold, FF    ``w_act_data[71]``    ``act_data_q[71]``           +3.7 ps
hold, FF    ``w_act_data[20]``    ``act_data_q[20]``           +3.9 ps
hold, FF    ``w_wgt_data[19]``    ``wgt_data_q[19]``           +3.9 ps
hold, FF    ``e_res_data[22]``    ``res_data_q[22]``           +3.9 ps
hold, FF    ``w_wgt_data[0]``     ``wgt_data_q[0]``            +3.9 ps
=========== ===================== ============================ ==========

An input hop's setup and hold share a window of 10 to 20 ps. The input registers hang on plain
buffer branches of the tile's tree while most registers sit behind clock gates, so at SS the input
registers are clocked 35 ps before the mean and at FF 17 ps after it, which narrows the window at
both corners. The next step would be to balance the input registers' branch against the gated
ones at both corners. That would give each hop back up to the skew it now loses, 35 ps at SS
and 17 ps at FF on these registers.
