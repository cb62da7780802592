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
Release 1.3 runs at 1.2 GHz (833 ps). Release 1.4 is the 1.3 GHz speed
grade (769 ps) with the same outline, pins and function.

![routed top](runs/top_layout.png)

The routed top of release 1.4, drawn from its release run's DEF. The leg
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
release 1.3's, kept for the grade. The release 1.3 column comes from its
release run, signoff-bb71e66b64-20261225T092217Z, and the release 1.4
column from release 1.4's, signoff-0546a8f4b3-20261225T183554Z.

| target | required | release 1.3, 833 ps (1.2 GHz) | release 1.4, 769 ps (1.3 GHz) | source |
|---|---|---|---|---|
| `core_clk` period | 833 ps (specification), 769 ps (grade goal) | 833 ps | 769 ps | sign-off limits and goals |
| setup at SS, tile and top | >= 0 | +5.4 ps, +28.0 ps | +0.6 ps, +37.0 ps | sign-off slack |
| hold at FF, tile and top | >= 0 | +5.0 ps, +11.4 ps | +0.2 ps, +10.6 ps | sign-off slack |
| tile port budgets | the tile's sign-off configuration | met | repeater output budget still at 833 ps's 0.733 ns, not met by construction (pending) | sign-off sdc |
| skew in `core_clk` across tiles and top | 100 ps | 65.3 ps at SS, 36.6 ps at FF | 98.0 ps at SS, 48.4 ps at FF | own skew check |
| flat timing at every crossing | >= 0 at SS and FF, both modes | 18 crossings a mode, none negative | 18 crossings a mode, none negative | own flat timing check |
| hold-buffer share, tile and top | < 8%, < 10% | 5.71%, 8.09% | 6.23%, 8.45% | own hold-buffer check |
| SLVT share, tile and top | <= 32% | 17.6%, 5.9% | 20.6%, 10.1% | own SLVT check |
| utilization, tile and leg | 58%, 52% | 59.0%, 53.3% | 59.2%, 53.2% | own utilization check |
| static IR drop, tile | 0.5% | 0.31% VDD, 0.34% VSS | 0.38% VDD, 0.36% VSS | sign-off ir |
| static IR drop, top | 2.5% | 1.98% VDD, 1.10% VSS | 1.66% VDD, 1.53% VSS | sign-off ir |
| power under the bench's workload at TT, energy per node | 245 mW | 222.4 mW, 11.86 nJ | 234.4 mW, 11.54 nJ | sign-off power and goals |
| cells after synthesis, tile and top | sign-off size check | 11,030, 34,939 | 11,307, 35,401 (55,932 placed in the top) | sign-off size |
| spare cells, tile and top | about 1% to 2% of each level's cells | 150 in 10 groups, 810 in 54 groups | 135 in 9 groups (1.0%), 810 in 54 groups (1.4%) | own spare lists |
| cycles per node, sustained | 64 | 64 | 64 | sign-off bench |
| bench, coverage, mutants | every run; 90%; the limits' bars | 12 of 12; 100%; tile 28 of 30, top 28 of 30 caught | every run; 100%; tile 28 of 30 and 19 of 20 in control, top 28 of 30 and 17 of 20 | sign-off |
| outline, tile and top | <= 3,905 um2, <= 118,600 um2 | 3,870.6 um2, 117,199.9 um2 | 3,870.6 um2, 117,199.9 um2 | sign-off goals |
| routing and DRC | no marker | clean (7 router markers at tile 0, not sign-off's) | clean (15 router markers at tile 0's west pins, not sign-off's) | sign-off routing, drc |

Macro power is counted as sign-off counts it, with the limits' added 80 mW
for the 20 memories. Timing and power figures that touch the memories rest
on typical-only models and are estimates.

## Status

Release 1.3 (commit bb71e66) is the signed-off release, at 1.2 GHz.

Release 1.4 (commit 0546a8f) is not signed off. Its release run,
signoff-0546a8f4b3-20261225T183554Z, one `make signoff` on a clean clone with
the locked limits beside it and an empty HOME, ended with 21 steps passed, 2
open and 4 failed. Both levels' sign-off is OPEN: the tile passed 26 checks,
with its sdc check open on the repeater budget below and its record
open, and the top passed 28, with its level check open because of the tile
and its record open. The period goal of 0.769 ns and the 245 mW power goal
passed. Three of the project's own steps failed on scripts of their own:
`top-view-timing` and `top-views-check-faults`, whose copy of the
constraints missed the grade's file, and `flat-timing-faults`, whose 600 ps
clock no longer broke the grade's crossings; both are fixed after the run,
and the flat timing fault run passes on the run's databases. The fourth, the
run ledger, misses the view comparison's report. The hand-off therefore
refuses this run. `signoff run --release` of the tile ended SIGNOFF FAIL on
its two open rows, as a release run must while rows stand; the top's was
stopped unfinished at landing. Figures and steps are in
[runs/release-1.4.rst](runs/release-1.4.rst).

| release | commit | record |
|---|---|---|
| 1.0 | c4036b5 | [runs/signoff-1.rst](runs/signoff-1.rst) |
| 1.0.1 | 0d29b5e | [runs/release-1.0.1.rst](runs/release-1.0.1.rst) |
| 1.1 | 940c61f | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.2 | 91536aa | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.3 | bb71e66 | [runs/release-1.3.rst](runs/release-1.3.rst) |
| 1.4 (not signed off) | 0546a8f | [runs/release-1.4.rst](runs/release-1.4.rst) |

Every run is listed in [runs/runs.csv](runs/runs.csv), with a short record
of each that decided something, such as the gap at 769 ps
([runs/gap-769.rst](runs/gap-769.rst)) and the closure
([runs/closure-769-1.rst](runs/closure-769-1.rst)).

## Open items

- Release 1.4 is not signed off. The tile's sign-off configuration (not its
  locked limits) still gave the clock repeaters' outputs (`clk_rep_*`) 833
  ps's output budget of 0.733 ns, the period less the repeater's 100 ps
  pass. At 769 ps that leaves a pass 1 ps after its 10 ps input and 25 ps
  of uncertainty, so no layout meets it. The constraints keep the 100 ps
  pass (0.669 ns), and the configuration now holds the same figure.
