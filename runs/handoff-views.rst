Hand-off: the tile's timing views against flat timing
=====================================================

The top is signed off with each tile read as its Liberty view, while the flat timing check reads
every tile as its netlist with its own SPEF. Before the views go to the chip team we compared the
two methods at every crossing. ``make view-timing`` (scripts/view_timing.tcl and
scripts/view_compare.py) times each tile pin that crosses a level both ways, at SS and FF in both
modes, and keeps the worst setup and hold path through it. The run used a snapshot of the layouts
of tile-signoff-5 (tile, commit ba7976c) and top-grid-1 (top, commit f6af73a), with the views that
``make tile-views`` wrote from that tile, and the scripts of commit bb0d5b9.

Liberty check
-------------

scripts/liberty_check.py holds each view to the abstract: every signal pin of the LEF is in the
view with its direction, the 317 chain inputs (the scan enable included, since the views leave it
free) have setup and hold arcs to ``core_clk`` with rise and fall tables, the 316 chain outputs
have clock-to-output arcs, and the two repeaters and two feedthroughs keep their arcs. On the
snapshot all three views pass::

  build/handoff/gae_tile/gae_tile_ss.lib: 641 signal pins of the abstract; 317 inputs, 316 outputs, 2 repeaters, 2 feedthroughs
    0 faults
  liberty check: PASS

``make handoff-check-faults`` runs it on four views with a fault put in, and each fails::

  liberty_direction: fails as it must (FAIL e_act_data[0]: input in the view, OUTPUT in the abstract)
  liberty_missing_pin: fails as it must (FAIL w_act_valid: not in the view)
  liberty_no_setup: fails as it must (FAIL e_res_valid: no setup_rising arc to core_clk with rise and fall tables)
  liberty_repeater: fails as it must (FAIL clk_rep_c_out: no arc from clk_rep_c_in)

Views against flat timing
-------------------------

Worst slack of each crossing class in the functional mode (ps). The difference is view minus
flat, so a positive figure means that the view asks for less than the flat design needs. The last
column is the largest such difference at any one pin of the class.

============== ====== ====== ======= ======= ======= ==========
Crossing       Corner Check  Flat    View    Diff    Worst pin
============== ====== ====== ======= ======= ======= ==========
tile to tile   SS     setup  390.8   390.3   -0.5    +0.4
tile to tile   FF     hold   68.7    68.7    +0.0    +0.8
tile to tile   SS     hold   152.0   151.9   -0.2    +0.9
top to tile    SS     setup  283.1   281.6   -1.5    -1.4
top to tile    FF     hold   40.4    41.8    +1.4    +2.1
port to tile   SS     setup  327.5   315.2   -12.3   -12.3
port to tile   SS     hold   87.6    96.7    +9.1    +9.1
port to tile   FF     hold   37.1    32.7    -4.4    -4.4
tile to top    SS     setup  115.6   115.5   -0.0    +0.7
tile to top    FF     setup  403.9   404.1   +0.3    +1.2
tile to top    FF     hold   34.9    33.1    -1.8    -1.4
============== ====== ====== ======= ======= ======= ==========

The shift mode gives the same hold figures and the same differences. Of the 20,216 pins, corners,
checks and modes compared, the view is optimistic in 10,219 and by more than 1 ps in 628. The
largest differences at one pin::

  +2.1 func   ff    66.6    68.7  u_tile_0/w_rst_n, tile_rst_n$_DFF_P_/QN -> u_tile_0/rst_n_q$_DFF_P_/D
  +1.5 func   ff    61.8    63.2  u_tile_0/w_wgt_data[34], u_weight_store.w_wgt_data[34]$_DFF_P_/QN -> u_tile_0/wgt_data_q[34]$_DFF_P_/D
  +1.2 func   ff   631.2   632.4  u_tile_0/w_res_data[8], u_tile_0/u_merge.res_data[8]$_DFF_P_/QN -> u_result_collect.word_data[8]$_DFF_P_/D

The port-to-tile row is the scan input into tile 0, and its difference is not the view's. The
port budget counts from the mean clock arrival at the registers, which with flat tiles includes
their 22,840 registers and with views only the top's 11,868. At SS the reference moves by about
10 ps, which takes setup and gives hold in equal parts. Sign-off times the top with the views, so
its budget for ``scan_in`` is the one in the view column.

Cause
-----

Laid side by side, the hold path into ``u_tile_0/w_rst_n`` at FF differs only inside the view's
hold arc. The flat design has the tile's clock tree from its pin to ``rst_n_q`` at 106.4 ps (late)
and the input's wire and hold cells at 69.8 ps (early), which with the flop's 5.7 ps of hold ask
42.4 ps of the data after the clock at the pin. The view's hold arc gives 40.3 ps. The 10 ps of
hold uncertainty in the tile's constraints is not in the arc (it would read about 50 ps), so the
top's own uncertainty counts once, as it should. What is left, 1 to 2 ps, comes from reducing the
tile's input side to a pin capacitance and a table. The launching inverter in the top reads 0.7 ps
slower against the view, and the arc's tables are read between their points. A tile-to-tile hop
agrees within 0.1 ps (97.7 ps flat, 97.7 ps view at ``u_tile_1/w_act_valid``), because the errors of
the clock-to-output arc and of the hold arc cancel.

Proposed change to the views
----------------------------

flow/tile/views.tcl writes each view with ``write_timing_model`` and adds nothing to it. We
propose that it widens the view's checks by a margin after writing it, and we have not changed it
here. A margin of 3 ps covers the largest optimism seen (2.1 ps of hold and 1.2 ps of
clock-to-output at FF) with room for the tile's next outline:

* add the margin to every value of the ``rise_constraint`` and ``fall_constraint`` tables of the
  ``setup_rising`` and ``hold_rising`` groups,
* add it to the ``cell_rise`` and ``cell_fall`` tables of the late ``rising_edge`` groups and take
  it from the early ones (the groups with an ``sdf_cond``, where this writer keeps early times),
* state the margin in the view's ``comment`` attribute, so that the top's reader can see it.

With that change every view slack in the table falls by about 3 ps. The worst hop hold at FF would
read 65.7 ps and the worst top-to-tile hold 38.8 ps, both below the flat figures, and the view
would then be conservative at every pin compared here. The change must be followed by a new run of
``make view-timing`` and the Liberty check, and by the top's sign-off, which reads these views.

Unchecked
---------

The comparison covers the 2,566 tile pins that cross a level. It does not cover the clock
repeaters' arcs against the flat tree; the skew check on the flat design stands for those. Minimum
pulse width and minimum period of ``core_clk`` were not compared. The snapshot's layouts are being
re-closed on a smaller tile outline, and the figures must be taken again on the final databases.
