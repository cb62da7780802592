Spare cells in both levels
==========================

This record is of the branch that brought the spares in, before it took release 1.0.1's port
buffers. Release 1.1's figures, from one make signoff of the merged commit, are in
runs/release-1.1.rst.

Both levels now carry spare-cell groups, created after global placement (specification, Floorplan,
Spare cells). They were built with ``make tile-finish tile-views top-finish top-gds CPUS=8-11
THREADS=4`` from the release 1.0 build, which reran both levels from the floorplan, and signed off
with ``signoff run signoff/gae_tile.toml -j 4 --record --out build/signoff/gae_tile`` (34 minutes)
and then the same for ``mamey_gae`` (67 minutes), each pinned to four cores. Both runs ended
SIGNOFF PASS, the top's levels item on the tile's run::

  SIGNOFF PASS gae_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mamey_gae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Two faults of the first layouts were found in their netlists and mended before these runs. The
script connected only the inputs of signal type, so the spare flip-flops' clock pins stayed open and
the tree builder saw 2,855 sinks in the tile where it should have seen 2,865. The pins of clock type
are now connected too, to the root of the clock that most of the eight nearest registers take. In
the first top, an anchor moved off one keep-out could land in the next: two groups of the AXI4 read
port went into the port fence at x = 199.1 um. Each anchor now moves along its row to the nearest
place where the whole group clears every keep-out, and grid points that fall on a memory move the
same way, within half a pitch, instead of being dropped. That took the top from 30 groups to 54.

==================================== ================= ================= ================= =================
Figure                               tile, release 1.0 tile, spares      top, release 1.0  top, spares
==================================== ================= ================= ================= =================
Cells (placed, without taps, fill)   13,434            13,739            55,322            55,162
Spare cells and ties                 0                 150 (10 groups)   0                 810 (54 groups)
Setup WNS at SS                      +6.4 ps           +5.4 ps           +17.2 ps          +39.4 ps
Hold WNS at FF                       +3.7 ps           +5.0 ps           +7.9 ps           +11.1 ps
Utilization, with spares (without)   58.8%             59.0% (58.6%)     53.0%             53.0% (52.8%)
Hold share, without spares (with)    4.97%             5.71% (5.67%)     9.47%             8.63% (8.54%)
SLVT share                           19.5%             17.6%             6.0%              5.3%
Static drop VDD / VSS                0.27% / 0.29%     0.31% / 0.34%     2.33% / 1.73%     2.32% / 1.72%
Power (bench workload)               7.52 mW           7.29 mW           290.4 mW          288.3 mW
Leakage                              0.031 mW          0.028 mW          2.620 mW          2.619 mW
Wire length                          71,718 um         71,605 um         661,863 um        663,167 um
==================================== ================= ================= ================= =================

The release figures are from the ``make signoff`` run of c4036b5 (runs/signoff-1.rst), the others
from the two runs above and the own checks on their layouts. The top's setup and hold and the
tile's hold are better and the tile's setup 1 ps worse. Those moves come from the tree and the
repairs, which drew other solutions on the new placements, rather than from the spares themselves:
every input of a spare is tied, so no data path runs through one, and the spare flip-flops only add
sinks to the trees. The tile's hold cells went from 1,528 to 1,769. The
utilization checks judge the figure with the spares, which take rows like any cell, and the
hold-buffer checks judge the share without them in the cell area. Both pass both ways.

``make spare-lists`` on the two layouts::

  spare groups: 10, 130 spare cells and 20 ties
  reach from 13589 cells to the nearest group's middle: mean 11.0 um, 95% within 20.3 um, all within 25.1 um
  spare groups: 54, 702 spare cells and 108 ties
  reach from 54313 cells to the nearest group's middle: mean 11.6 um, 95% within 20.7 um, all within 34.7 um

The top's farthest cells lie between the memories, where the keep-outs beside their pin edges
leave no room for a group.

Own checks on these layouts, each run alone: pin, utilization, channel, hold-buffer, SLVT and spare
lists passed, the layout checks' fault runs (7 of 7) and the scan check's new fault run (a spare
flip-flop with its scan enable on ``w_scan_en`` fails and is named) failed as they must, and the
scan shift and four-state checks passed at both levels. The scan check counted 10 idle spares off
the tile's chain of 2,855 and 134 off the top's chain of 35,126 (54 in the top and 10 in each tile).
The skew check read 45.6 ps at SS and 29.6 ps at FF over 34,838 registers (target 100 ps), flat
timing found no negative slack on the 18 crossings in either mode, and its two fault runs failed as
they must. The tile's CI gates passed: the placement gate in both modes, the plan check (which now
counts the 10 idle spares apart, and fails on a copy whose first spare has its enable on
``w_scan_en``), equivalence of the placed tile with its RTL, and the early sign-off run. ``make
handoff`` passed on these layouts with 47 files, the two spare lists among them, and its 11 fault
runs failed as they must. ``make ci`` passed 8 of 8 in 1,515 s on four cores, the bound checkers
(12 of 12) among them. Not run on these layouts: ``make signoff`` as one command and ``make
view-timing``.
