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

Release 1.3 (commit bb71e66) is the signed-off release. It lowers the
block's power under the bench's workload from 288.4 mW to 222.4 mW at the
same 1.2 GHz, under the 245 mW goal, with function, clock, outline and pins
as in release 1.2. Its release run, one `make signoff` on a clean clone of
bb71e66 with the locked limits beside it and an empty HOME (run
signoff-bb71e66b64-20261225T092217Z, 7,343 s), passed every one of its 27
steps, SIGNOFF PASS at both levels among them. `make handoff`, `make
view-timing`, `make handoff-check-faults` and `signoff run --release` at
both levels then ran on that run's databases and passed
([runs/release-1.3.rst](runs/release-1.3.rst)). The hand-off holds 58
files, and the release runs passed 28 and 30 checks. `make signoff-record`
on the same run changed no figure of runs/signoff.csv, which already held
this layout's figures.

Every figure below comes from that run unless its row names another. The
runs are listed in [runs/runs.csv](runs/runs.csv), with a short record of
each that decided something.

| target | required | measured | source |
|---|---|---|---|
| core_clk setup at SS | 833 ps | tile +5.4 ps, top +28.0 ps | sign-off slack |
| core_clk hold at FF | >= 0 | tile +5.0 ps, top +11.4 ps | sign-off slack |
| flat timing at every crossing | >= 0 at SS and FF, both modes | 18 crossings a mode, none negative; worst setup +149.5 ps (tile 7 to top, SS), worst hold +41.3 ps (port to tile 0, FF) | own flat timing check |
| skew in core_clk across tiles and top | 100 ps | 65.3 ps at SS, 36.6 ps at FF | own skew check |
| sustained rate | 64 cycles per node | 64 | sign-off bench |
| power under the bench's workload at TT | 245 mW (release 1.3's goal) | 222.4 mW, 11.86 nJ per node | sign-off power and goals |
| static IR drop | tile 0.5%, top 2.5% | tile 0.31% VDD, 0.34% VSS; top 1.98% VDD, 1.10% VSS in the leg, 0.59% VDD and 0.64% VSS at the tiles' pins | sign-off ir; drop at the tiles by scripts/drop_compare.py on its voltage files |
| outline | tile <= 3,905 um2, top <= 118,600 um2 | 3,870.6 um2; 117,199.9 um2 | sign-off goals |
| outline and pins against release 1.2 | equal | equal at both levels (643 tile pins, 834 top pins with the L) | `make pin-compare` |
| utilization | tile 58%, top 52% | tile 59.0% (58.6% without spares), leg 53.3% (53.1%) | own utilization check |
| plain channels | 10 um | 0.236 um widest | own channel check |
| hold-buffer share | tile < 8%, top < 10% | 5.71%, 8.09% (spares left out of the cell area; 5.67%, 8.02% with them) | own hold-buffer check |
| SLVT share | <= 32% | tile 17.6%, top 5.9% | own SLVT check |
| slew, capacitance, fanout | limits | pass at every corner in both modes | sign-off electrical |
| bench, coverage, mutants | every run; 90%; the limits' bars | 12 of 12; 100%; tile 28 of 30, top 28 of 30 caught | sign-off |
| bound checkers (tile edge, clock gates, result latency 2t + 2, weight lead at tiles 0 and 7) | every run passes | 12 of 12 | `make bound-checks` |
| scan shift, four-state after reset | pass | pass on the routed netlists (35,130 flops in one chain; 134 idle spare flip-flops off it) | own scan and four-state checks |
| tile pin pairs | no mismatch | 0 mismatches | own pin check |
| the top's views against its own timing | at most 1 ps optimistic at any port | none of 6,294 port checks optimistic by more than 1 ps (0.08 ps at most) | `make top-view-timing` |
| spare cells | about 1% to 2% of each level's cells | tile 150 (10 groups, 1.1%), top 810 (54 groups, 1.5%), none taken | own spare lists |
| the tile's views against flat timing | at most the 3 ps margin | 2 of 20,216 comparisons over it: hold of `scan_in` into tile 0 at SS, 13.6 ps optimistic in each mode (pessimistic at FF); see Open items | `make view-timing` |

