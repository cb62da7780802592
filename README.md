# Mamey-GAE

Mamey-GAE is the graph aggregation-combination engine of a GNN inference
accelerator, built in ASAP7. For each batch of 16 destination nodes it sums
(or takes the maximum of) the INT8 features of each node's sampled
neighbours, requantizes the result, multiplies it by one layer's 128 x 128
INT8 weights in a row of eight weight-stationary tiles and writes the INT8
embeddings back over AXI4, one node every 64 cycles. The top, `mamey_gae`,
holds the CSR walk, four aggregation engines behind a 4x4 crossbar, 20 SRAM
macros (16 `fakeregfile_64x64`, 4 `fakeram_256x128`), the feeder and the
result collector. The tile, `gae_tile`, is hardened once and placed eight
times (`u_tile_0` to `u_tile_7`) along the south edge of an L-shaped
outline. The die is 678.24 x 172.8 um and a tile 58.752 x 65.88 um. After
synthesis the tile has 11,030 cells and the top 34,939 of its own. Release
1.3 runs at 1.2 GHz (833 ps), and release 1.4 is a speed grade at 1.3 GHz
(769 ps).

![routed top](runs/top_layout.png)

The routed top of release 1.3, drawn from its release run's DEF. The leg
with the memories is in the west, the tiles run along the south edge, and
the notch above them is left to the chip's router.

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
review of the plan in [doc/design_review.rst](doc/design_review.rst), and
what the chip team needs to place the block in
[doc/integration.rst](doc/integration.rst). The releases, their runs and
figures, and the open items in full are in
[doc/releases.rst](doc/releases.rst), and the make targets in
[doc/flow.rst](doc/flow.rst).

## Targets and results

The limits are the specification's, and the power goal is release 1.3's.
The release 1.3 column comes from its release run,
signoff-bb71e66b64-20261225T092217Z, and the release 1.4 column will come
from release 1.4's release run.

| target | required | release 1.3, 833 ps (1.2 GHz) | release 1.4, 769 ps (1.3 GHz) | source |
|---|---|---|---|---|
| `core_clk` period | 833 ps for release 1.3, 769 ps for release 1.4 | 833 ps | TBD (release 1.4 run) | sign-off limits |
| setup at SS, tile and top | >= 0 | +5.4 ps, +28.0 ps | TBD (release 1.4 run) | sign-off slack |
| hold at FF, tile and top | >= 0 | +5.0 ps, +11.4 ps | TBD (release 1.4 run) | sign-off slack |
| flat timing at every crossing | >= 0 at SS and FF, both modes | 18 crossings a mode, none negative; worst setup +149.5 ps, worst hold +41.3 ps | TBD (release 1.4 run) | own flat timing check |
| skew in `core_clk` across tiles and top | 100 ps | 65.3 ps at SS, 36.6 ps at FF | TBD (release 1.4 run) | own skew check |
| hold-buffer share, tile and top | < 8%, < 10% | 5.71%, 8.09% | TBD (release 1.4 run) | own hold-buffer check |
| SLVT share, tile and top | <= 32% | 17.6%, 5.9% | TBD (release 1.4 run) | own SLVT check |
| utilization, tile and leg | 58%, 52% | 59.0%, 53.3% | TBD (release 1.4 run) | own utilization check |
| static IR drop, tile | 0.5% | 0.31% VDD, 0.34% VSS | TBD (release 1.4 run) | sign-off ir |
| static IR drop, top | 2.5% | 1.98% VDD, 1.10% VSS in the leg; 0.59% VDD, 0.64% VSS at the tiles' pins | TBD (release 1.4 run) | sign-off ir, scripts/drop_compare.py |
| power under the bench's workload at TT, energy per node | 245 mW (release 1.3's goal); release 1.4's goal TBD (release 1.4 run) | 222.4 mW, 11.86 nJ | TBD (release 1.4 run) | sign-off power and goals |
| cells after synthesis, tile and top | sign-off size check | 11,030, 34,939 (56,020 placed in the top) | TBD (release 1.4 run) | sign-off size |
| spare cells, tile and top | about 1% to 2% of each level's cells | 150 in 10 groups (1.1%), 810 in 54 groups (1.5%), none taken | TBD (release 1.4 run) | own spare lists |
| cycles per node, sustained | 64 | 64 | TBD (release 1.4 run) | sign-off bench |
| bench, coverage, mutants | every run; 90%; the limits' bars | 12 of 12; 100%; tile 28 of 30, top 28 of 30 caught | TBD (release 1.4 run) | sign-off |
| outline, tile and top | <= 3,905 um2, <= 118,600 um2 | 3,870.6 um2, 117,199.9 um2 | TBD (release 1.4 run) | sign-off goals |
| outline and pins against release 1.2 | equal | equal at both levels (643 tile pins, 834 top pins) | TBD (release 1.4 run) | `make pin-compare` |

