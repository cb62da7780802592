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
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The RTL, the testbench, the constraints of both modes and
the flow of both levels exist at full size, and both levels have been routed
and taken to GDS. The tile's last whole sign-off run failed one check (rtl,
on the naming of one array, since listed and passing alone); the top's first
whole run failed seven, each listed in `signoff/pending`. RTL freeze is not
declared yet. Each figure names the run or check that gave it; the runs are
listed in [runs/runs.csv](runs/runs.csv) with a short record of each that
decided something. All runs below use the RTL of commit 3f17fd2. The tile's
figures come from the flow as committed in 681363f. The top's routed figures
come from a layout made before the layout tool's crosstalk buffering was
turned off (fe6b3ad); the committed top flow has only been placed since
(top-place-3: 2,881 buffers, leg 50.0%, setup +36.7 ps).

| target | required | measured | source |
|---|---|---|---|
| core_clk setup at SS, tile | 833 ps | +10.4 ps | tile-signoff-3 |
| core_clk hold at FF, tile | >= 0 | +3.2 ps | tile-signoff-3 |
| core_clk setup at SS, top | 833 ps | +48.8 ps | top-signoff-1 |
| core_clk hold at FF, top | >= 0 | +2.9 ps | top-signoff-1 |
| skew across tiles and top | 100 ps | not met: tile clock pins 223 to 418 ps, leg registers 628 to 668 ps at SS | top-route-1 flow report |
| sustained rate | 64 cycles per node | 64.00 in order and with interleaved reads | bench runs workload and interleave |
| static IR drop | tile 0.5%, top 2.5% | tile 0.38%; top 16.1%, worst at the accumulator macros | tile-signoff-3, top-signoff-1 |
| utilization | tile 58%, top 52% | tile 54.3% routed; leg 52.4% routed | tile-signoff-3, top-route-1 |
| hold-buffer share | tile < 8%, top < 10% | tile 4.8%, top 7.1% | flow reports |
| SLVT share | <= 32% | tile 17.7%, top 7.7% | flow reports |
| bench | every run passes | 12 of 12 | sign-off bench |
| coverage | 90% lines and branches | pass at both levels | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | pass at both levels | sign-off mutants |
| scan shift through every chain | pass | pass on placed netlists (top chain 35,074 flops) | own check |
| control outputs known after reset | pass | pass on placed netlists | own check |
| tile pin pairs | no mismatch | no mismatch | own check |

## Open items

- The top's sign-off misses in `signoff/pending`: the scan input of tile 0
  in the equivalence and rtl checks, IR drop of 16.1% at the accumulator
  macros with the bump feed points, parasitics on 2,226 nets,
  slew at the tiles' tied clock repeater inputs, the tiles' scan enables
  unconstrained for want of an arc in the tile view, and the tile's level.
- The plan's length-matched clock trunk through the tiles' M6 band and
  clock repeaters is not built; the repeaters' inputs are tied low in the
  RTL, and the ordinary tree leaves about 200 to 400 ps between the tiles'
  registers and the leg's. Flat timing across the levels with extracted
  tiles has not been run on the routed top.
- The tile's routed utilization is 54.3% against 58%, so its outline can
  shrink at the next pass.
- Five mutants survive in the top and four in the tile. Each was examined:
  none changes an output port in any bench run from a zero or all-ones start
  (a clock gate's edge, resets of registers that flush themselves within
  three cycles, the tiles' unconnected clock repeaters).
- RTL freeze is not declared.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), a synthesis
tool, a placer and router, a simulator and an equivalence checker, with the
ASAP7 kit and OpenROAD-flow-scripts' platform files. [tools/README.rst](tools/README.rst)
names the tools, their versions and which one runs each step.

The test command, which continuous integration runs:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, the tile's flow through placement with its gates (unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies), the
plan check, equivalence of the placed tile with its RTL, and the early
constraint checks of both levels. It ends with a line `N passed, M failed`.

Other targets: `make tile-place`, `make top-place`, `make tile-views`,
`make tile-scan-check`, `make top-scan-check`, `make tile-xcheck`,
`make top-xcheck`, `make layout-checks`.