Macro power is counted as sign-off counts it: each macro's Liberty figure
under the bench's workload plus the limits' `power.macro_mw` (3 mW per
`fakeregfile_64x64` and 8 mW per `fakeram_256x128`, 80 mW in all), and each
tile at its own run's 7.29 mW. The 20 memories read 52.8 mW by their
Liberty, 49.6 mW of it at their clock pins, so they count 132.8 mW of the
222.4 mW; the tiles count 58.3 mW and the top's own cells 31.2 mW
([runs/power-breakdown-3.rst](runs/power-breakdown-3.rst)). The drop
analysis draws each tile's current (10.4 mA) from the top's grid at the
tile's M6 supply pins. At the tiles' pins the top's grid drops 0.59% on VDD
(tile 0) and 0.64% on VSS (tile 1); with the tile's own drop that is 0.90%
and 0.98%, within 3% per rail (method in [runs/top-ir-2.rst](runs/top-ir-2.rst)).
Timing and power figures that touch the memories rest on typical-only
models and are estimates.

The lock check compares the project's copies of the locked limits with the
locked originals where those stand beside the checkout, as they did for the
release run, and passed. In a clone without them it reads "not applicable".

## Releases

| release | commit | what changed | record |
|---|---|---|---|
| 1.0 | c4036b5 | both levels signed off from one make signoff | [runs/signoff-1.rst](runs/signoff-1.rst) |
| 1.0.1 | 0d29b5e | the top's own abstract and timing views; an output that drove another output's buffer has its own port buffer (layout of the top only); port timing counted from the mean clock arrival; the hand-off taken from one make signoff run, with a run ledger; the drop at the tiles' pins shown | [runs/release-1.0.1.rst](runs/release-1.0.1.rst) |
| 1.1 | 940c61f | spare-cell groups in both levels (layouts of both levels); the metal-only ECO stage and its sign-off variant; spare lists in the hand-off | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.2 | 91536aa | the `WRITE_ERROR` interrupt bit (RTL, bench, registers); the top patched in metal on release 1.1's base layers from 26 spares, masks M1 to M6 and V1 to V5 only; the tile unchanged | [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.3 | bb71e66 | the memories' clocks gated by their port enables (RTL and the top's clock tree); every mask of the top anew from RTL, `WRITE_ERROR` included, with outline, pins and supply pins as in release 1.2; the tile unchanged | [runs/release-1.3.rst](runs/release-1.3.rst) |

Each release builds from its own commit with `make signoff`. Release 1.2's
make signoff, at 91536aa, builds release 1.1 from 940c61f as part of its
run; from release 1.3 on, make signoff builds both levels from the commit's
own sources alone.

## Release 1.3: power recovery at 1.2 GHz

In release 1.3 the block draws 222.4 mW under the bench's workload at TT,
23% below release 1.2's 288.4 mW and under the 245 mW goal, which
sign-off's goals check now holds (signoff/mamey_gae.toml). Energy per node
falls from 15.38 to 11.86 nJ at the same 64 cycles per node. Function,
clock, outline, pins and every target of the requirements stay as they
were, and release 1.2 still builds from its own commit.

The breakdown of release 1.2's power came first
([runs/power-breakdown-1.rst](runs/power-breakdown-1.rst)). 116.3 mW of it
was the memories' clock pins, which the Liberty charges on every edge
whether or not the port is enabled, while the register files' ports are
enabled in 30% to 62% of the cycles and the weight macros in 22%. Every
memory clock now runs behind a clock gate of its own, enabled by the
flip-flop that already drives the port's enable (36 gates, open in reset and
in shift). The memory clock pins fell to 49.6 mW, and they now toggle in
their enabled cycles alone. In the layout each gate takes the place of the
leaf buffer copy that clocked its memory, swapped for the kit's strongest
gate, and each tree buffer that feeds gates is resized back to its arrival
before them. The trials, the review's two cases and the skew failure that
led to the resizing are in
[runs/power-recovery-1.rst](runs/power-recovery-1.rst).

The first release run, at commit 3bcc4de, passed both sign-off runs but
failed the comparison of the top's pins with release 1.2's abstract: the
pin placer had moved 95 west-edge pins by up to 3.3 um
([runs/release-1.3-run-1.rst](runs/release-1.3-run-1.rst)). The floorplan
now places every signal pin from release 1.2's committed list, and the
release run's comparison finds both levels equal to release 1.2.

Release 1.2 (run signoff-91536aa8ff-20261224T231554Z) against release 1.3
(run signoff-bb71e66b64-20261225T092217Z), by the rows of the breakdown
([runs/power-breakdown-3.rst](runs/power-breakdown-3.rst)) and the main
targets:

