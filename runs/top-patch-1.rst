Top patch 1: the write error interrupt in metal on release 1.1's top
=====================================================================

Release 1.2 adds ``IRQ_STATUS.WRITE_ERROR`` on release 1.1's base layers. These runs built the
patch flow on a rebuild of release 1.1 (``make signoff-build`` on a clean clone of 940c61f, whose
DEFs, netlists and GDS came out equal to the release's, the GDS by the date-free digest of
scripts/gds_digest.py), with the new RTL's synthesis beside it. They were scratch runs: the
release run that decides is in runs/release-1.2.rst.

The patch
---------

The new synthesis and the base differ in the next state of exactly the expected registers. On
2,048 random patterns, 9,389 of the base's registers whose cones reach no macro pin agree with
the new netlist, ``irq`` and ``s_axil_rdata[4]`` differ, and four registers are new.
scripts/eco_patch.py cut the four new cones at 24 base nets and kept the base cones of the two
changed registers with a term ORed on (eco/write-error.changed). The cut is 13 gates of the new
netlist. Mapped onto the spare cell types alone it is 22 gates, and the first try without the
ORed terms needed 39, 11 of them AO21, which is one more than a group holds at eleven groups.

A check of our own applied the description to the base netlist and compared every register's next
state with the new synthesis on 2,048 random patterns: 9,389 agreed, none differed, the four new
registers included. Sign-off's equiv and rtl checks on the patched layout passed (below).

Routing the patch
-----------------

The first ECO stage routed with the level's top layer, M7, as release 1.1's top-eco-1 had. The
layer comparison then failed::

  layers that differ: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
  differing outside the allowed layers: M7 V6

New wires of four touched nets went onto M7, one net that had M7 in the base lost it, and
``_16721_``, one of the nets at tile 0's seven known router markers, got an M7 shape while the
router worked on those markers. What was tried:

======================================================== ============================================
Try                                                      Outcome
======================================================== ============================================
Top routing layer M6 in detailed routing                 stopped with DRT-0073 at the tiles' clock pins
Global route with no M7 capacity                         still 7 M7 shapes on ``net9182`` and others
Blockages on M7's free tracks, 0.15 um from base shapes  M7 hops of 128 to 192 nm over the M6 straps
Blockages with the base's via sizes, 20 and 45 nm        155 untouched clock nets rerouted
Untouched nets held special, top layer M6                62 nets rerouted, all touched; no M7 change
======================================================== ============================================

flow/eco_metal.tcl now holds every net that the edits leave alone as a special net while the
router runs with M6 as its top layer, and scripts/layer_nets.py lists the base's nets with shapes
on M7 to M9, which the patch may not connect to (2,663 of 59,342 nets), so that ``net9707`` (the
core reset) was replaced by an equal net without M7. The layer comparison then passed::

  layers that differ: M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
  gds layer comparison: PASS

Trial sign-off
--------------

A whole sign-off of that layout with signoff/mamey_gae.patch.toml, before the new bench was
merged, passed lock, size, design, structure, parasitics, electrical, slack, corners, placement,
crossings, lvs, grid, rtl, routing, equiv, power, exceptions, clocks, constrained, sdc, macros,
ir, drc and goals. It failed:

- bench, coverage, mutants and gatesim, on the release 1.1 bench, which expects bit 4 of
  ``IRQ_ENABLE`` to read 0 (``register 10 reads 00000010, expected 00000000``);
- levels and record, because the trial's tile run was copied from release 1.1's run, which judged
  a GDS with other dates, so the tile's power (8 x 7.29 mW) was left out of the top's;
- frozen, on the clock tree::

    fail clock_tree: 1 changes: spare_g03_sdfhx1_0 (was on clkbuf_leaf_13_cfg_clk.Y, is on clkbuf_leaf_124_core_clk.Y)

The spare flip-flops hang on the clock tree from release 1.1 on, each on the leaf of the registers
around it. scripts/eco_assign.py now takes for each new register only a spare flip-flop already on
a leaf of its own clock, and leaves its clock pin alone. With that, ``write_error_pending`` moved
from group g03 (on ``cfg_clk``) to g40 (on ``core_clk``).

On the final description, the scan and four-state checks of our own passed on the patched netlist::

  chain scan_in -> scan_out: 35130 flops, 36104 inversions (parity 0)
  scan flops: 35260, on chains: 35130, idle spares off the chains: 130
  SCAN PASS
  XCHECK PASS

Fault runs
----------

In a scratch clone of 5cf8739 after ``make signoff-build`` (the same layouts as the release run,
built at the same thread count), with flow/eco.mk of c893439, ``make top-patch-faults`` ran the
patch cut on two faulty change lists, and each failed as it must::

  patch cut, or_term: fails as it must (eco_patch: the new next state of u_cfg_regs.irq$_DFF_P_ is
    not its old one OR Q{u_cfg_regs.irq_status[4]$_DFF_P_} & Q{u_cfg_regs.irq_enable[4]$_DFFE_PP_})
  patch cut, missing_register: fails as it must (eco_patch: _11944_
    (reg:u_layer_ctrl.error_write$_DFFE_PP_) has no equal in the base)

``make top-patch-timing`` and ``make top-patch-timing-faults`` there (steps of ``make signoff``
from 5cf8739 on) gave::

  patch timing: 186 rows, 93 pins, modes func shift
    worst setup_ss_ps in func: 122.0 ps at spare_g00_ao22x1_0/B2
    worst hold_ff_ps in func: 22.5 ps at spare_g02_sdfhx1_0/QN
    held constant in every mode, not judged for coverage: 4 pins (SE)
  patch timing: PASS
  patch timing, negative: fails as it must (patch timing: FAIL (1 rows with negative slack, 0 pins left untimed))
  patch timing, untimed: fails as it must (patch timing: FAIL (0 rows with negative slack, 1 pins left untimed))

Not done here: the frozen check and the bench on the final description, which the release run
does.
