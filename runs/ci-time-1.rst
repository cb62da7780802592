CI time: 2,985 s to 1,668 s on four cores
=========================================

Continuous integration (``.ci/run``, which calls ``make ci``) ran its eight checks one after
another, and the two sign-off bench steps took 1,559 s (top) and 1,146 s (tile) of the 2,985 s.
Both steps are ``signoff run ... --only lock,design,bench,coverage,mutants -j 8``. Their folders in
build/ci show where the time went.

Where the time went
-------------------

Each level's run builds the bench with the simulator's C++ output three times, once each for the
bench, coverage and mutant checks. The tile is tested through the top, so all six builds are of
the top's testbench. One generated file of each build, the testbench's initial process
(``Vbench_mamey_gae_tb__0.cpp``, 12.7 MB and 199,326 lines), takes most of it. We compiled that
file again from run A's object folder on an idle core, and it took 435 s of CPU (7 min 19 s, 1.6 GB
resident). The other 30 files of a build were done within 35 s of its start in run A. A build is
therefore about eight minutes of a single compiler process, and no job count shortens it.

With ``-j 8`` the sign-off ran its compiles as ``make -j 4`` and two builds at a time, and the
third build waited for a free slot. In the tile's step the bench and coverage builds ran from 23 s
to 554 s and 653 s, and the mutants' build from 554 s to 1,051 s, so each step held two builds in
series. While the small files compiled, the two builds ran eight compiler processes on four cores.

The simulations themselves are short. Each level runs 12 bench runs, 12 coverage runs, the 12
runs twice more as the mutants' baseline, and 50 mutant runs, each of a few seconds (the top's 12
bench runs took 15 s together at ``-j 8``). The mutants' proofs are not short at the top, because
49 of its 50 proofs stop at the sign-off's 20 s CPU limit, about 1,000 s of CPU, and each mutant's
run waits for its proof. The tile's proofs take a second or two.

The tile flow through placement, its three gates, the two early constraint runs and the bound
checks added 285 s after the two bench steps.

Change
------

``make ci`` now runs twelve checks. The sign-off's bench (with lock and design), coverage and
mutant checks of each level run as separate sign-off runs, each with its own folder in build/ci, so
that their builds can overlap. scripts/ci.sh starts the checks in groups on four cores. A group's
core count sets ``THREADS`` and ``SIGNOFF_CORES`` for its checks, and a group starts only when its
cores are free, so the groups running at a time hold four cores or fewer. The tile's gates and
early run stay in one group because they share the tile's placement.

============================================================ =====
Group, in order of start                                     Cores
============================================================ =====
ci-mutants-top                                               2
ci-mutants-tile                                              1
ci-coverage-top                                              1
ci-bench-tile                                                1
ci-coverage-tile                                             1
ci-bench-top                                                 1
tile-place-check, tile-plan-check, tile-equiv, ci-early-tile 1
ci-early-top                                                 1
bound-checks                                                 1
============================================================ =====

Each check's output goes to build/ci/logs and is printed as one block when the check ends. A table
of start and run times follows, then ``N passed, M failed``. A check that fails, or leaves no
result, is counted as failed and ``make ci`` fails.

Results
-------

Run A is the earlier CI run on a clean clone of 05f68a7 (cores 0 to 3). Runs B and C ran
``.ci/run`` on clean clones of this branch, with an empty HOME and ``taskset -c 10-13``. Run B
(c1df8e7) gave every group one core, and the top's mutant check, with its proofs one after
another, took 1,999 s. Run C (efe8d46) gave that check two cores and starts the builds first. The
sources (RTL, bench, constraints, flow and sign-off files) of 05f68a7 and of this branch are the
same.

Times in seconds from each run's log. In run A the first two rows hold the coverage and mutant
checks as well, which ran inside those steps (top: bench 587 s, coverage 704 s, mutants 1,557 s).

======================================= ===== ===== ===== ========
Check                                   Run A Run B Run C C starts
======================================= ===== ===== ===== ========
ci-bench-top                            1,559   495   503    1,165
ci-bench-tile                           1,146   517   528      637
ci-coverage-top                                 594   637        0
ci-coverage-tile                                619   611      846
ci-mutants-top                                1,999 1,241        0
ci-mutants-tile                                 842   846        0
tile-place-check (with the tile flow)      31    34    45    1,241
tile-plan-check                             2     2     3    1,286
tile-equiv                                 14    26    22    1,289
ci-early-tile                              84   199   209    1,311
ci-early-top (with the top's synthesis)   130   283   266    1,241
bound-checks                               24    31    24    1,457
Whole run                               2,985 1,999 1,668
======================================= ===== ===== ===== ========

The checks that run on one core now (the tile flow, the early runs and the bound checks) take
longer than with four, but they fill the cores while the last builds finish. In run C the groups
held 6,176 of the 6,672 core-seconds of its 1,668 s, so another order of start could gain little.
Replaying every order of the nine groups with run C's times finds none below 1,642 s.

Every check passed in runs B and C, and the sign-off's figures are those of run A: lines and
branches 100 %, mutants 28 of 30 caught at both levels, control mutants 17 of 20 (top) and 19 of
20 (tile), the same survivors (top 12, 14, 94, 104 and 105, tile 20, 21 and 105), 64 cycles a node.
The tile placed with one thread gives the plan check's output of run A line for line
(utilization 54.3 %, 2087 SLVT cells, 2855 scan flops on the chain).

Run D checked that a failing check still fails CI. It ran ``.ci/run`` as run C did, on a clean
clone of efe8d46 with a fault planted and not committed: each group sum of the tile's PE column
(``rtl/tile_pe_column.sv``) started from 1 instead of 0. CI ended with ``5 passed, 7 failed`` after
1,229 s and ``make ci`` stopped with an error. The bench, coverage and mutant checks of both levels
failed (the mutants' baseline run, with no mutant on, fails first) and so did the bound checks, in
all 12 runs. The tile's flow, gates and equivalence and both early runs passed, as they should,
because they do not simulate and the netlist follows the faulty RTL::

  ci-bench-top       FAILED     518      624
  tile-equiv         passed     647       19
  bound-checks       FAILED    1107       11
  failed: ci-mutants-top ci-mutants-tile ci-coverage-top ci-bench-tile ci-coverage-tile ci-bench-top bound-checks
  5 passed, 7 failed

What was not run
----------------

The lock check printed N/A in runs B and C, as in run A, because a clean clone has no lock to
compare with. The core count and the groups are fixed for the four-core CI machine; no run was
made on another count. The bench's largest file was not changed, although it sets the floor of
every build. Other processes were seen running on cores 10 to 13 during part of runs B and C
(a sample every 10 s found one in 36 of 199 samples in run B and in 6 of 167 in run C).
