# Mamey-GAE

Mamey-GAE is the graph aggregation-combination engine of a GNN inference
accelerator, built in ASAP7 at 1.2 GHz. For each batch of 16 destination
nodes it sums (or takes the maximum of) the INT8 features of each node's
sampled neighbours, requantizes the result, multiplies it by one layer's
128 x 128 INT8 weights in a row of eight weight-stationary tiles and writes
the INT8 embeddings back over AXI4. The top, `mamey_gae`, holds the CSR
walk, four aggregation engines behind a 4x4 crossbar, 20 SRAM macros, the
feeder and the result collector. The tile, `gae_tile`, is hardened once and
placed eight times along the south edge of an L-shaped outline.

![routed top](runs/top_layout.png)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and
what the chip team needs to place the block in
[doc/integration.rst](doc/integration.rst).

## Status

Not signed off. The tile passes its whole sign-off run (SIGNOFF PASS). The
top has been routed and taken to GDS and through a whole run in both modes;
what it still fails is listed in `signoff/pending` and under open items
below. RTL freeze is declared: the RTL is that of commit 2230e31, and a
later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

Each figure names the run or check that gave it. The runs are listed in
[runs/runs.csv](runs/runs.csv), with a short record of each that decided
something. The tile's figures come from tile-signoff-5 (commit ba7976c).
The top's come from top-signoff-4, a whole run on the layout of commit
ba7976c, except where the table names top-grid-1: the present grid (four
M9 straps of 2 um under each bump column, commit f6af73a) was judged by
the sign-off checks of the grid, drop, DRC, LVS, routing, slack, slew and
parasitics only, and by the project's own checks. The picture is of that
layout.

| target | required | measured | source |
|---|---|---|---|
| core_clk setup at SS, tile | 833 ps | +10.4 ps | tile-signoff-5 |
| core_clk hold at FF, tile | >= 0 | +3.2 ps | tile-signoff-5 |
| core_clk setup at SS, top | 833 ps | +29.3 ps (+25.3 ps in the whole run) | top-grid-1, top-signoff-4 |
| core_clk hold at FF, top | >= 0 | +9.3 ps (+8.0 ps in the whole run) | top-grid-1, top-signoff-4 |
| flat timing at every tile and port crossing | >= 0 at SS and FF, both modes | worst setup +115.6 ps at SS (tile 7 to top), worst hold +34.9 ps at FF (tile 0 to top) | own flat timing check on top-grid-1 |
| skew in core_clk across tiles and top | 100 ps | 53.8 ps at SS, 31.9 ps at FF | own skew check on top-grid-1 |
| cfg_clk against core_clk | balanced | cfg_clk registers 618 to 621 ps against core_clk 599 to 648 ps (mean 614 ps) at SS | top-grid-1 flow report |
| sustained rate | 64 cycles per node | 64.00 in order and with interleaved reads | bench runs workload and interleave |
| static IR drop | tile 0.5%, top 2.5% | tile 0.38%; top 2.87% on VDD, VSS within 2.5% (2.01% and 2.11% with 16 um M9 straps, which broke the M9 width rule) | tile-signoff-5, top-grid-1, top-signoff-4 |
| utilization | tile 58%, top 52% | tile 54.3%, leg 53.2% | own utilization check |
| plain channels | 10 um | 0.24 um widest | own channel check |
| hold-buffer share | tile < 8%, top < 10% | tile 4.76%, top 9.09% | own hold-buffer check |
| SLVT share | <= 32% | tile 17.7%, top 5.6% | own SLVT check |
| bench | every run passes | 12 of 12 | sign-off bench |
| coverage | 90% lines and branches | 100% at both levels, no exclusion | sign-off coverage |
| mutants | the limits' bars | pass at both levels | sign-off mutants |
| bound checkers: tile edge, clock gates, result latency, weight lead at tiles 0 and 7 | every run passes | 12 of 12 in 5.1 s on four cores | own bound bench, `make bound-checks` at commit a0deafc |
| scan shift through every chain | pass | pass on the routed netlists (one chain of 35,126 flops) | own scan check |
| control outputs known after reset | pass | pass on the routed netlists | own four-state check |
| tile pin pairs | no mismatch | no mismatch, tile 7's east inputs tied | own pin check |

