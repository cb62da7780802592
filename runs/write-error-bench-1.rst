Write error bench 1: the WRITE_ERROR checks on release 1.1's RTL
==================================================================

Release 1.2 adds ``WRITE_ERROR``, bit 4 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, which a write
response error sets together with ``AXI_ERROR``. The interface specification (Register map)
states its rules, and the top bench and the unit bench of ``cfg_regs`` were extended from that
text alone, before any RTL for it existed. This record is the run of those benches on the RTL that
is still release 1.1's (rtl/ unchanged since commit 2230e31), where every check of the new bit must
fail and every old check must still pass.

Bench and documents at commit cf3983c, on cores 8 to 11::

  taskset -c 8-11 signoff run signoff/mamey_gae.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/top.bench
  make unit-benches CPUS=8-11 THREADS=1 UNIT_DIR=build/unit_benches.old

Sign-off's lines (15 min 24 s)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  ERROR coverage     1 of 2 items passed, 629 s
          error run: run test=regs,case=mixed of mamey_gae_tb does not pass: BENCH FAIL test=regs case=mixed: checks failed (1 errors), after: ERROR 2471000 bench: read-back: register 10 reads 00000000, expected 00000010 under mask ffffffff
  FAIL  bench        14 of 16 items passed, 629 s
          fail run/test=regs,case=mixed: ... ERROR 2471000 bench: read-back: register 10 reads 00000000, expected 00000010 under mask ffffffff
          fail run/test=reset_cfg,case=mixed: ... ERROR 6633000 bench: write error before cfg reset: register 0c reads 00000004, expected 00000014 under mask ffffffff
  ERROR mutants      0 of 1 items passed, 922 s
          error run: with no mutant on, run test=regs,case=mixed of mamey_gae_tb does not pass on the RTL as Yosys reads it
  SIGNOFF FAIL mamey_gae (not signed off): 2 passed; failed: bench, coverage, mutants

The unit benches::

  PASS  agg_unit: PASS idle after reset
  FAIL  cfg_regs: tb/unit/cfg_regs_unit_tb.sv:151: error: cfg_regs has no port error_write
  PASS  feeder: PASS: 21 layers
  PASS  gae_tile: PASS: 2560 words from 8 tiles
  PASS  result_collect: result_collect_unit_tb PASSED
  4 passed, 1 failed

==================== ================== ====================== ===========================
Item                 Old bench, old RTL New bench, old RTL     New bench, new RTL
                     (d4b5cc8)          (cf3983c)              (58789a2)
==================== ================== ====================== ===========================
Bench runs passing   12 of 12           10 of 12 (regs and     12 of 12
                                        reset_cfg fail)
Coverage             100% lines and     error (a run fails)    100% lines and branches
                     branches
Mutants caught       28 of 30, control  error (the run without 28 of 30, control 17 of 20
                     17 of 20           a mutant fails)
Unit benches passing not run            4 of 5 (cfg_regs does  5 of 5
                                        not compile)
Bound checks         not run            not run                12 of 12
==================== ================== ====================== ===========================

The first column is the same sign-off command on the unchanged bench, run from commit d4b5cc8
into build/ci/base.bench before the bench was changed. The last is the run below.

The ten runs that pass hold no new check, so all their old checks still pass on the old RTL. The
bench ends a run 50 cycles after its first error, so sign-off shows one line for each failing run.
To see every new check, the two failing runs were repeated in the simulator on a copy of the bench
in the build folder with that stop removed, and the unit bench on a copy without the new port
connection. Neither copy is committed. The regs run then gave 44 error lines, all from new checks:

==================================================================== ======
Check (regs run)                                                     Errors
==================================================================== ======
``IRQ_ENABLE`` bit 4 read back after every pattern                   1
Both bits after a write error (alone, before the irq delays)         5
Each error bit cleared alone leaves the other                        1
``irq`` from ``WRITE_ERROR`` alone enabled                           2
``irq`` delay with ``WRITE_ERROR`` alone, both phases (no irq)       4
All five bits set, and after ones written to bits 31:5               2
``IRQ_ENABLE`` reads 0x1F after all ones                             1
Event against a write clearing both bits: bits differ (offsets 5-11) 7
Event against clearing write of bit 4 alone: event lost              12
Write error and read error -3 to 3 cycles apart: both bits           8
Both bits kept over a core reset                                     1
==================================================================== ======

The new checks that expect a bit to stay clear passed there, as they must on the old RTL: a read
error alone and each run of three read errors left ``AXI_ERROR`` alone set, ``irq`` stayed low for
a read error with only ``WRITE_ERROR`` enabled, a core reset after a write error set nothing, and
``AXI_ERROR`` survived every clearing write of bit 4. The error mix reached all seven distances
between the write and the read error (-3 to 3 core cycles), with ``AXI_ERROR`` raising ``irq`` 7
core cycles after the response on phase 0 and 6 on phase 1. The reset_cfg run gave only the one
error above. Its cfg reset cleared the bits, and an error taken inside a cfg reset set none.

The unit bench copy gave 34 errors: a single write error, error runs and every merged pair
(gaps -2 to 2 core cycles at both phases) read 0x04 where 0x14 was expected, ``irq`` never rose
with bit 4 alone enabled (rising 7 and 6 core cycles after the error with bit 2), the clearing
sweep left 0x04 for events from 8 core cycles into the write on, ``IRQ_ENABLE`` and
``IRQ_STATUS`` read 0x0F and not 0x1F after all ones, and the bits were missing before the cfg
reset and over the core reset. Read-error runs after a write error, the core reset after a write
error, errors during the core reset, and a write error during the cfg reset set nothing, as
expected.

On the RTL of release 1.2
-------------------------

The RTL change came as commit 799e308 and was merged into the bench at commit 58789a2. The same
commands, with their own output folders, and the bench with bound checkers, on cores 8 to 11::

  taskset -c 8-11 signoff run signoff/mamey_gae.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/top.bench.rtl
  make unit-benches CPUS=8-11 THREADS=1 UNIT_DIR=build/unit_benches.rtl
  make bound-checks CPUS=8-11 THREADS=4 BOUND_DIR=build/bound_checks.rtl

Sign-off's lines (21 min 42 s)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        16 of 16 items passed, 918 s
  PASS  coverage     3 of 3 items passed, 918 s
  PASS  mutants      2 of 2 items passed, 1301 s
  figures: bench_cycles_per_node=64
  SIGNOFF PARTIAL mamey_gae (not signed off): 5 passed

Its report gives 100% of lines and of branches, 93.3% of all mutants and 85% of control mutants
(28 of 30 and 17 of 20), and 5.8 s of simulation for the twelve runs together. The draw is the one
of the base run, and its survivors are the same five (12, 13, 94, 104, 105), which the README's
open items explain. No mutant of this draw lies in the new logic. The unit benches passed 5 of 5,
``cfg_regs`` with 4 set-and-clear coincidences and ``irq`` 7 and 6 core cycles after a write error
with either bit enabled. The bench with bound checkers passed 12 of 12.

In the regs run (simulator, same commit) both bits rose 7 core cycles after the errored response
on phase 0 and 6 on phase 1 with either enabled, and the error mix again reached every distance
from -3 to 3 core cycles, each followed by a run of three read errors that set ``AXI_ERROR`` alone.

Not run: the tile's checks (the tile does not change), gate-level simulation and the layout and
sign-off checks beyond the five above, and a second mutant draw aimed at the new logic.