| figure | release 1.2 | release 1.3 |
|---|---|---|
| top power under the workload (TT) | 288.4 mW | 222.4 mW |
| memory clock pins (16 register files, 4 weight macros) | 116.3 mW | 49.6 mW |
| memories' leakage and other pins | 3.2 mW | 3.2 mW |
| limits' added macro figures | 80.0 mW | 80.0 mW |
| tiles (8 x 7.29 mW of the tile's run) | 58.3 mW | 58.3 mW |
| the top's own clock network, registers, logic, leakage | 6.2, 12.1, 12.3, 0.04 mW | 6.4, 12.2, 12.6, 0.04 mW |
| energy per node (64 cycles at 1.2 GHz) | 15.38 nJ | 11.86 nJ |
| setup at SS, tile and top | +5.4, +24.3 ps | +5.4, +28.0 ps |
| hold at FF, tile and top | +5.0, +7.7 ps | +5.0, +11.4 ps |
| skew at SS, FF | 63.3, 31.6 ps | 65.3, 36.6 ps |
| static drop, top VDD and VSS | 2.32%, 1.72% | 1.98%, 1.10% |
| static drop, tile VDD and VSS | 0.31%, 0.34% | 0.31%, 0.34% |
| utilization, tile and leg | 59.0%, 53.1% | 59.0%, 53.3% |
| hold-buffer share, tile and top | 5.71%, 8.77% | 5.71%, 8.09% |
| SLVT share, tile and top | 17.6%, 4.7% | 17.6%, 5.9% |
| top cells, synthesis and placed | 34,444, 55,337 | 34,939, 56,020 |
| spares, tile and top | 150 in 10 groups, 810 in 54, 26 taken | 150 in 10, 810 in 54, none taken |

The tile's layout is release 1.2's: its DEF has the same digest, and its
GDS differs only in the dates of its records. The top's VDD drop now peaks
at a clock tree buffer in the north of the leg (13.9 mV) rather than at a
memory.

The remaining 222.4 mW is set by what no gate can reach: the limits' added
macro figures (80 mW, 36%), which do not depend on activity, the eight
tiles at their own run's 7.29 mW each (58.3 mW, 26%), the memory clock pins
in the cycles in which their ports really read or write (49.6 mW, 22%),
the top's own cells (31.2 mW, 14%), of which 6.4 mW is the clock network,
and the memories' leakage and other pins (3.2 mW).

## Release 1.2: the write error interrupt in metal

Release 1.2 builds from its own commit, 91536aa. Its interrupt bit is part
of release 1.3's RTL, where sign-off's equivalence check proves it with the
rest.

Software can now tell a failed embedding write from a failed feature or
weight read without a bus trace. `IRQ_STATUS` bit 4, `WRITE_ERROR`, is set by
a non-zero `m_axi_bresp` under the same rules as `AXI_ERROR` (bit 2), which
keeps its meaning, and `IRQ_ENABLE` bit 4 enables it into `irq`
([doc/interface.rst](doc/interface.rst); specification, "Write error
interrupt (release 1.2)"). The bench's new checks failed on release 1.1's
RTL and pass on the new one ([runs/write-error-bench-1.rst](runs/write-error-bench-1.rst)).

The change is made on release 1.1's base layers, in metal and vias only.
The tile does not change: its GDS is release 1.1's, equal by digest. In the
top the patch takes 26 spare cells in 6 of the 54 groups (4 scan
flip-flops, 8 inverters, 5 NAND2, 4 AO22, 3 AO21, a NOR2 and an OA22),
with no cell added, removed, moved or resized. The four new registers
(`irq_status[4]`, `irq_enable[4]`, `write_error_pending`, `error_write`) sit
on spare flip-flops already on a leaf of their own clock and are linked
into the scan chain, which grows from 35,126 to 35,130 flip-flops. The
farthest load is 67.2 um from its spare. The masks that change are M1 to M6
and V1 to V5; M7 to M9, V6 to V8 and every base layer stay as they are.
The specification ("Implementation as a metal-only change") gives the
steps and the spares against the spare plan, and
[runs/top-patch-1.rst](runs/top-patch-1.rst) the trials that led to the
routing with every untouched net held.

![patch close-up](runs/mamey_gae_patch.png)

The close-up shows the taken spares by group (magenta), the cells they
reach (yellow) and the patch's nets (cyan) over the dimmed top.

## Spare cells and metal-only ECO

Both levels carry spare-cell groups, so that a fix found after the base
masks costs only metal and via masks. A group (a scan flip-flop, NAND, NOR,
inverters, AND-OR and OR-AND gates and a buffer on two ties) holds what one
late fix of a register bit or a control takes. The groups stand on a 24 um
grid and beside the control units: 10 groups in the tile and 54 in the top's
leg, 150 and 810 cells. The specification (Floorplan, Spare cells and
Metal-only ECO) gives the mix, the count and the stage, the lists of release
1.3 are in [spares/](spares) (copied from its hand-off by `make
spare-lists-commit`; release 1.3 takes none), and the maps of its groups are
[runs/gae_tile_spares.svg](runs/gae_tile_spares.svg) and
[runs/mamey_gae_spares.svg](runs/mamey_gae_spares.svg) (`make spare-maps`
on the release run's DEFs).

`make top-eco ECO=eco/NAME.tsv` runs the ECO stage on the top's final
database and writes build/mamey_gae/eco/NAME/ beside the base, `make
top-eco-gds`, `make top-eco-diff` and `make top-eco-diff-faults` write and
compare its GDS layer by layer, and `make top-eco-signoff` runs the whole
sign-off on signoff/mamey_gae.eco.toml, whose frozen check judges the ECO
against the base's DEF. On release 1.1's databases the first ECO, an
inverter pair spliced from spare group `spare_g00` into a configuration
control net, changed no cell, rerouted 4 nets, changed only M1 to M4 and V1
to V3, and its whole sign-off passed (SIGNOFF PASS, frozen 14 of 14 items)
([runs/top-eco-1.rst](runs/top-eco-1.rst)). `make tile-metal-eco`,
`-gds`, `-diff`, `-diff-faults` and `-signoff` do the same for the tile,
whose ECO wires stay on M5 and below with M6 and V5 frozen
(signoff/gae_tile.eco.toml); an inverter pair after `act_layer_q` passed
its whole sign-off with 0 cells moved and 4 nets rerouted
([runs/tile-metal-eco-1.rst](runs/tile-metal-eco-1.rst)). Both ECOs are
proofs and are not released. On release 1.3's top the same kind of pair,
eco/top-eco-2.tsv from spare group `spare_g23`, 12 um from its register,
changes no cell, reroutes 4 nets and only M1 to M6 and V1 to V5,
and its whole sign-off on release 1.3's base passed (SIGNOFF PASS, 31
checks, frozen 14 of 14) ([runs/release-1.3.rst](runs/release-1.3.rst)).
That run read the top's database in the working build folder, whose digest
equals the release run's.

## Hand-off

`make handoff` writes the views of both levels from the final databases into
build/handoff with a manifest (see Building and testing), and
[doc/integration.rst](doc/integration.rst) gives the chip team the outline,
pins, clocks, resets, budgets and supply. The top's own abstract
(`mamey_gae.lef`, with an OVERLAP twin that gives the L) and its timing views
at SS and FF in both modes and TT are in it. Their delay arcs carry no
on-chip-variation derate, so the chip must derate them as the block's
constraints do (1.05 late, 0.95 early). Each level's spare list is in it
too, and release 1.3's hand-off holds 58 files, every one made by its
release run at commit bb71e66 on a clean tree.

## Open items

- The weight macros' gated clocks come 14.9 to 145.1 ps at SS before the
  registers that launch into them (`u_wgt_0` 145.1 ps, `u_wgt_3` 111.8 ps,
  `u_wgt_1` 97.9 ps; `u_wgt_3` at 95.4 ps in release 1.2, traced then to
  the leaf net chosen for it lying four levels down). Hold repair pads
  their inputs and every timing check passes; this run's four were not
  traced. The register files' clocks lie within 20.0 ps of their launching
  registers (`make skew-branches`).
- The tile's views read the hold of `scan_in` into tile 0 at SS 13.6 ps
  optimistic against flat timing (2 of 20,216 comparisons, one a mode),
  over the 3 ps margin; at FF, where hold is signed off, they are 4.1 ps
  pessimistic there. The port's budget counts from the mean clock arrival,
  which takes the tiles' registers in when they are flat and not when they
  are views, and the two means lie 15.8 ps apart at SS in this run. We
  take that to be the cause, as at release 1.0.1's +3.7 ps at the same
  pin; no run timed the pin with one reference for both methods
  ([runs/release-1.3.rst](runs/release-1.3.rst)). `make view-timing`
  reports optimism and fails only on a missing or one-sided path, so it
  passed.
- Five sign-off mutants survive at the top (numbered 12, 14, 94, 104 and
  105 in release 1.3's draw, 12, 13, 94, 104 and 105 before) and three in
  the tile (20, 21, 105); sign-off's bench sees only the top's ports.
  The bound bench catches three of them (runs of the earlier checkers, not
  repeated with the weight-lead checkers); the specification
  (Verification) gives the cycle-by-cycle reason for the others.
- The router's own checker leaves seven M4 spacing markers at tile 0's west
  pins, where seven top nets drop their V3 via onto a pin that lies inside
  the tile abstract's M4 obstruction. Sign-off's routing check runs another
  checker, which raised a short at one of the seven in one of its two tile
  sizes and kept none. The kit's deck reads the merged GDS clean at all
  seven (release 1.1), but sign-off's DRC sampled only two of them
  ([runs/top-markers-2.rst](runs/top-markers-2.rst); release 1.0.1 had five,
  [runs/top-markers-1.rst](runs/top-markers-1.rst)). Release 1.3's top,
  routed anew, again has seven, all M4 spacing at tile 0's west edge
  (x 201.312 um, build/mamey_gae/route.drc.rpt of the release run); the
  kit's deck was not run on them.
- Sign-off's slack check reads the output ports against the reference
  register's late clock arrival rather than the mean that the budgets count
  from, 41.8 ps optimistic on the worst AXI4 output at release 1.3 (37.7,
  41.2 and 36.9 ps at releases 1.0, 1.1 and 1.2, in the integration notes);
  its check passes either way, and the integration notes give the count
  from the mean ([runs/port-timing-1.rst](runs/port-timing-1.rst)).
- Input hops of the tile keep only 5.0 ps of hold and 5.4 ps of setup,
  because the input registers' clock branch differs from the mean at both
  corners (runs/tile-signoff-6.rst, runs/release-1.1.rst).
- The block was checked in orientation N only, and no chip placer or router
  was run on its abstract. The drop at the tiles is an estimate that draws
  each tile's current at the middle of its pins (runs/top-ir-2.rst).
- The tile's metal-only stage has not been run again since the ECO stage
  began to hold every untouched net while it routes (release 1.2), and the
  top has not been merged or signed off with an ECO'd tile.

The leg's spread of late arrivals (60.8 ps at SS in releases 1.1 and 1.2)
was traced to the leaf buffer copies of the memory clocks, which loaded the
buffers above the leaves after the tree builder had sized them. Release
1.3's clock stage resizes those buffers. The spread was 45.7 ps in the
first release run ([runs/power-recovery-1.rst](runs/power-recovery-1.rst))
and is 53.5 ps in the release run, whose latest registers hang on the
leaves under `clkbuf_7_3__f_core_clk`; `cfg_clk` reaches the leg 10.9 ps
after `core_clk`'s mean there (45.1 ps in the first release run).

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
`N passed, M failed`. On a clean clone of commit 05f68a7 (release
1.3's sources, with the emptied pending list), with an empty HOME, it passed
8 of 8 in 2,985 s on four cores, while other runs used the rest.

`make signoff` builds both levels from this commit's sources, RTL to GDS,
with the tile's views and the top's bump feed points. It then runs the
whole sign-off of the tile (signoff/gae_tile.toml) and of the top
(signoff/mamey_gae.toml, with release 1.3's power goal of 245 mW), writes
the top's own abstract and timing views from the final database and
sign-off's extraction and compares them with the top's own timing, and runs
every check of the project's own: pin pairs, utilization, channels,
hold-buffer and SLVT shares, skew, flat timing, scan shift and four-state
simulations of the routed netlists, the bench with bound checkers, each
level's outline and pins against release 1.2's abstracts (`make
pin-compare`, from the lists in eco/ that scripts/pin_list.py wrote from
release 1.2's hand-off), and the checks' fault runs. Each run gets a name
(`signoff-COMMIT-TIME`, listed in build/signoff/runs.tsv), and its last step
writes build/signoff/ledger.tsv, which gives every product that the
hand-off reads with its digest and the run that wrote it. It writes a
summary to build/signoff/summary.txt and fails if any step failed. It runs
outside CI.

`make signoff` writes nothing outside build/, so a hand-off made from its
run sees the checkout as committed. Each level's sign-off run holds its main
figures to within 2% of runs/signoff.csv (the record check), and that file
is renewed in a step of its own. After a `make signoff`, `make
signoff-record` runs again, on the same databases, only the checks whose
figures are recorded (bench, size, placement, routing, power, slack,
constrained and exceptions, as the whole run's report lists them), with the
sign-off's `--record` and in build/record, which rewrites both levels' rows.
The file is then committed on its own. The target fails if a database has
changed since the whole run, or if that run failed any check but record.
On copies of the databases of run signoff-940c61fa25-20261224T143902Z
(release 1.1), in a scratch clone with two of its rows altered, it took
640 s for the tile and 1,920 s for the top on three cores (42.7 minutes in
all), and wrote back every figure of that run exactly as the run had
recorded it.
When a level's figures have moved by more than 2%, its record check fails
and make signoff fails with it. The release then runs `make signoff-record`
on that run, commits runs/signoff.csv and runs `make signoff` again (the
file is an input of no layout stage). `make top-eco-record` and `make
tile-metal-eco-record` write an ECO variant's rows in the same way, after
its whole sign-off, which fails its record check while the file holds no
rows under the variant's name.

The top's bump feed points for the drop analysis are written into
build/mamey_gae/bumps/mamey_gae.toml, and `make top-bumps` (a step of `make
signoff`) fails if signoff/mamey_gae.toml holds other points. `make
top-bumps-commit` copies them over, for a commit of their own.

`make pictures` draws the pictures in runs/ (the routed and the placed top,
the routed tile, and the tile's clock nets alone) from the DEFs in
`PICTURE_TILE` and `PICTURE_TOP`, build/gae_tile and build/mamey_gae by
default. It never builds a layout, and a missing input fails it. `make
eco-picture ECO=eco/NAME.tsv` draws runs/mamey_gae_patch.png, a close-up of
the ECO's taken spares (magenta), the cells that they reach (yellow) and the
description's nets (cyan) over the dimmed layout, from the final DEF in
`PICTURE_ECO_DIR` (build/mamey_gae/eco/NAME by default). Each picture's PNG
comment names its DEF and the DEF's digest. The pictures now in runs/ were
drawn from the DEFs of release 1.3's release run.

`make handoff` writes the hand-off views of both levels from the final
databases into build/handoff (GDS, netlists with scan, SPEF of each corner,
SDC of each mode, the abstracts and timing views of the tile and of the top),
runs their checks, flat timing, the pin check and port timing on them, adds
the sign-off summaries and writes MANIFEST.tsv, which gives each file's
digest, the step and run that made it and the commit. It fails if an input
is missing, if a level's sign-off run judged another DEF than the one handed
off, or if any product it reads was not made by the last `make signoff` run
of this commit, on a clean tree, unchanged since, or if that run failed.
`make view-timing` holds its inputs to the same run.
`make view-timing` compares the top's timing with the tile's views against
flat timing at every crossing, and `make handoff-check-faults` runs each
hand-off check on a faulty input.

`make top-views` writes the top's own abstract and timing views from the
final top database into build/mamey_gae/views and checks them against the
DEF and the abstract, `make top-view-timing` compares them port by port with
the top's own timing, and `make top-views-check-faults` runs those checks on
faulty inputs (run record [Hand-off: the top's own abstract and timing
views](runs/handoff-top-views.rst)).

Other targets: `make skew-branches` (the top's clock arrival by branch of
its tree, the memory clock pins against their launching registers and the
clock paths of the latest and earliest registers, at SS and FF),
`make pin-lists` (a release's pin lists from its hand-off), `make signoff-record`, `make top-eco-record`,
`make tile-metal-eco-record`, `make top-bumps-commit`, `make pictures`,
`make eco-picture`, `make spare-lists`, `make spare-lists-commit`,
`make spare-maps`, `make scan-check-faults`, `make top-eco`,
`make top-eco-gds`, `make top-eco-diff`, `make top-eco-diff-faults`,
`make top-eco-signoff`, `make tile-metal-eco` (with `-gds`, `-diff`,
`-diff-faults`, `-signoff`), `make tile-place`, `make top-place`, `make tile-views`,
`make top-finish`, `make top-gds`, `make layout-checks`,
`make tile-scan-check`, `make top-scan-check`, `make tile-xcheck`,
`make top-xcheck`, `make bound-checks`, `make unit-benches` (the unit testbenches of
tb/unit).
