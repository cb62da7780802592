Top: where the placement buffers came from
==========================================

The second placement (top-place-2) left the leg at 52.7% with 12,761 buffers, and the routed
target is 52%. We listed every buffer that repair had put in by the net it hangs from and by the
unit that drives that net (``scripts/buffer_origin.tcl``). Nearly all of them were ``rebuffer``
cells of timing-driven global placement, 1,302 um2 in all, and two thirds of those sat on nets
with one to four loads. Only scan_en, with 12,234 loads, was a large net. The logic was not late
(+48.8 ps), so these were not buffers for speed.

::

   kind               cells  area_um2
   rebuffer           12564    1301.8
   unit                                       cells
   (no module name)                            7712
   u_agg_unit.u_acc                            1285
   port scan_en                                1040
   u_agg_unit.g_engine                          682

The cause is a setting of the layout tool: it buffers long nets, and nets beside switching
neighbours, against crosstalk even when no sign-off aim asks for it. Sign-off times without
crosstalk. We turned those cures off in ``tools/top_layout.tcl``, which every top stage sources
after its constraints, and kept the leg's outline, since its growth factor was not at fault. The
two runs below placed the same scan netlist.

===================== ============ ============
Figure                before       after
===================== ============ ============
Buffers               12,761       2,740
Repair area, rebuffer 1,302 um2    404 um2
Leg cell area         8,345.7 um2  7,418.5 um2
Leg utilization       52.7%        49.9%
Setup WNS at SS       +48.8 ps     +49.2 ps
Hold WNS at FF        -12.9 ps     -8.6 ps
===================== ============ ============

The RTL changed while this was done, and the placement of the current netlist (top-place-3 in
``runs.csv``) has 2,881 buffers, 50.0% and +36.7 ps. Of its 5,820 rebuffer cells (inverters
included), 884 build the scan_en tree and the rest are spread over the units. scan_en keeps its
tree, because shift mode needs its slew. The count of cells that carry no module name comes from
synthesis, which names the cells it builds by number.
