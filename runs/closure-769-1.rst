Closure at 769 ps
=================

Both levels were rebuilt from RTL at 769 ps after the gap runs (Gap at 769 ps), each change judged
by sign-off's own timing (``signoff run --only timing`` in a folder of its own) on the flow's
build at eight threads. The figures are sign-off's worst slack at SS (setup) and FF (hold), func
mode; shift mode followed func in every run.

Tile
----

The tile's internal paths met 769 ps from the first rebuild on. Every later miss was an input hop,
whose window between setup at SS and hold at FF is described in the gap record.

========= ==================================================== ============== ============= =====
Run       Change                                               Setup (ps)     Hold (ps)     SLVT
========= ==================================================== ============== ============= =====
it1       rebuilt at 769 ps, flow as in release 1.3            met            -22.1 (316)   32.1%
it2       hold cells in LVT, own ECO margins for input hops    -39.4 (68)     -12.0 (305)   29.3%
it3       SLVT tree and chain input registers                  -6.9 (29)      -2.3 (61)     23.1%
it4       input hops padded in SLVT                            -10.0 (97)     -0.5 (8)      28.1%
it5       ECO step that gives setup back where hold is spare   -11.3 (67)     met           ..
it6       threshold trim on the extracted ECO                  -3.3 (12)      -0.7 (3)      28.5%
it7       trim margins 2 / -1 ps, four swaps a hop             -1.5 (11)      -0.14 (1)     28.3%
it10      chain input registers held in SLVT through repair    met            -0.09 (1)     32.5%
it13      threshold recovery in place of power recovery        met            -0.13 (1)     19.7%
it14      ECO margins 4 / 0 ps                                 met            -0.68 (1)     20.5%
it15      ECO margins 4 / -2 ps                                met            met           20.6%
========= ==================================================== ============== ============= =====

The counts in brackets are failing endpoints, and the SLVT share is the flow's own count of the
final tile's cells (not read for it5). In it7 the input registers were found back in RVT:
scan had made 432 flops SLVT, placement's setup repair had turned 262 of them back, since a hop has
slack to spare before its hold cells. The flow's power recovery was taken back in every run, because
the flow reads the scan return 28 ps worse than sign-off does (its reference register for both
corners is the one at FF's mean) and recovery keeps no worse slack. Threshold recovery on the
extracted ECO took 1,891 of 2,398 SLVT logic cells with over 40 ps of setup to LVT.

The ECO's margins for input hops were set from what sign-off read against the flow on the same
endpoints: sign-off reads setup 2 to 4 ps better and hold up to 2 ps worse. In it13 and it14 the
one miss was a hop that the trim had left between two threshold steps of its chain.

The tile's outline had grown to 59.022 um in the first rebuilds, because the floorplan sized the
core from the netlist's area. It is now held at release 1.3's 58.752 um, at 59.2% utilization.

Top
---

========= ===================================================== ================== ===========
Run       Change                                                Sign-off slack     Router
========= ===================================================== ================== ===========
it7       memory clocks at their registers' mean, 769 ps tile   36 of 36 pass      8 markers
it14      tile outline held, drawn M4 at the tile edges         not timed          96 markers
it16      leg width held at release 1.3's                       -25.6 ps, 1 end    0 markers
it17      SLVT gates and port buffers on interface enables      36 of 36 pass      0 markers
========= ===================================================== ================== ===========

In it14 the leg had grown by 0.432 um from the netlist's area, which moved the tiles east and left
the leg's east-edge pins 0.5 um inside it, with 96 end-of-line markers against the supply straps.
The leg's width is now held at release 1.3's 200.880 um. With the tile abstract's drawn M4 at the
edges the router's first detailed route ended with no marker, where release 1.3's had kept seven
at tile 0's west pins. Sign-off's routing check later found 521 end-of-line markers on that
abstract (release-1.4-run-1), and the abstract went back to the bloated one.

In it16 the one miss was the clock gating check of the read port's main gate, from
``m_axi_rvalid``::

  clock core_clk, reference register     0.5173   (leg register at the mean arrival, late)
  input external delay                   0.8073
  u_agg_unit.u_read.u_main_gate.u_icg/ENA 0.9677  (port buffer, four SLVT gates)
  u_main_gate.u_icg/CLK                  1.0365   (267 ps after the edge, early)
  library setup time                    -0.0695   (ICGx1_ASAP7_75t_R)
  slack                                 -0.0256

The tree hangs the gate some 250 ps before the registers' mean, so the port's 290 ps budget leaves
the enable path about 135 ps. Clock gates whose enable comes from an AXI4 or AXI4-Lite input, and
those ports' buffers, are now SLVT (the read port's main and spare gates and one port buffer),
which takes about 25 ps off the gate's setup and 10 ps off the buffer. In it17 the flow's own
worst setup went from -21.3 to +27.7 ps, and sign-off's timing passed at every corner and mode.
