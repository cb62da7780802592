Power breakdown of release 1.3
==============================

The top's power under the bench's workload in run ``signoff-bb71e66b64-20261225T092217Z`` (commit
bb71e66, release 1.3's release run) against release 1.2's run
``signoff-91536aa8ff-20261224T231554Z``, split by scripts/power_breakdown.py from each run's
sign-off folders with the locked limits, as in power-breakdown-2::

  python3 scripts/power_breakdown.py --top NEW/mamey_gae --tile NEW/gae_tile \
      --before-top OLD/mamey_gae --before-tile OLD/gae_tile --limits signoff/mamey_gae.limits.toml --out FILE.rst
  power breakdown: PASS, 222.356 mW against the report's 222.356 mW, written to FILE.rst

The rest of this file is the script's output, with the build folders' paths as they stood on the
machine. Against the first release run (222.2 mW, power-breakdown-2) the top's own clock network
reads 0.26 mW less and its logic 0.33 mW more, after the rebuild that put the pins back at release
1.2's places, and the memories' output nets move by at most 0.04 mW. The memory clock pins, the
limits' added figures and the tiles read the same to the microwatt.

Power of ``mamey_gae`` from the sign-off power check of run ``signoff-bb71e66b64-20261225T092217Z``,
top folder ``/var/cache/mamey/rel13b/build/signoff/mamey_gae`` and tile folder
``/var/cache/mamey/rel13b/build/signoff/gae_tile`` (named by the run ledger beside the folder, by
the report's digest). Before is run ``signoff-91536aa8ff-20261224T231554Z``, top folder
``/var/cache/mamey/rel12c/build/signoff/mamey_gae`` and tile folder
``/var/cache/mamey/rel12c/build/signoff/gae_tile`` (named by the run ledger beside the folder, by
the report's digest).

+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
| Group                                         | Part                         | Before  | Before  | After   | After   | Difference |
|                                               |                              | mW      | share   | mW      | share   | mW         |
+===============================================+==============================+=========+=========+=========+=========+============+
| Accumulator set 0 (8 x fakeregfile_64x64)     | clock pin rclk               |  25.834 |   9.0 % |  16.149 |   7.3 % |     -9.685 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | clock pin wclk               |  25.834 |   9.0 % |  10.548 |   4.7 % |    -15.286 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | other pins                   |   0.005 |   0.0 % |   0.005 |   0.0 % |     -0.000 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | output nets (switching)      |   0.303 |   0.1 % |   0.342 |   0.2 % |     +0.038 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | leakage                      |   1.031 |   0.4 % |   1.031 |   0.5 % |     +0.000 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
| Accumulator set 1 (8 x fakeregfile_64x64)     | clock pin rclk               |  25.834 |   9.0 % |  12.123 |   5.5 % |    -13.711 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | clock pin wclk               |  25.834 |   9.0 % |   7.923 |   3.6 % |    -17.912 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | other pins                   |   0.004 |   0.0 % |   0.004 |   0.0 % |     -0.000 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | output nets (switching)      |   0.208 |   0.1 % |   0.203 |   0.1 % |     -0.006 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | leakage                      |   1.031 |   0.4 % |   1.031 |   0.5 % |     +0.000 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
| Weight macros (4 x fakeram_256x128)           | clock pin clk                |  12.917 |   4.5 % |   2.824 |   1.3 % |    -10.093 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | other pins                   |   0.030 |   0.0 % |   0.030 |   0.0 % |     -0.000 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | output nets (switching)      |   0.044 |   0.0 % |   0.047 |   0.0 % |     +0.003 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | leakage                      |   0.516 |   0.2 % |   0.516 |   0.2 % |     +0.000 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
| Added per macro (limits)                      | fakeregfile_64x64, 16 x 3 mW |  48.000 |  16.6 % |  48.000 |  21.6 % |     +0.000 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | fakeram_256x128, 4 x 8 mW    |  32.000 |  11.1 % |  32.000 |  14.4 % |     +0.000 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
| Tiles (8 x gae_tile), split of the tile's run | clock network x 8            |   8.712 |   3.0 % |   8.712 |   3.9 % |     +0.000 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | registers x 8                |  23.791 |   8.2 % |  23.791 |  10.7 % |     +0.000 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | logic x 8                    |  25.605 |   8.9 % |  25.605 |  11.5 % |     +0.000 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | leakage x 8                  |   0.226 |   0.1 % |   0.226 |   0.1 % |     +0.000 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
| Top's own cells                               | clock network                |   6.187 |   2.1 % |   6.401 |   2.9 % |     +0.214 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | registers                    |  12.094 |   4.2 % |  12.172 |   5.5 % |     +0.078 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | logic                        |  12.346 |   4.3 % |  12.631 |   5.7 % |     +0.285 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
|                                               | leakage                      |   0.037 |   0.0 % |   0.043 |   0.0 % |     +0.007 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+
| Total                                         | equals the report's power_mw | 288.425 | 100.0 % | 222.356 | 100.0 % |    -66.068 |
+-----------------------------------------------+------------------------------+---------+---------+---------+---------+------------+

The top's own cells are classified as the timer grouped them for the power check (power/clocks.log).
The clock network holds the cells whose outputs all lie on clock nets (1272 BUF, 145 ICG), the
registers are the flip-flops (12344 SDFH), and logic is every other cell, fillers and taps included
at zero. The leakage of all three is its own row. The same grouping of the tile's run gives its
split (190 BUF, 27 ICG in its clock network), and each group, leakage added back, equals the
report's clock, sequential and combinational figure within 0.05 mW at both levels. The tiles count
at the top as 8 x 7.292 mW of the tile's run, so their split is the tile's run's and not measured at
the top. A macro's clock pins are evaluated from its Liberty energy per edge times the pin's toggle
rate, and "other pins" is the rest of its internal power in instances.tsv, which equals the Liberty
figure of its other pins within 0.1 %. The check's figures leave out the internal power that the
macros' Liberty gives on whole buses (addresses and data), 7.603 mW under this workload, so it is in
no row.

+----------------------------------------------------------------+----------+----------+------------+
| Figure                                                         | Before   | After    | Difference |
+================================================================+==========+==========+============+
| Total power (mW)                                               |  288.425 |  222.356 |    -66.068 |
+----------------------------------------------------------------+----------+----------+------------+
| Report's power_mw (mW)                                         |  288.425 |  222.356 |    -66.068 |
+----------------------------------------------------------------+----------+----------+------------+
| Energy per node at 64 cycles and 1.2 GHz (nJ)                  |   15.383 |   11.859 |     -3.524 |
+----------------------------------------------------------------+----------+----------+------------+
| Report's workload_energy_nj (nJ)                               | 2269.595 | 1749.707 |   -519.887 |
+----------------------------------------------------------------+----------+----------+------------+
| Report's workload_ns (ns)                                      | 7868.935 | 7868.935 |     +0.000 |
+----------------------------------------------------------------+----------+----------+------------+
| Simulated core_clk cycles                                      |     9446 |     9446 |         +0 |
+----------------------------------------------------------------+----------+----------+------------+
| Saving if every macro clock pin toggled only when enabled (mW) |   66.897 |    0.209 |    -66.687 |
+----------------------------------------------------------------+----------+----------+------------+
| Total less that saving (mW)                                    |  221.528 |  222.147 |     +0.619 |
+----------------------------------------------------------------+----------+----------+------------+
| Energy per node less that saving (nJ)                          |   11.815 |   11.848 |     +0.033 |
+----------------------------------------------------------------+----------+----------+------------+

+--------------------------+-------+--------+--------------+--------------+---------+---------+-----------+-----------+------------+------------+------------+
| Port                     | Clock | Enable | Clock edges  | Clock edges  | Enabled | Enabled | Clock pin | Clock pin | Saving if  | Saving if  | Clock pin  |
|                          | pin   | pin    | per core_clk | per core_clk | share,  | share,  | mW,       | mW,       | gated, mW, | gated, mW, | difference |
|                          |       |        | edge,        | edge,        | before  | after   | before    | after     | before     | after      | mW         |
|                          |       |        | before       | after        |         |         |           |           |            |            |            |
+==========================+=======+========+==============+==============+=========+=========+===========+===========+============+============+============+
| Accumulator set 0, read  | rclk  | ren_in |       1.0000 |       0.6251 |  0.6233 |  0.6233 |    25.834 |    16.149 |      9.732 |      0.047 |     -9.685 |
+--------------------------+-------+--------+--------------+--------------+---------+---------+-----------+-----------+------------+------------+------------+
| Accumulator set 0, write | wclk  | wen_in |       1.0000 |       0.4083 |  0.4065 |  0.4065 |    25.834 |    10.548 |     15.333 |      0.046 |    -15.286 |
+--------------------------+-------+--------+--------------+--------------+---------+---------+-----------+-----------+------------+------------+------------+
| Accumulator set 1, read  | rclk  | ren_in |       1.0000 |       0.4693 |  0.4675 |  0.4675 |    25.834 |    12.123 |     13.757 |      0.046 |    -13.711 |
+--------------------------+-------+--------+--------------+--------------+---------+---------+-----------+-----------+------------+------------+------------+
| Accumulator set 1, write | wclk  | wen_in |       1.0000 |       0.3067 |  0.3049 |  0.3049 |    25.834 |     7.923 |     17.958 |      0.046 |    -17.912 |
+--------------------------+-------+--------+--------------+--------------+---------+---------+-----------+-----------+------------+------------+------------+
| Weight macros, access    | clk   | ce_in  |       1.0000 |       0.2186 |  0.2168 |  0.2168 |    12.917 |     2.824 |     10.117 |      0.023 |    -10.093 |
+--------------------------+-------+--------+--------------+--------------+---------+---------+-----------+-----------+------------+------------+------------+
| Weight macros, write     |       | we_in  |              |              |  0.0271 |  0.0271 |           |           |            |            |            |
+--------------------------+-------+--------+--------------+--------------+---------+---------+-----------+-----------+------------+------------+------------+

The enabled share is the enable pin's static probability over the workload, which changes only at
clock edges in this simulation and so is the share of simulated cycles with the port enabled. Both
accumulator sets aggregate and feed in turn (batch b uses set b mod 2), so each set's row covers
both roles. The weight macros read in the cycles with ce_in high and we_in low, which these
probabilities cannot give exactly. The saving takes each clock pin's energy per edge at core_clk's
edge rate times its enable's share, against its power in the run, and leaves out the clock gates
that would be added. The added figures of the limits do not depend on activity.