Macro power is counted as sign-off counts it, with the limits' added 80 mW
for the 20 memories. Timing and power figures that touch the memories rest
on typical-only models and are estimates. The release notes
([doc/releases.rst](doc/releases.rst)) give the other
checks of the run (channels, electrical, bound checkers, scan, views) and
the split of the power.

## Status

Release 1.3 (commit bb71e66) is the signed-off release. Its release run,
signoff-bb71e66b64-20261225T092217Z, was one `make signoff` on a clean clone
of bb71e66 with the locked limits beside it and an empty HOME. It passed
every one of its 27 steps, SIGNOFF PASS at both levels among them, and
`make handoff`, `make view-timing`, `make handoff-check-faults` and
`signoff run --release` at both levels passed on its databases.

Release 1.4 (1.3 GHz, 769 ps): commit TBD (release 1.4 run), release run
TBD (release 1.4 run). It is not signed off yet.

| release | commit | record |
|---|---|---|
| 1.0 | c4036b5 | [runs/signoff-1.rst](runs/signoff-1.rst) |
| 1.0.1 | 0d29b5e | [runs/release-1.0.1.rst](runs/release-1.0.1.rst) |
| 1.1 | 940c61f | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.2 | 91536aa | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.3 | bb71e66 | [runs/release-1.3.rst](runs/release-1.3.rst) (first release run: [runs/release-1.3-run-1.rst](runs/release-1.3-run-1.rst)) |

Every run is listed in [runs/runs.csv](runs/runs.csv), with a short record
of each that decided something.

## Open items

- The weight macros' gated clocks come up to 145.1 ps at SS before the
  registers that launch into them. Hold repair pads their inputs and every
  timing check passes, but this run's cases were not traced.
- The tile's views read the hold of `scan_in` into tile 0 at SS 13.6 ps
  optimistic against flat timing, over the 3 ps margin (4.1 ps pessimistic
  at FF, where hold is signed off). We take the cause to be the mean clock
  arrival that the port's budget counts from, but no run has checked it.
- Five sign-off mutants survive at the top and three in the tile, because
  sign-off's bench sees only the top's ports.
- The router's checker leaves seven M4 spacing markers at tile 0's west
  pins. The kit's deck read them clean at release 1.1 and was not run on
  release 1.3's.
- Sign-off's slack check reads the output ports 41.8 ps optimistic on the
  worst AXI4 output, and the tile's input hops keep only 5.0 ps of hold and
  5.4 ps of setup.
- The block was checked in orientation N only, with no chip placer or
  router run on its abstract, and the top has not been signed off with an
  ECO'd tile.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), a synthesis
tool, a placer and router, a simulator and an equivalence checker, with
OpenROAD, Verilator, KLayout and ImageMagick, the ASAP7 kit and
OpenROAD-flow-scripts' platform files. [tools/README.rst](tools/README.rst)
names the tools, their versions and which one runs each step.

The test command, which continuous integration runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the tile's flow through placement with its gates,
equivalence of the placed tile with its RTL, the early constraint checks of
both levels and the bench with bound checkers. It ends with a line
`N passed, M failed`. On a clean clone of commit 05f68a7 it passed 8 of 8
in 2,985 s on four cores.

`make signoff` builds both levels from the commit's sources, RTL to GDS,
runs the whole sign-off of the tile and of the top and every check of the
project's own, and writes a summary to build/signoff/summary.txt. It fails
if any step failed and runs outside CI. `make handoff` then writes the
hand-off views of both levels from that run into build/handoff with a
manifest. The other targets, the recorded figures in runs/signoff.csv and
the pictures are described in [doc/flow.rst](doc/flow.rst).
