Top: M9 straps within the kit's width
=====================================

top-signoff-4 passed the drop with one 16 um M9 strap of each net under its bump column, but drc
failed on 23 markers of M9.W.5 (M9 at most 2 um wide). Each column now carries four straps of
2 um, 4.2 um apart, which span 14.6 um of the 16 um pad; the grid generator drops a strap that lies
2 um or less from another of its net, so they cannot stand closer. The feed points follow the
straps under each pad (1,472 on VDD, 1,168 on VSS). The layout was routed again and judged by parts
of sign-off only, not by a whole run::

  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  FAIL  ir           fail drop/VDD: 2.871 % (at most 2.5), 20.1 mV at u_agg_unit.u_acc_s1_b2_h1.u_macro (143.122, 156.48)
  FAIL  drc          fail pending/*: nothing fails under the pending row mamey_gae:drc:*: remove the row
  PASS  slack        36 of 36 items passed   (setup +29.3 ps, hold +9.3 ps)
  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   fail slew/func/SS: 119 pins over; worst u_result_collect.u_write_port.aw_addr_q[62]$_DFFE_PP_/SE 0.4611 ns

=================== ==================== ====================
Figure              top-signoff-4        top-grid-1
=================== ==================== ====================
M9 under a column   one strap of 16 um   four of 2 um
drc                 23 markers (M9.W.5)  passes
Drop, VDD           2.01%                2.87%
Drop, VSS           2.11%                within 2.5%
=================== ==================== ====================

The worst drop sits under the upper accumulator row, above the last VDD bump row that lies wholly on
the die, so that row's current travels furthest on M8 and M9. The project's own checks on this
layout: skew 53.8 ps at SS and 31.9 ps at FF, flat timing with no negative crossing (worst hold
+34.9 ps at FF), hold cells 9.09%, leg 53.2%, SLVT 5.6%, scan shift and four-state simulations pass.
Not run on it: the bench on its netlist (gatesim), equiv, rtl, mutants and the rest of a whole run.
