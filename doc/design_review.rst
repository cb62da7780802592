Mamey-GAE design review
=======================

The plan of the design was reviewed before design work by reviewers who had
no part in it and who had only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets and reported
only faults that they could show with a failing case. The plan was then fixed
as below, and the fixes are part of the specification (Mamey-GAE
specification). No requirement was eased. The review also recomputed and
found consistent the read load of 994 of 1,024 beats per batch, the 1,024
cycles of combination and of weight stream per batch, the 16 cycles from
tile 7 to the top, the 518 ps left inside the block on AXI4 ports and the
single weight lead that works in all tiles.

Cases R1 to R10 are the review's findings. Cases L1 to L4 came from a second
review of the plan, made after design of the units had started and, like the
first, from the plan and the requirements only. They are kept in the same form.
Cases P1 and P2 came from a review of release 1.3's plan to gate the memories'
clocks, from that plan, the requirements and the sources it changes. That review
worked the read and write paths around a gate's opening and closing, scan shift
and capture, reset entry and exit, the enable's setup and hold at the gate and
the macro model's read-during-write check through cycle by cycle, and found no
fault there.

The last column names the bench runs by their arguments (``+test=...``), as the
bench section of the design's JSON lists them, and the project's own checks by
their make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - The rings hand off finished sums only in the next output block's first
       input block. After a layer's last batch nothing follows, so output
       block 7 never leaves and the layer never completes. At a layer start
       the first hand-off sends stale ring contents as 16 writes.
     - high
     - A ring-valid flag for each node in each tile, cleared by reset and by
       the drain block, and no hand-off in a layer's first input block. The
       feeder ends each layer with a drain block. The layer is done after its
       last write response. The configuration is latched at the start, and a
       weight load command given during a layer is dropped.
     - Bench runs ``test=chain, case=chain`` (a one-batch layer with all 128
       writes checked, then two batches back to back), ``test=layers,
       case=chain, seed=3`` and ``test=reset_core, case=mixed`` (a start in the
       first cycles after a reset).
   * - R2
     - Through traffic has priority and the result chain cannot stop. Tile 0's
       own words wait up to about 55 cycles, and a write stall of about 60
       cycles lets the next block overwrite a single gather buffer.
     - medium
     - A result FIFO of 8 words in each tile, with the depth derived in the
       specification. The feeder starts output block k only after block k-2's
       writes are accepted, so a stall stops both streams at a block
       boundary.
     - Bench run ``test=stall, case=mixed`` (write channel held low in
       mid-layer, every embedding checked), with the assertion on result FIFO
       overflow.
   * - R3
     - Tile 7's east inputs (result chain and scan return) have no driver, so
       tile 7 forwards unknowns and its own words never leave.
     - medium
     - An end strip east of tile 7, inside the outline, ties the result
       inputs low and loops the scan chain back.
     - ``make top-xcheck`` (four-state simulation of the routed top) and
       ``make pin-check``, which lists tile 7's east inputs as tied.
   * - R4
     - A ``cfg_clk`` tree of about 70 ps against a ``core_clk`` insertion of
       about 350 ps costs about 140 ps of hold delay on each of about 370
       configuration bits, over the top's hold-buffer share. A one-cycle core
       pulse between two ``cfg_clk`` edges is missed.
     - medium
     - ``cfg_clk`` is balanced to the leg's ``core_clk`` insertion at every
       corner. Every signal from the core to the configuration side is a
       level or is held for at least two core cycles.
     - ``make flat-timing`` and ``make skew-check`` (``cfg_clk`` against
       ``core_clk``). Bench run ``test=regs, case=mixed`` (a layer ending on
       each core phase raises ``irq``).
   * - R5
     - A synchronous reset does not reach registers behind a clock gate that
       the reset itself closes. A tile's result valid bits stay set and send
       stale words.
     - medium
     - The clock gate wrapper ORs the synchronized reset into the enable. The
       reset minimum lengths include the gate's cycle.
     - Bench runs ``test=reset_core``, ``test=reset_cfg`` and
       ``test=reset_both`` (each ``case=mixed``, at the minimum lengths, alone
       and together). ``make top-xcheck`` and ``make tile-xcheck``.
   * - R6
     - M7 is vertical, M8 and M9 carry power and the tiles own M1 to M6, so
       the top has no horizontal layer over the row for the clock. An
       unrepeated 300 um M6 trunk adds about 95 ps and 200 ps of slew, and a
       clock chained through the tiles collects about 200 ps, against 100 ps
       of skew.
     - high
     - Each tile keeps an M6 band free and open in its abstract, with two
       clock repeaters under it. The top builds a length-matched tree from
       them.
     - ``make skew-check``, at most 100 ps across all tile and top registers
       at both corners. The routed top's picture shows the trunk in the band.
   * - R7
     - The 16 accumulator macros carry 48 mW. Packed in one corner they load
       one 40 um bump cell with 10 to 20 mW, about twice what the top's
       share allows, while a tile's own drop is only about 0.2%.
     - medium
     - The drop is shared as 0.5% for the tile and 2.5% for the top. The
       top's grid adds M7 straps and M5 straps over every macro. The macros
       stand in set rows and bank columns, so that no bump cell carries more
       than 9 mW (5.8 mW at worst in the first floorplan).
     - Sign-off's ir check at both levels, with the bump points as sources.
       The top's floorplan stage checks the macro power of every bump cell.
   * - R8
     - An outline sized at 58% of the scan netlist's area ends at 63% to 72%
       after the clock tree, hold buffers and repair.
     - medium
     - Utilization is measured on the final routed layout, and outlines are
       sized from the scan netlist's area times about 1.2.
     - ``make util-check`` on the placed and the routed layout of both
       levels.
   * - R9
     - Every macro input needs 50 ps of hold at every corner. About 2,800
       macro inputs at one or two buffers each, with the scan and AXI4
       inputs, take 250 to 550 um2 against the top's share of 280 um2.
     - medium
     - ``wmask_in`` is tied high. Each macro's clock pins are balanced with
       the registers that launch into it, and hold repair may use delay
       cells.
     - ``make holdbuf-check`` at both levels.
   * - R10
     - A read-modify-write from the macro's output to its write in one cycle
       needs 800 to 950 ps at the slow corner, more than the 833 ps period.
     - medium
     - The read data is registered at the macro and the result before the
       write. The longer window needs no forwarding, because updates of one
       entry reach a bank at least four cycles apart (see L3).
     - Sign-off's slack check at SS. The aggregation unit's own testbench:
       the spacing of updates to one entry in every bank.
   * - L1
     - Read data of different IDs may return in any order, so the next
       batch's beats can arrive ahead of the current batch's last beat, for a
       set that the feeder is still reading.
     - high
     - The set number in the read ID steers each beat. Feature reads of batch
       b wait until every beat of batch b-2 has arrived, so a set number
       names one batch. A beat for a set not yet released waits in the read
       skid buffer with ``m_axi_rready`` low, and the release needs no more
       read data, so the wait cannot deadlock.
     - Bench runs ``test=reorder, case=mixed`` (read data reordered across
       IDs) and ``test=interleave, case=sustained``, every
       embedding checked.
   * - L2
     - The drain block at a layer's end hands off the last output block. If
       it starts during a write stall, those words overwrite the gather
       buffer while it still holds an unwritten block.
     - medium
     - The drain block counts as the next output block and needs the gather
       credit like any other.
     - Bench run ``test=stall, case=mixed`` (write channel held low just
       before the end of a layer, across its last output block and the drain
       block).
   * - L3
     - With the read and result registers, an update reads the macro's
       copy of its entry correctly only if the previous update of that entry
       started at least four cycles earlier. When reads of one node's
       neighbors interleave with other slots and the engines take beats in
       rising order, two updates of one entry can reach a bank three cycles
       apart and read an undefined value. Forwarding from the later stages
       only would make such an update wait, the held engine would block the
       next engine's bank, and the read channel would fall below one beat
       per cycle.
     - medium
     - Feature beats go to the engines in falling order (0, 3, 2, 1). Two
       beats of one entry are at least four feature beats apart, because
       AXI4 keeps one read ID in order, and with that order their updates
       reach a bank at least four cycles apart. The macro's read then always
       sees the earlier write, so no update waits and the pipeline has no
       forwarding registers.
     - The aggregation unit's own testbench: the spacing checked in every
       bank under interleaved and reordered read data, and 62.4 cycles per node
       at 15 neighbors with in-order data. Bench run ``test=interleave,
       case=sustained`` (64.00 cycles per node with interleaved read data).
   * - L4
     - Because through traffic goes first, the order in which words reach the
       top depends on how long each waited. A bare 32-bit word cannot be
       placed in the gather buffer.
     - high
     - Every result word carries the 3-bit number of the tile that made it,
       so the chain is 36 bits with its valid. A tile's words stay in order,
       and the collector places them by counting each tile's words.
     - Bench runs ``test=workload, case=workload`` and ``test=stall,
       case=mixed``, every embedding checked.
   * - P1
     - A memory's clock pin is 25 fF. Driven by the kit's smallest clock gate,
       as in the RTL, its slew at SS is 381 to 394 ps on all 36 gates, over
       the library's 320 ps, and the gate takes about 190 ps. The gates are
       under dont_touch and barred from repair, so nothing would mend them.
     - high
     - The layout swaps each memory's gate for the kit's strongest one
       (``ICGx8DC``, same function and pins), about as fast as the leaf
       buffer copy that it replaces. The RTL keeps the small gate, which the
       bench's bound checker covers.
     - Sign-off's electrical and clock checks at both corners; the memory
       clock pins in ``make skew-branches``.
   * - P2
     - With the small gate the memory clocks arrive 100 to 150 ps after the
       registers that launch into them (688 to 823 ps at SS against a mean of
       624 ps at the registers), so some 1,800 memory inputs need hold
       padding that the hold-buffer share may not allow.
     - medium
     - Fixed by P1's swap. Each tree buffer that feeds memory gates is also
       resized back to its arrival before those loads.
     - ``make skew-branches`` (each memory clock pin against the mean of its
       launching registers) and ``make holdbuf-check``.

