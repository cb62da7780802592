Power recovery: gated memory clocks
===================================

Release 1.2 draws 288.4 mW under the bench's workload, and 116.3 mW of that is the memories'
clock pins, which the Liberty charges on every edge whether or not the port is enabled
(power-breakdown-1). The register files' read ports are enabled in 62% (set 0) and 47% (set 1) of
the cycles, their write ports in 41% and 30%, and the weight macros in 22%. If each clock pin
toggled only in its enabled cycles, the breakdown estimated 66.9 mW less, about 221.5 mW. That was
the one measure taken, because no other row comes close: the tiles are 58.3 mW in all, the top's
own cells 30.7 mW, and the macros' added figures (80 mW) do not depend on activity.

Each register file's read clock is now gated by its read enable and its write clock by its write
enable, and each weight macro's clock by its registered chip enable, with the design's
``clock_gate`` (36 gates). The enables are the flip-flop outputs that already drive the macros. The
locked bench passed on the new RTL (lock, design and bench) and so did ``make bound-checks`` (12 of
12), whose clock-gate checker binds to every gate of the RTL.

The top's whole layout takes about seven minutes, so each trial was taken to the routed top and
judged there with sign-off's power check (``--only power`` in a folder of its own) and the
project's skew check.

Trials
------

power-gate-1: the RTL's gate (``ICGx1``) took the place of the leaf buffer copy that used to drive
each memory clock pin. It drives the 25 fF pin in about 190 ps at SS with a slew over 380 ps, so
the memory clocks came 688 to 823 ps into the cycle at SS against a register mean of 624 ps, and
hold repair padded the memory inputs with chains of delay cells::

  u_agg_unit.u_acc_s0_b0_h0.u_macro_read_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)   189.2 ps
  hold14312/Y (HB4xp67_ASAP7_75t_R)  102.7 ps,  hold14313/Y (HB3xp67_ASAP7_75t_R)  221.4 ps

The run was stopped after the clock tree. The plan's review found the same (cases P1 and P2 of the
design review).

power-gate-2: the layout swaps each memory's gate for ``ICGx8DC``, with the same function and
pins, which takes about 40 ps into the pin. Sign-off's power check read 222.3 mW. The own skew
check failed at SS::

  top            11921     537.8     632.2     552.4      94.4
  core_clk skew: 109.9 ps over 34841 registers (187.7 ps with the early and late derates), target 100 ps
  skew check ss: FAIL

``make skew-branches`` showed why. The gates hang on the nets above the leaves, whose buffers the
tree builder had sized before the gates came on, and the stronger gate's clock pin is 5.6 fF::

  net                          registers   latest    mean  driver              loads memories  delay
  clknet_8_19__f_core_clk             94    632.2   628.4  BUFx6f_ASAP7_75t_R     13        7   83.6
  clknet_8_13__f_core_clk            113    610.9   608.9  BUFx8_ASAP7_75t_R      13        6   73.2
  clknet_8_11__f_core_clk             82    584.7   581.5  BUFx6f_ASAP7_75t_R      8        2   52.8

Release 1.2's spread of 60.8 ps had the same cause, with the leaf buffer copies as the loads:
its 20 latest registers all sit under ``clkbuf_6_18__f_core_clk``, a BUFx4 with four copies on
it that took 88.9 ps against 54.6 ps for its sibling with none, and the earliest and latest
registers reach their level's buffer within 2.8 ps of each other.

power-gate-3: before the gates come on, the clock stage notes the arrival at the output of each
buffer that will feed them. Once they are on, it tries each clock buffer size on that buffer and
keeps the one whose output comes nearest to that arrival (16 buffers; the worst, with seven gates,
still comes 14 ps late as BUFx16f)::

  memory feed clkbuf_8_19__f_core_clk: 363.6 ps before the loads, 411.8 with them, 377.8 as BUFx16f_ASAP7_75t_R
  memory feed clkbuf_8_13__f_core_clk: 365.5 ps before the loads, 399.6 with them, 372.3 as BUFx16f_ASAP7_75t_R

Results
-------

Power and timing of power-gate-3 from sign-off (``--only`` runs on its databases: power,
constrained, exceptions, placement, routing, size, slack and bench with ``--record``, and slack,
electrical, clocks, equiv and gatesim in another folder), skew from the own check, the rest from the
flow's final report.

======================================= ================ ================
Figure                                  release 1.2      power-gate-3
======================================= ================ ================
power under the workload (TT)           288.4 mW         222.2 mW
energy per node                         15.38 nJ         11.85 nJ
memory clock pins                       116.3 mW         49.6 mW
top setup at SS, hold at FF (sign-off)  +24.3, +7.7 ps   +27.6, +11.4 ps
skew at SS, FF (own check)              63.3, 31.6 ps    62.5, 30.5 ps
top registers' spread at SS             60.8 ps          45.7 ps
hold cells (flow's final report)        8.69%            8.62%
SLVT cells (flow's final report)        4.7%             6.7%
leg utilization (flow's final report)   53.1%            53.3%
======================================= ================ ================

Electrical, clocks, equivalence and gate-level simulation passed. At SS the memory clock pins
arrive from 4.5 ps before to 34.9 ps after the mean of the registers that launch into them, except
``u_wgt_3``, which comes 90.1 ps early as in release 1.2 (95.4 ps): the leaf chosen for it sits
directly on a net four levels down, so its gate is fed far up the tree. That was not changed.

The figures were taken before the release run, on a build of the same commit's flow; the release
record gives the release run's own.