- The tile's input hops close at 769 ps with only +0.6 ps of setup at SS and
  +0.2 ps of hold at FF (sign-off, release run). Flat timing with the
  extracted tiles found none of the 18 crossings a mode negative.
- The router's own checker leaves 15 M4 markers at tile 0's west pins on the
  bloated abstract, which sign-off's routing check does not raise. An
  abstract with drawn M4 at the edges cleared them but gave 521 end-of-line
  markers in sign-off ([runs/release-1.4-run-1.rst](runs/release-1.4-run-1.rst)).
- No hand-off, spare-list renewal or hand-off fault run was made from
  release 1.4's run, since its top-view-timing step failed. The view
  comparison ran on its databases and found none of 20,216 comparisons
  optimistic, though its run check refused the run. The
  inverter-pair ECO ran on its base (the same layout, rebuilt beside it);
  its whole sign-off had passed 26 checks, frozen 14 of 14 among them, and
  not ended when it was stopped at landing.
- Five sign-off mutants survive at the top and three in the tile. CI takes
  1,668 s on four cores against the 20 minutes it aims at. The block was
  checked in orientation N only, and the tile's metal-only ECO stage was not
  rerun.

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
`N passed, M failed`. On a clean clone of commit efe8d46 with an empty HOME
it passed 12 of 12 in 1,668 s on four cores (2,985 s before, with the checks
one after another; [runs/ci-time-1.rst](runs/ci-time-1.rst)).

`make signoff` builds both levels from the commit's sources, RTL to GDS,
runs the whole sign-off of the tile and of the top and every check of the
project's own, and writes a summary to build/signoff/summary.txt. A level
whose sign-off is open (every miss on the pending list) counts as open, and
the target fails unless every step passed. `make handoff` then writes the
hand-off views of both levels from that run into build/handoff with a
manifest, marked NOT SIGNED OFF when the run was open. The other targets,
the recorded figures in runs/signoff.csv and the pictures are described in
[doc/flow.rst](doc/flow.rst).