## Open items

- Top sign-off: top-signoff-4 passed 25 checks; its drc failed on the
  16 um M9 straps that had brought the drop within 2.5%. With four straps of
  2 um a column (top-grid-1) drc passes, but the drop on VDD is 2.87%
  against 2.5%, under the upper accumulator row above the last VDD bump row
  on the die. The scan enable's slew fails too (below). Both stand in
  `signoff/pending`. No whole run has judged the present grid.
- The tile's routed utilization is 54.3% against 58%, so its outline can
  shrink by about 6% of its core area at the next pass (specification, RTL
  freeze). The leg is at 53.2% against 52% and can grow by about 2%.
- The scan enable's tree at the top breaks the slew limit at about 100
  pins. The layout tool's slew repair takes the enable's nets for constant
  under case analysis; freeing the enable in the tree stage buffered them,
  but crowded the AXI4 read data pins until the route left shorts, so that
  change was taken back. Building that tree at placement is the next step.
- Five mutants survive at the top (12, 13, 94, 104 and 105) and three in
  the tile (20, 21 and 105) in the sign-off's mutant checks of commit
  b68a980, which pass at both levels. The sign-off's mutant check cannot see
  any of them, because its bench sees only the top's ports and none of them
  changes a port in any run. The bench with checkers bound into the RTL
  (`make bound-checks`) catches 12 and 105 of the top and 21 of the tile in
  every run. For 13, 104 and 94 of the top and 20 and 105 of the tile the
  specification (Verification, Surviving mutants) gives the reason, cycle by
  cycle, why they change nothing that a pin or port ever reads.
- The tile's plan check failed in CI at commit a0deafc, on the 58% outline
  of commit 4c9aab0. The M6 keep-out over the clock band leaves 5.9 um of
  the 58.8 um die open, where the check allows less than a tenth of the
  width.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), a synthesis
tool, a placer and router, a simulator and an equivalence checker, with the
ASAP7 kit and OpenROAD-flow-scripts' platform files. [tools/README.rst](tools/README.rst)
names the tools, their versions and which one runs each step.

The test command, which continuous integration runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the tile's flow through placement with its gates
(unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies), the plan check, equivalence of the placed tile with
its RTL, and the early constraint checks of both levels. It also runs the
bench with bound checkers (`make bound-checks`), which repeats the twelve
bench runs with checkers bound to the tile edge, the clock gates, the
collector's input register and the weights of tiles 0 and 7, and writes its
logs to build/bound_checks. It ends with a line
`N passed, M failed`. On a clean clone of commit bf13935 it passed 7 of 7
in 14 minutes 35 seconds on four cores. With the bound bench added, at
commit a0deafc in a working tree with no earlier tile or top build, it took
14 minutes 57 seconds on four cores, of which the bound bench took 5 seconds,
and passed 7 of 8: the tile's plan check failed (open items).

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of the
tile and then of the top (recording their figures in runs/signoff.csv), and
runs every check of the project's own: pin pairs, utilization, channels,
hold-buffer and SLVT shares, skew, flat timing, scan shift and four-state
simulations of the routed netlists, the bench with bound checkers, and the
checks' fault runs. It writes a summary to build/signoff/summary.txt and
fails if any step failed. It runs outside CI.

`make handoff` writes the hand-off views of both levels from the final
databases into build/handoff (GDS, netlists with scan, SPEF of each corner,
SDC of each mode, the tile's abstract and timing views), runs their checks,
flat timing, the pin check and port timing on them, adds the sign-off
summaries and writes MANIFEST.tsv. It fails if an input is missing or if a
level's sign-off run judged another DEF than the one handed off.
`make view-timing` compares the top's timing with the tile's views against
flat timing at every crossing, and `make handoff-check-faults` runs each
hand-off check on a faulty input.

Other targets: `make tile-place`, `make top-place`, `make tile-views`,
`make top-finish`, `make top-gds`, `make layout-checks`,
`make tile-scan-check`, `make top-scan-check`, `make tile-xcheck`,
`make top-xcheck`, `make bound-checks`.
