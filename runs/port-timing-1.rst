Port timing: the worst AXI4 output at 137.9 ps here and 173.6 ps in sign-off
=============================================================================

The integration notes gave the worst AXI4 output at SS as 137.9 ps of slack (``m_axi_wstrb[17]``),
where sign-off's slack check read 173.6 ps on the same layout, and the 35.7 ps between them had not
been traced. Both figures come back on the release databases of the make signoff run (layout of
c4036b5): our port timing on build/mamey_gae/final.v with the top's sign-off extraction
(parasitics/SS.spef) and the tile's SS view reads 137.9 ps, and the top's sign-off run records
``slack max output setup 1 0.173596 m_axi_wstrb[17]`` in timing/func/SS/sta.tsv.

To see sign-off's side of the path we ran OpenROAD's timer on the same inputs as our port timing,
in the order that sign-off's own slack script uses: Liberty, LEF and netlist, the SPEF, the SDC
with ``clock_tree_built`` set, propagated clocks, on-chip variation, and the SPEF read again. It
reads 173.60 ps on ``m_axi_wstrb[17]`` and 17.21 ps on ``m_axi_rvalid``, as sign-off does (173.6
and 17.2 ps), so the path below stands for sign-off's.

Side by side
------------

The key lines of the two path reports at SS (ps)::

  our timer                                                    OpenROAD's timer (sign-off's figure)
    571.15 ^ u_result_collect.u_write_port.strb_high/CLK         571.23 ^ u_result_collect.u_write_port.strb_high/CLK
    669.02 v u_result_collect.u_write_port.strb_high/QN          669.11 v u_result_collect.u_write_port.strb_high/QN
    919.00 ^ m_axi_wstrb[17] (out)                               918.98 ^ m_axi_wstrb[17] (out)
   1332.29 ^ u_agg_unit.g_engine[0].u_engine.result[99]/CLK     1407.57 ^ u_agg_unit.g_engine[2].u_engine.result[60]/CLK
   -25.00    clock uncertainty                                   -25.00    clock uncertainty
    39.62    clock reconvergence pessimism                         0.00    clock reconvergence pessimism
  -290.00    output external delay                              -290.00    output external delay
   1056.91   data required time                                 1092.57   data required time
    137.90   slack (MET)                                         173.60   slack (MET)

Point by point:

===================================== ================================ ================================
Point                                 our timer                        sign-off's timer
===================================== ================================ ================================
Mean clock arrival, core_clk          536.87 ps                        536.88 ps (sta.tsv: 11,868 sinks)
Reference register                    ``g_engine[0]...result[99]``     ``g_engine[2]...result[60]``
Its arrival used for the output       early, 499.29 ps                 late, 574.57 ps
Common path credited                  39.62 ps (to clkbuf_2_2_0)       none
Reference as timed                    538.91 ps                        574.57 ps
Launch clock at the register          571.15 ps (late)                 571.23 ps (late)
Data arrival at the port              919.00 ps                        918.98 ps
Load on the port net                  8.26 fF (5 fF pin load)          8.26 fF (5 fF pin load)
Uncertainty, outside delay            25 ps, 290 ps                    25 ps, 290 ps
Derates                               the SDC's 0.95 and 1.05          the SDC's 0.95 and 1.05
Parasitics                            sign-off's SS.spef               sign-off's SS.spef
Netlist                               final.v                          final.v (sign-off: its layout)
Constraints                           constraints/mamey_gae.func.sdc   the same file
===================================== ================================ ================================

Everything on the data side agrees within 0.1 ps. The driver is the same BUFx4 on every input,
and the load, derates, parasitics and constraints are the same files. The two reference registers
are both the register nearest the mean (the SDC picks one in each timer, 0.01 ps apart).
The 35.7 ps lies wholly in how each timer takes that register's clock arrival for an output. Our
timer treats it as a capture clock, early, and credits back the part of the tree it shares with the
launching register. Sign-off's timer takes it with the data path's own sense, late at setup, and
credits nothing. Our reference register arrives at 499.29 ps early and 574.45 ps late, 75.2 ps
apart, and our credit takes 39.6 ps of that back. The 35.5 ps left and the 0.1 ps between the two
reference registers make up the 35.7 ps.

Inputs agreed (17.3 and 17.2 ps) because both timers take the reference late when it launches an
input at setup, and early at hold.

Which figure is right
---------------------

