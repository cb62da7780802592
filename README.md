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
outline. The die is 678.24 x 172.8 um and a tile 58.752 x 65.88 um.
Release 1.5 runs at the 1.3 GHz speed grade (769 ps) with the outline and
pins of releases 1.3 and 1.4, and repairs two faults of the ports in RTL.

![routed top](runs/top_layout.png)

The routed top of release 1.5, drawn from its release run's DEF. The leg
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

The limits are the specification's, the 769 ps period is the grade's goal
in each level's sign-off configuration, and the power goal of 245 mW is
release 1.3's, kept for the grade. The release 1.4 column comes from its
release run, signoff-0546a8f4b3-20261225T183554Z, and the release 1.5
column from release 1.5's, signoff-3465559a1c-20261226T053153Z.

| target | required | release 1.4, 769 ps | release 1.5, 769 ps | source |
|---|---|---|---|---|
| `core_clk` period | 833 ps (specification), 769 ps (grade goal) | 769 ps | 769 ps | sign-off limits and goals |
| setup at SS, tile and top | >= 0 | +0.6 ps, +37.0 ps | +0.6 ps, +23.5 ps | sign-off slack |
| hold at FF, tile and top | >= 0 | +0.2 ps, +10.6 ps | +0.2 ps, +10.1 ps | sign-off slack |
| tile port budgets | the tile's sign-off configuration | repeater output budget still at 833 ps's 0.733 ns, not met (pending) | met, with the repeaters' budget at 0.669 ns | sign-off sdc |
| skew in `core_clk` across tiles and top | 100 ps | 98.0 ps at SS, 48.4 ps at FF | 75.0 ps at SS, 36.0 ps at FF | own skew check |
| flat timing at every crossing | >= 0 at SS and FF, both modes | 18 crossings a mode, none negative | 18 crossings a mode, none negative | own flat timing check |
| hold-buffer share, tile and top | < 8%, < 10% | 6.23%, 8.45% | 6.23%, 8.82% | own hold-buffer check |
| SLVT share, tile and top | <= 32% | 20.6%, 10.1% | 20.6%, 6.4% | own SLVT check |
| utilization, tile and leg | 58%, 52% | 59.2%, 53.2% | 59.2%, 54.3% | own utilization check |
| static IR drop, tile | 0.5% | 0.38% VDD, 0.36% VSS | 0.38% VDD, 0.36% VSS | sign-off ir |
| static IR drop, top | 2.5% | 1.66% VDD, 1.53% VSS | 1.48% VDD, 1.15% VSS | sign-off ir |
| power under the bench's workload at TT, energy per node | 245 mW | 234.4 mW, 11.54 nJ | 235.0 mW, 11.56 nJ | sign-off power and goals |
| cells after synthesis, tile and top | sign-off size check | 11,307, 35,401 | 11,307, 35,940 (58,050 placed in the top) | sign-off size |
| spare cells, tile and top | about 1% to 2% of each level's cells | 135 in 9 groups, 810 in 54 groups | 135 in 9 groups (1.0%), 795 in 53 groups (1.4%) | own spare lists |
| cycles per node, sustained | 64 | 64 (64.40 with index lists inside a word at 100 cycles of latency, not then tested) | 64.00, also at 100 cycles of latency with lists inside a word | sign-off bench |
| bench, coverage, mutants | every run; 90%; the limits' bars | every run; 100%; tile 28 of 30, top 28 of 30 | every run; 100%; tile 28 of 30 and 19 of 20 in control, top 28 of 30 and 17 of 20 | sign-off |
| outline, tile and top | <= 3,905 um2, <= 118,600 um2 | 3,870.6 um2, 117,199.9 um2 | 3,870.6 um2, 117,199.9 um2 | sign-off goals |
| routing and DRC | no marker | clean (15 router markers at tile 0, not sign-off's) | clean (15 router markers at tile 0's west pins, not sign-off's) | sign-off routing, drc |
| scan chain and `scan_en` settling | full scan | 35,130 flip-flops, `scan_en` not timed | 35,644 flip-flops; `scan_en` wait 4,823 ps and hold 518 ps at SS, stated as 5 ns and 0.6 ns | own scan and scan enable checks |

Macro power is counted as sign-off counts it, with the limits' added 80 mW
for the 20 memories. Timing and power figures that touch the memories rest
on typical-only models and are estimates.

## Status

Release 1.5 (commit 3465559) is the signed-off release, at the 1.3 GHz
grade (769 ps). Its release run, signoff-3465559a1c-20261226T053153Z, one
`make signoff` on a clean clone with the locked limits beside it and an
empty HOME, passed all 29 steps in 5,797 s, with SIGNOFF PASS at both levels
(tile 28 checks, top 30). On its databases `make handoff` passed with 63
files, `make view-timing` found none of 20,216 comparisons optimistic,
`make handoff-check-faults` passed 17 of 17, and `signoff run --release`
gave SIGNOFF PASS at both levels (28 and 30). Figures and steps are in
[runs/release-1.5.rst](runs/release-1.5.rst). Release 1.4 (0546a8f) was not
signed off, and release 1.3 (bb71e66) stays signed off at 1.2 GHz at its
own commit.

| release | commit | record |
|---|---|---|
| 1.0 | c4036b5 | [runs/signoff-1.rst](runs/signoff-1.rst) |
| 1.0.1 | 0d29b5e | [runs/release-1.0.1.rst](runs/release-1.0.1.rst) |
| 1.1 | 940c61f | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.2 | 91536aa | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.3 | bb71e66 | [runs/release-1.3.rst](runs/release-1.3.rst) |
| 1.4 (not signed off) | 0546a8f | [runs/release-1.4.rst](runs/release-1.4.rst) |
| 1.5 | 3465559 | [runs/release-1.5.rst](runs/release-1.5.rst) |

Every run is listed in [runs/runs.csv](runs/runs.csv), with a short record
of each that decided something, such as the bench's new checks on the RTL
before and after the repair
([runs/bench-ready-rate-1.rst](runs/bench-ready-rate-1.rst)) and the first
timing of `scan_en` ([runs/scan-enable-1.rst](runs/scan-enable-1.rst)).

The metal-only ECO descriptions in eco/ name the nets of the layouts they
were written on, and none was run on release 1.5's: eco/top-eco-3.tsv runs
with `make top-eco` at commit 977f53f (release 1.4's layout),
eco/top-eco-2.tsv at commit bb71e66 (release 1.3) and eco/tile-eco-1.tsv
with `make tile-metal-eco` at commit 940c61f (release 1.1). Release 1.2's
patch of the top runs at its own commit, 91536aa. None of them is part of
`make signoff` or CI.

## Open items

- The tile's input hops close at 769 ps with only +0.6 ps of setup at SS and
  +0.2 ps of hold at FF (sign-off). Flat timing with the extracted tiles
  found none of the 18 crossings a mode negative.
- `scan_en` is held constant in both modes' constraints, so the flow never
  times its path through the seven tile feedthroughs. Its wait at SS,
  4,823 ps, lies 177 ps under the 5 ns that the integration notes give the
  tester, and a tester needs one idle cycle around each change of it.
- The router's own checker leaves 15 M4 markers at tile 0's west pins on the
  bloated abstract, which sign-off's routing check does not raise
  ([runs/release-1.4-run-1.rst](runs/release-1.4-run-1.rst) tells of the
  drawn abstract that cleared them but failed sign-off).
- The top has 53 spare groups, one grid point fewer than release 1.4's 54,
  because the grid leaves out a point that has no clear place.
- The sign-off bench takes twelve runs at most, so the reset-release checks
  run inside `reset_both` and the 100-cycle layer inside `interleave`. That
  layer repeats the sustained case's embeddings rather than new ones from the
  model, and the bench prints the write responses' 2-cycle delay without
  checking it.
- The ECO variant's record row (`mamey_gae.eco:record`) stays pending: the
  variant ran on release 1.4's base and applies to no later layout.
- Five sign-off mutants survive at the top and three in the tile. CI takes
  about 1,420 s against the 20 minutes it aims at. The block was checked in
  orientation N only, and the tile's metal-only ECO stage was not rerun.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), a synthesis
tool, a placer and router, a simulator and an equivalence checker, with
OpenROAD, Verilator, KLayout and ImageMagick, the ASAP7 kit and
OpenROAD-flow-scripts' platform files. [tools/README.rst](tools/README.rst)
names the tools, their versions and which one runs each step.

The test command, which continuous integration runs:

    make ci

It runs twelve checks, four cores' worth at a time: the sign-off command's
lock, design and bench, coverage and mutant checks of both levels as
separate runs, the tile's flow through placement with its gates,
equivalence of the placed tile with its RTL, the early constraint checks of
both levels and the bench with bound checkers. It ends with a line
`N passed, M failed`. On a clean clone of commit 3b87af4 with an empty HOME
it passed 12 of 12 in 1,418 s on four cores
([runs/ci-time-1.rst](runs/ci-time-1.rst) gives how its time is spent).

`make signoff` builds both levels from the commit's sources, RTL to GDS,
runs the whole sign-off of the tile and of the top and every check of the
project's own, and writes a summary to build/signoff/summary.txt. A level
whose sign-off is open (every miss on the pending list) counts as open, and
the target fails unless every step passed. `make handoff` then writes the
hand-off views of both levels from that run into build/handoff with a
manifest, marked NOT SIGNED OFF when the run was open. The other targets,
the recorded figures in runs/signoff.csv and the pictures are described in
[doc/flow.rst](doc/flow.rst).
