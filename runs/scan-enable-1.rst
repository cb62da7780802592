Settling of scan_en
===================

``scan_en`` reaches the scan enable of every flip-flop and the test enable of every clock gate,
through the top's buffers and the seven tile feedthroughs in series. Both modes' constraints hold it
constant, in the top and in each tile, so no run had timed it and the views carry no arc for it. A
tester switching between shift and capture had no figure for how long to wait.

Method
------

``make scan-enable-timing`` (scripts/scan_enable_timing.tcl) loads the flat design as the flat
timing check does, the top and its eight tiles with their extracted parasitics, and reads the
functional constraints with the case analysis on ``scan_en`` and on every tile's ``w_scan_en``
removed. ``scan_en`` gets an input delay of 0 on ``core_clk``, so it changes at a clock edge at the
pins. Every pin SE of a leaf cell is an enable to reach, a flip-flop's or a clock gate's (the ASAP7
gate's test enable is also SE); the 125 spare flip-flops, whose SE is tied off, are counted apart.
For each enable the worst setup path gives the wait from the change to the next edge (that edge's
period less the slack), and the worst hold path the time the change must keep after the edge before
it (the negative hold slack). It runs one corner a session, SS and FF, and fails if an enable is not
reached, if a loaded net lacks parasitics, or if either figure exceeds what the integration notes
give the tester.

First run
---------

The flow was run on commit 2438338's RTL in the working build (the same flow and layout as commit
c907c80, whose constraints differ only in a comment). Excerpt of the SS report::

  flip-flop enables: 35644 of 35644 reached
  latest arrival at flip-flop enables: 5156.3 ps (u_tile_7/e_wgt_data[49]$_DFF_P_/SE)
  clock-gate test enables: 363 of 363 reached
  latest arrival at clock-gate test enables: 5083.7 ps (u_tile_7/u_weights.u_active_gate.u_icg/SE)
  wait from a change of scan_en to the next edge: 4823.3 ps (u_tile_7/u_weights.g_shadow[0].word_q[53]$_DFF_P_/SE, core_clk)
  earliest arrival at flip-flop enables: 15.0 ps (u_feeder.w_act_data[14]$_DFF_P_/SE)
  hold of scan_en after an edge: 517.6 ps (u_feeder.w_act_data[14]$_DFF_P_/SE, core_clk)

========================================== ========= =========
Figure                                     SS        FF
========================================== ========= =========
Latest arrival at a scan enable            5,156 ps  2,433 ps
Wait from the change to the next edge      4,823 ps  2,249 ps
Earliest arrival at a scan enable          15.0 ps   7.6 ps
Hold after the edge before the change      518 ps    287 ps
========================================== ========= =========

The wait is set by tile 7, the end of the feedthrough chain, where the enable arrives about
5.2 ns after the pin at SS, because nothing was ever timed on the chain. The hold is set by the top's
flip-flops next to the ``scan_en`` pin, which see a change within 15 ps while their clock arrives
about 500 ps after the pin. The integration notes therefore give the tester 5,000 ps of wait and
600 ps of hold, which the step now holds every layout to. At the 5 ns shift clock a change of
``scan_en`` needs one idle cycle: it comes at least 0.6 ns after one edge and at least 5 ns before
the next, so the two edges around it lie at least 5.6 ns apart.

Fault runs
----------

``make scan-enable-timing-faults`` runs the SS session with a stated wait of 100 ps, and with a top
netlist in which tile 3's ``w_scan_en`` is left unconnected (scripts/netlist_cut_pin.py). The cut
run reported ``not reached: 14410`` (tiles 3 to 7) and FAIL. Its first try exited 0 despite the FAIL
verdict, which the fault target would have counted as not failing, so the script now exits 1 on
any verdict other than PASS.

Not checked
-----------

The figures rest on the functional constraints' uncertainty (25 ps setup, 10 ps hold) and the
macros' typical-only models, and the shift mode's 5 ns clock is not timed here; the wait is counted
to any edge of either clock. No run at TT was made.