Neither. The budgets count from the mean clock arrival at the registers, which sign-off's own
record gives as the reference's arrival (``reference core_clk ... 0.536881``). Counted from there,
the required time of the worst output is 833 + 536.9 - 25 - 290 = 1,054.9 ps and its slack 135.9 ps.
Both timers agree on it once the output delay is set from the clock's edge moved by the mean
(135.87 ps ours, 135.90 ps OpenROAD's). Our 137.9 ps was 2.0 ps optimistic, and sign-off's
173.6 ps is 37.7 ps optimistic. On the inputs both timers read 37.6 ps pessimistic, since they
launch from the reference's late arrival. Hold at FF shows the same from the other side: sign-off
records 51.2 ps on the worst AXI4 output (``m_axi_wdata[8]``) and 36.2 ps on the worst AXI4 input
(``m_axi_arready``), against 30.0 and 57.5 ps from the mean, about half of the reference's 41.7 ps
spread at FF either way.

Sign-off's slack check passes with either reference, so no item is pending. The figures that the
chip team gets should count from the mean.

Fix
---

scripts/port_timing.tcl now reads the mean of each clock (``mean_clock_arrival``) after the SDC and
sets every port delay again from the clock's edge moved by that mean, so no register's derated
arrival enters the port paths. For the worst setup and hold path of each group it then reads the
clock reference back from the path report (the external delay line, less the launch or capture edge,
the uncertainty and the outside delay) and fails if it is more than 0.01 ps from the mean.

``PORT_REFERENCE=register`` keeps the constraints' delays as the timer reads them. On the release
databases that reproduces the old figures exactly (137.9 ps on the AXI4 outputs, 17.3 ps on the
inputs) and the check fails::

  port timing ss: FAIL (clock reference off the mean: AXI4 inputs setup 574.5, AXI4 inputs hold 499.3,
  AXI4 outputs setup 538.9, AXI4 outputs hold 534.8, ...)

``make handoff-check-faults`` runs that case (``port_reference_register: fails as it must``, 12
passed, 0 failed).

Figures
-------

The worst slack of each group on the release databases, with sign-off's extraction and the tiles'
views, one corner a session (ps):

======================== =========== =========== =========== ===========
Group                    SS setup    SS setup    FF hold     FF hold
                         before      after       before      after
======================== =========== =========== =========== ===========
AXI4 inputs              17.3        54.8        36.6        57.5
AXI4 outputs             137.9       135.9       26.7        30.0
AXI4-Lite inputs         451.8       486.6       16.6        34.9
AXI4-Lite outputs, irq   473.0       451.1       47.4        40.8
======================== =========== =========== =========== ===========

The mean arrivals were 536.9 ps (``core_clk``) and 556.3 ps (``cfg_clk``) at SS, and 290.1 and
293.9 ps at FF. The AXI4-Lite outputs lose most (21.9 ps), because their common path with the
reference register is long and the credit went well past the mean.

With the flow's own extraction (final.spef) in place of sign-off's, the worst AXI4 output reads
129.4 ps after the fix and 128.2 ps before. Sign-off's extraction sets its own via resistances, so
the hand-off's SPEF, which is sign-off's, is the one to read.

Release run
-----------

``make handoff`` in the release build ran the script on the databases of ``make signoff`` run
signoff-0d29b5e79f-20261224T074129Z, at commit 0d29b5e, with the handed-off netlist, sign-off's
extraction and the tiles' views (reports/port_timing.ss.rpt and reports/port_timing.ff.rpt). That
commit also makes the reference check read the first path of each report that is timed from a
clock, since at FF the reset's maximum-delay path into ``m_axi_arvalid`` came first and the check
had read 333.3 ps against a mean of 308.3 ps. Both corners pass, and every group's setup and hold
reference equals the mean.

The mean arrivals were 563.7 ps (``core_clk``) and 582.5 ps (``cfg_clk``) at SS, and 308.3 and
305.3 ps at FF. The worst slack of each group (ps):

======================== ======== ======= ======== ======= ==============================
Group                    SS setup SS hold FF setup FF hold Worst setup path at SS
======================== ======== ======= ======== ======= ==============================
AXI4 inputs              125.0    74.7    308.1    31.1    ``m_axi_rdata[160]``
AXI4 outputs             173.2    85.6    350.1    35.6    ``m_axi_araddr[34]``
AXI4-Lite inputs         482.8    77.0    685.4    35.7    ``s_axil_arvalid``
AXI4-Lite outputs, irq   434.9    116.5   680.5    43.4    ``s_axil_rdata[12]``
``scan_in``              196.9    256.7   436.1    105.3   into ``u_tile_0/w_scan_fwd``
``scan_out``             -        180.1   -        66.0
======================== ======== ======= ======== ======= ==============================

Sign-off's slack check of the same run takes ``u_agg_unit.u_fetch.next_first[181]`` as the
``core_clk`` reference at SS and reads 83.5 ps on the worst AXI4 input (``m_axi_rdata[160]``) and
214.6 ps on the worst AXI4 output (``m_axi_araddr[34]``). Against the count from the mean that is
41.5 ps worse and 41.4 ps better, the same pattern as above. With the constraints' reference
register (``PORT_REFERENCE=register``) the check fails, as ``make handoff-check-faults`` of the
same build shows::

  port_reference_register: fails as it must (port timing ss: FAIL (clock reference off the mean: AXI4 inputs setup 605.6, AXI4 inputs hold 521.9,)

Not checked
-----------

- The outside delays (290, 750 and 166 ps) are written both in the constraints and in the script's
  table. A change to one alone is not caught by the reference check.
- Only the functional mode was run, and TT not at all.
- The OpenROAD session used the kit's Liberty as it ships, where sign-off reads a copy whose clock
  gates' falling arcs carry no condition. Its figures equal sign-off's on these two paths.
