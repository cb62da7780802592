Power breakdown of release 1.2
==============================

The top's power of release 1.2 under the bench's workload is 288.4 mW in the sign-off power check of
run ``signoff-91536aa8ff-20261224T231554Z`` (the ``make signoff`` run, whose two report.json files
its run ledger lists by digest). We split it with scripts/power_breakdown.py, which reads the run's
power tables, the macros' Liberty as the check read it, the workload's pin activity and the locked
limits, and fails unless its rows add up to the report's ``power_mw`` within 0.05 mW.

The run
-------

On the sign-off folders of that run's build folder, which were only read, on 2 cores::

  R=build/signoff
  python3 scripts/power_breakdown.py --top $R/mamey_gae --tile $R/gae_tile \
      --limits signoff/mamey_gae.limits.toml --out FILE.rst
  power breakdown: PASS, 288.425 mW against the report's 288.425 mW, written to FILE.rst

With the same folders given again as ``--before-top`` and ``--before-tile`` it passed as well, with a
difference of +0.000 mW in every row. The two tables below are the script's output of the first
command. The tiles' four rows are the split of the tile's own run times 8, since the top counts each
tile as the 7.292 mW of that run. The top's own cells are split by the groups that the timer formed
for the check (1,142 buffers and 109 clock gates in the clock network, 12,340 flip-flops among the
registers), and each group equals the report's clock, sequential and combinational figure within
0.05 mW.

+-----------------------------------------------+------------------------------+---------+---------+
| Group                                         | Part                         | mW      | Share   |
+===============================================+==============================+=========+=========+
| Accumulator set 0 (8 x fakeregfile_64x64)     | clock pin rclk               |  25.834 |   9.0 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | clock pin wclk               |  25.834 |   9.0 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | other pins                   |   0.005 |   0.0 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | output nets (switching)      |   0.303 |   0.1 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | leakage                      |   1.031 |   0.4 % |
+-----------------------------------------------+------------------------------+---------+---------+
| Accumulator set 1 (8 x fakeregfile_64x64)     | clock pin rclk               |  25.834 |   9.0 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | clock pin wclk               |  25.834 |   9.0 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | other pins                   |   0.004 |   0.0 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | output nets (switching)      |   0.208 |   0.1 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | leakage                      |   1.031 |   0.4 % |
+-----------------------------------------------+------------------------------+---------+---------+
| Weight macros (4 x fakeram_256x128)           | clock pin clk                |  12.917 |   4.5 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | other pins                   |   0.030 |   0.0 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | output nets (switching)      |   0.044 |   0.0 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | leakage                      |   0.516 |   0.2 % |
+-----------------------------------------------+------------------------------+---------+---------+
| Added per macro (limits)                      | fakeregfile_64x64, 16 x 3 mW |  48.000 |  16.6 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | fakeram_256x128, 4 x 8 mW    |  32.000 |  11.1 % |
+-----------------------------------------------+------------------------------+---------+---------+
| Tiles (8 x gae_tile), split of the tile's run | clock network x 8            |   8.712 |   3.0 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | registers x 8                |  23.791 |   8.2 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | logic x 8                    |  25.605 |   8.9 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | leakage x 8                  |   0.226 |   0.1 % |
+-----------------------------------------------+------------------------------+---------+---------+
| Top's own cells                               | clock network                |   6.187 |   2.1 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | registers                    |  12.094 |   4.2 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | logic                        |  12.346 |   4.3 % |
+-----------------------------------------------+------------------------------+---------+---------+
|                                               | leakage                      |   0.037 |   0.0 % |
+-----------------------------------------------+------------------------------+---------+---------+
| Total                                         | equals the report's power_mw | 288.425 | 100.0 % |
+-----------------------------------------------+------------------------------+---------+---------+

