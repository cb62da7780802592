Release 1.0.1: one make signoff, the hand-off and the release runs
===================================================================

Release 1.0.1 is commit 0d29b5e. It adds the top's own abstract and timing views, takes the
hand-off from one make signoff run, counts port timing from the mean clock arrival and shows the
top's drop at the tiles' pins. RTL and bench are those of release 1.0. The top's layout changed in
one place: an output whose net also drove another output's buffer now has a port buffer of its
own (flow/top/place.tcl, specification, Physical design), because the top's timing view read
``m_axi_wstrb[3]`` and ``[17]`` about 260 ps late (runs/handoff-top-views.rst). The tile's layout
is that of release 1.0, with equal DEF digests.

The run
-------

``make signoff CPUS=0-7 THREADS=8 SIGNOFF_CORES=8`` on a clean clone of 0d29b5e, with build/ an
empty folder outside the clone, the locked limits beside it and an empty HOME. It took 3,780 s
and is named ``signoff-0d29b5e79f-20261224T074129Z``. Summary (build/signoff/summary.txt)::

  signoff-build: PASS in 298 s
  signoff-tile: PASS in 1581 s
    SIGNOFF PASS gae_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  signoff-top: PASS in 1688 s
    SIGNOFF PASS mamey_gae: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  top-views: PASS in 43 s
  top-view-timing: PASS in 12 s
  pin-check, util-check, channel-check, holdbuf-check, slvt-check, skew-check, flat-timing: PASS
  tile-scan-check, top-scan-check, tile-xcheck, top-xcheck, bound-checks: PASS
  layout-check-faults, flat-timing-faults, top-views-check-faults: PASS
  run-ledger: PASS
    run ledger: 32 products, 32 made by run signoff-0d29b5e79f-20261224T074129Z, 0 by another, 0 missing
  21 passed, 0 failed

The lock check passed at both levels, since the locked limits stood beside the clone. Two earlier
clean runs of this release did not land. The first (ed3c369) failed ``top-views-check-faults``:
its planted optimistic fault added 5 ps to one hold slack, which the new port buffers had left
7.8 ps pessimistic, so the check did not fail on it. The fault now adds 50 ps. A test of the
hand-off on that run's databases also showed the port timing check failing at FF, because
``m_axi_arvalid``'s report held the reset's maximum-delay path first, and the check read its
clock reference from that path (333.3 ps against a mean of 308.3 ps). It now reads the first
clock-timed path. The second clean run (d38487b) was stopped for that fix.

After the run, in the same clone and on its databases:

==================================== ======= ==========================================================
Command                              Result  Lines
==================================== ======= ==========================================================
``make handoff``                     PASS    ``run check: PASS, 32 files against run signoff-0d29b5e79f-20261224T074129Z``;
                                             ``handoff: PASS, 54 files in build/handoff``
``make view-timing``                 PASS    ``run check: PASS, 6 files``; 20,216 pins, corners, checks and modes compared,
                                             view optimistic in 4, by more than 1 ps in 2
``make handoff-check-faults``        PASS    17 of 17 faults fail, and 16 of 16 of the top views' faults
``signoff run --release`` gae_tile   PASS    ``SIGNOFF PASS gae_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
``signoff run --release`` mamey_gae  PASS    ``SIGNOFF PASS mamey_gae: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
==================================== ======= ==========================================================

Each of the five run-ledger faults fails for its own reason, for example
``run_other: FAIL build/gae_tile/final.odb: made by signoff-0000000000-19700101T000000Z, not by
run signoff-0d29b5e79f-20261224T074129Z``.

The two tile pins that the view reads more than 1 ps optimistic are the same pin,
``u_tile_0/w_scan_fwd`` from ``scan_in``, in both modes at FF (+3.7 ps on setup). The port budget
counts from the mean clock arrival at the registers, which with flat tiles counts their
registers too. The reference therefore moves between the two methods, which gives setup and takes
hold in equal parts: the same pin reads 10.7 ps pessimistic on hold at FF. Every tile-to-tile,
top-to-tile and tile-to-top pin stays within the views' 3 ps margin (runs/handoff-views.rst).

Figures
-------

================================ =================== ===================
Figure                           Release 1.0         Release 1.0.1
================================ =================== ===================
Top setup WNS at SS (sign-off)   +17.2 ps            +32.4 ps
Top hold WNS at FF (sign-off)    +7.9 ps             +8.3 ps
Top static drop, leg             2.33% / 1.73%       2.32% / 1.73%
Top drop at the tiles' pins      not shown           0.60% / 0.66%
Top power (bench workload)       290.4 mW            290.4 mW
Leg utilization                  53.0%               52.9%
Top hold-cell share              9.47%               8.81%
Top SLVT share                   6.0%                6.9%
Skew at SS / FF                  46.9 / 35.6 ps      44.4 / 35.7 ps
Flat timing, worst setup         +87.7 ps            +79.1 ps (tile 7 to top, SS)
Flat timing, worst hold          +34.8 ps            +34.3 ps (top to tile 0, FF)
Tile                             as 1.0              as 1.0 (same DEF)
================================ =================== ===================

Drops are VDD / VSS. The drop at the tiles' pins is the top's grid alone, read by
scripts/drop_compare.py from the run's voltage files (worst VDD at tile 0, worst VSS at tile 1);
with the tile's own 0.27% and 0.29% it is 0.88% and 0.95% per rail.

The release runs wrote into build/release/ of the clone, each with its own folder, and read the
same final databases as the hand-off, with figures equal to the make signoff run's.

Continuous integration (``.ci/run``, which calls ``make ci``) passed 8 of 8 with an empty HOME on a
clean clone of ed3c369 in 1,453 s, and on a clean clone of 707802f (the release and its README) in
1,416 s, each on three cores.
