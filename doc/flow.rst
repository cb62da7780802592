Mamey-GAE build and sign-off flow
=================================

Both levels of Mamey-GAE, the tile ``gae_tile`` and the top ``mamey_gae``, are built from RTL to
GDS by make targets in this repository and signed off by the ``signoff`` command. The
flow needs a synthesis tool, a placer and router, a simulator and an equivalence checker, with
the ASAP7 kit and OpenROAD-flow-scripts' platform files. tools/README.rst names the tools, their
versions and which one runs each step.

Continuous integration
----------------------

The test command, which continuous integration runs::

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels,
the tile's flow through placement with its gates (unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies), the plan check, equivalence of the placed
tile with its RTL, and the early constraint checks of both levels. It also runs the bench with
bound checkers (``make bound-checks``), which repeats the twelve bench runs with checkers bound
to the tile edge, the clock gates, the collector's input register and the weights of tiles 0 and
7, and writes its logs to build/bound_checks. It ends with a line ``N passed, M failed``. On a
clean clone of commit 05f68a7 (release 1.3's sources, with the emptied pending list), with an
empty HOME, it passed 8 of 8 in 2,985 s on four cores, while other runs used the rest.

Sign-off
--------

``make signoff`` builds both levels from the commit's sources, RTL to GDS, with the tile's views
and the top's bump feed points. It then runs the whole sign-off of the tile
(signoff/gae_tile.toml) and of the top (signoff/mamey_gae.toml, with release 1.3's power goal of
245 mW), writes the top's own abstract and timing views from the final database and sign-off's
extraction and compares them with the top's own timing. It also runs every check of the
project's own:

* pin pairs, utilization, channels, hold-buffer and SLVT shares, skew and flat timing
* scan shift and four-state simulations of the routed netlists
* the bench with bound checkers
* each level's outline and pins against release 1.2's abstracts (``make pin-compare``, from the
  lists in eco/ that scripts/pin_list.py wrote from release 1.2's hand-off)
* the checks' fault runs

Each run gets a name (``signoff-COMMIT-TIME``, listed in build/signoff/runs.tsv), and its last
step writes build/signoff/ledger.tsv, which gives every product that the hand-off reads with its
digest and the run that wrote it. It writes a summary to build/signoff/summary.txt and fails if
any step failed. It runs outside CI.

``make signoff`` writes nothing outside build/, so a hand-off made from its run sees the checkout
as committed.

Recorded figures
----------------

Each level's sign-off run holds its main figures to within 2% of runs/signoff.csv (the record
check), and that file is renewed in a step of its own. After a ``make signoff``, ``make
signoff-record`` runs again, on the same databases, only the checks whose figures are recorded
(bench, size, placement, routing, power, slack, constrained and exceptions, as the whole run's
report lists them), with the sign-off's ``--record`` and in build/record, which rewrites both
levels' rows. The file is then committed on its own. The target fails if a database has changed
since the whole run, or if that run failed any check but record. On copies of the databases of
run signoff-940c61fa25-20261224T143902Z (release 1.1), in a scratch clone with two of its rows
altered, it took 640 s for the tile and 1,920 s for the top on three cores (42.7 minutes in all),
and wrote back every figure of that run exactly as the run had recorded it.

When a level's figures have moved by more than 2%, its record check fails and make signoff fails
with it. The release then runs ``make signoff-record`` on that run, commits runs/signoff.csv and
runs ``make signoff`` again (the file is an input of no layout stage). ``make top-eco-record``
and ``make tile-metal-eco-record`` write an ECO variant's rows in the same way, after its whole
sign-off, which fails its record check while the file holds no rows under the variant's name.

Bump feed points
----------------

The top's bump feed points for the drop analysis are written into
build/mamey_gae/bumps/mamey_gae.toml, and ``make top-bumps`` (a step of ``make signoff``) fails
if signoff/mamey_gae.toml holds other points. ``make top-bumps-commit`` copies them over, for a
commit of their own.

Pictures
--------

``make pictures`` draws the pictures in runs/ (the routed and the placed top, the routed tile,
and the tile's clock nets alone) from the DEFs in ``PICTURE_TILE`` and ``PICTURE_TOP``,
build/gae_tile and build/mamey_gae by default. It never builds a layout, and a missing input
fails it. ``make eco-picture ECO=eco/NAME.tsv`` draws runs/mamey_gae_patch.png, a close-up of the
ECO's taken spares (magenta), the cells that they reach (yellow) and the description's nets
(cyan) over the dimmed layout, from the final DEF in ``PICTURE_ECO_DIR``
(build/mamey_gae/eco/NAME by default). Each picture's PNG comment names its DEF and the DEF's
digest. The pictures now in runs/ were drawn from the DEFs of release 1.3's release run.

Hand-off
--------

``make handoff`` writes the hand-off views of both levels from the final databases into
build/handoff (GDS, netlists with scan, SPEF of each corner, SDC of each mode, the abstracts and
timing views of the tile and of the top), runs their checks, flat timing, the pin check and port
timing and scan enable timing on them, adds the sign-off summaries and writes MANIFEST.tsv, which gives each file's
digest, the step and run that made it and the commit. It fails if an input is missing, if a
level's sign-off run judged another DEF than the one handed off, or if any product it reads was
not made by the last ``make signoff`` run of this commit, on a clean tree, unchanged since, or if
that run failed. ``make view-timing`` holds its inputs to the same run.

``make view-timing`` compares the top's timing with the tile's views against flat timing at
every crossing, and ``make handoff-check-faults`` runs each hand-off check on a faulty input.

``make top-views`` writes the top's own abstract and timing views from the final top database
into build/mamey_gae/views and checks them against the DEF and the abstract. ``make
top-view-timing`` compares them port by port with the top's own timing, and ``make
top-views-check-faults`` runs those checks on faulty inputs (run record "Hand-off: the top's own
abstract and timing views").

Other targets
-------------

``make skew-branches`` gives the top's clock arrival by branch of its tree, the memory clock pins
against their launching registers and the clock paths of the latest and earliest registers, at
SS and FF. ``make scan-enable-timing`` times ``scan_en`` on the flat design with its case analysis
removed, at SS and FF, and holds the wait from a change to the next clock edge and the hold after
the edge before it to the figures that the integration notes give the tester (5,000 ps and 600 ps,
in flow/layout_checks.mk). ``make scan-enable-timing-faults`` runs it on a shorter stated wait and
on a top netlist with tile 3's scan enable cut, which it must fail. ``make pin-lists`` writes a release's pin lists from its hand-off, and ``make
unit-benches`` runs the unit testbenches of tb/unit. The metal-only ECO targets are described in
the release notes (Mamey-GAE releases, "Spare cells and metal-only ECO").

The other targets are ``make signoff-record``, ``make top-eco-record``, ``make
tile-metal-eco-record``, ``make top-bumps-commit``, ``make pictures``, ``make eco-picture``,
``make spare-lists``, ``make spare-lists-commit``, ``make spare-maps``, ``make
scan-check-faults``, ``make top-eco``, ``make top-eco-gds``, ``make top-eco-diff``, ``make
top-eco-diff-faults``, ``make top-eco-signoff``, ``make tile-metal-eco`` (with ``-gds``,
``-diff``, ``-diff-faults``, ``-signoff``), ``make tile-place``, ``make top-place``, ``make
tile-views``, ``make top-finish``, ``make top-gds``, ``make layout-checks``, ``make
tile-scan-check``, ``make top-scan-check``, ``make tile-xcheck``, ``make top-xcheck`` and ``make
bound-checks``.