+--------------------------+-------+--------+--------------+---------+-----------+-----------+
| Port                     | Clock | Enable | Clock edges  | Enabled | Clock pin | Saving if |
|                          | pin   | pin    | per core_clk | share   | mW        | gated, mW |
|                          |       |        | edge         |         |           |           |
+==========================+=======+========+==============+=========+===========+===========+
| Accumulator set 0, read  | rclk  | ren_in |       1.0000 |  0.6233 |    25.834 |     9.732 |
+--------------------------+-------+--------+--------------+---------+-----------+-----------+
| Accumulator set 0, write | wclk  | wen_in |       1.0000 |  0.4065 |    25.834 |    15.333 |
+--------------------------+-------+--------+--------------+---------+-----------+-----------+
| Accumulator set 1, read  | rclk  | ren_in |       1.0000 |  0.4675 |    25.834 |    13.757 |
+--------------------------+-------+--------+--------------+---------+-----------+-----------+
| Accumulator set 1, write | wclk  | wen_in |       1.0000 |  0.3049 |    25.834 |    17.958 |
+--------------------------+-------+--------+--------------+---------+-----------+-----------+
| Weight macros, access    | clk   | ce_in  |       1.0000 |  0.2168 |    12.917 |    10.117 |
+--------------------------+-------+--------+--------------+---------+-----------+-----------+
| Weight macros, write     |       | we_in  |              |  0.0271 |           |           |
+--------------------------+-------+--------+--------------+---------+-----------+-----------+

Energy per node at 64 cycles and 1.2 GHz is 15.38 nJ. Over the whole workload (7,869 ns, 9,446
core cycles) the report gives 2,269.6 nJ.

Where the power goes
--------------------

The macros' clock pins are the largest rows, 116.3 mW or 40% of the total: 103.3 mW on the 32
clock pins of the accumulator macros and 12.9 mW on the weight macros. Each pin draws 1.345 pJ per
edge on every edge of ``core_clk``, because in release 1.2 they all run on the ungated clock (edge
ratio 1.0000), while the ports are enabled in only 30% to 62% of the cycles and the weight macros in
22%. The locked figures added per macro come next at 80.0 mW (28%), then the tiles at 58.3 mW (20%)
and the top's own cells at 30.7 mW (11%).

Clock gating can reduce only the clock pin rows and the clock networks. If every macro clock pin
toggled only in the cycles that its port is enabled, the macros would save about 66.9 mW (56.8 mW on
the accumulators, 10.1 mW on the weights), which takes the total to about 221.5 mW and the energy
per node to 11.8 nJ. That estimate leaves out the power of the clock gates that would be added. The
80 mW of added figures do not depend on activity, so no gating changes them, and the tiles' and the
top's clock networks already hold clock gates.

What was not checked
--------------------

The split by set is a split by instance. Both sets aggregate and feed in turn (batch b uses set b
mod 2), so this workload cannot separate the two roles. The weight macros read in the cycles with
``ce_in`` high and ``we_in`` low, which the pins' probabilities cannot give exactly. The check's
figures leave out the internal power that the macros' Liberty gives on whole buses (address and
data pins), 7.6 mW under this workload, so it is in no row. The tiles' split was not measured at the
top.

The script was seen to fail on a copy of the top's instances.tsv without the row of
``u_agg_unit.u_acc_s1_b2_h0.u_macro`` (the other inputs linked to the run's)::

  power breakdown: FAIL: macro u_agg_unit.u_acc_s1_b2_h0.u_macro (fakeregfile_64x64) is not in instances.tsv
  power breakdown: FAIL: 1 instances of the timer's groups are not in instances.tsv (first u_agg_unit.u_acc_s1_b2_h0.u_macro)
  power breakdown: FAIL: instances.tsv internal_power_mw: 126.0007 mW here against 132.4598 mW in the report
  power breakdown: FAIL: instances.tsv switching_power_mw: 14.9609 mW here against 15.0162 mW in the report
  power breakdown: FAIL: instances.tsv leakage_power_mw: 2.4858 mW here against 2.6147 mW in the report
  power breakdown: FAIL: macros, added figures and tiles: 248.1180 mW here against 257.7612 mW in the report
  power breakdown: FAIL: total: 278.7814 mW here against 288.4246 mW in the report

It also failed, exit 1, without one flip-flop's row (the total then stays within 0.05 mW, and the
timer's groups catch it), with a figure taken out of report.json, without power/clocks.log and on an
activity line without its probability.
