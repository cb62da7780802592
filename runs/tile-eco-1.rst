Hold on the tile's input hops, and the ECO stage
================================================

The second sign-off run failed slack by half a picosecond: six input hops missed hold at FF, the
worst from ``e_res_data[27]`` to ``res_data_q[27]`` at -0.47 ps. The layout tool had the same path
at +2.9 ps. The port budgets count from the mean clock arrival, and the two timers pick a different
register near the mean as the reference (88.8 ps against 92.2 ps at FF), which moves every port
path by a few picoseconds.

An input hop has little room. Its data must arrive after the hold time at FF and before the setup
time at SS, and the 5% derates on a tree of about 180 ps take some 19 ps of the window at SS and
10 ps at FF. On the routed tile the window of an input hop, hold slack plus setup slack, is 15 to
26 ps. Route-stage repair had left 94 of these hops under 8 ps of hold, every one an input or the
scan return, and no register-to-register path under 8 ps.

We first tried hold repair on the extracted wires (the routed database with its SPEF). It added
232 delay cells, and the hops under 8 ps only went from 153 to 146: the repair still prices wires
by its own estimate, and padded paths that had 13 ps on extracted wires. Plain buffers in place of
the delay cells, which spend less setup for each picosecond of hold, left hold misses of up to
15 ps after the tree, and their repair then overfilled the edge strips. The ECO stage (flow/tile/eco.tcl) now works endpoint by endpoint on the extracted timing.
For each hop under its hold target it tries a small delay cell ahead of the flop, each other size
and threshold of the delay cells already there, and both together, and keeps the change that brings
hold nearest the target while setup keeps 12 ps. The new cells are placed at their flop and
legalized, and the nets that they and any displaced cells touch are routed again.

Each target was judged on OpenROAD's timer with the stage's SPEF, one corner a session as sign-off
does. That timer read the failing hop 1.1 ps better than sign-off.

============== ============ ============== ================ ================
Hold target    Cells added  Cells swapped  Hold, FF (ps)    Setup, SS (ps)
============== ============ ============== ================ ================
misses only    1            0              +0.6             +6.5
6 ps           28           27             +3.1             +6.7
7 ps           58           57             +3.1             +8.0
8 ps           107          101            +3.7             -2.2
9 ps           177          147            +4.0             +3.8
============== ============ ============== ================ ================

Above 7 ps the stage starts to move many neighbours in the edge strips, and setup after routing no
longer follows what the stage predicted with unrouted new nets. A target of 10 ps did not legalize.
We kept 7 ps with a setup guard of 12 ps. The hold cells stay at 4.8% of the cell area, under the
limit of 8%.

::

  eco: 58 endpoints under 7 ps, 58 delay cells added, 57 swapped, 1 still under
  eco: 301 nets rerouted
  [INFO DRT-0199]   Number of violations = 0.

The one hop left under target is the scan return, whose setup cannot give more. What the input hops
keep at sign-off (about 2 ps) is less than the flat-timing loss of 4 to 6 ps that the notes give for
paths inside a block. For the hops that loss is already in the budgets, whose -30 ps minimum input
delay assumes 50 ps of skew between the two tiles' clock branches. Flat timing of the routed top
will show whether the hops keep it.
