Mamey-GAE interface
===================

This document gives everything that can be seen at the ports and registers of
``mamey_gae`` and at the edges of the ``gae_tile`` partition. A testbench
written from it alone should be able to check the design. Where two requests
can meet on one address or resource, the outcome is stated, or it is stated
that the order is free.

All numbers are little-endian. A feature, weight or embedding is a signed
8-bit value (INT8). Byte ``i`` of a 256-bit beat is ``data[8*i+7:8*i]``.

Ports of ``mamey_gae``
----------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ====== ===== ============================================================
Port           Dir    Width Description
============== ====== ===== ============================================================
core_clk       in     1     1.3 GHz clock for everything but the configuration port
cfg_clk        in     1     650 MHz clock, rising edges aligned with every second
                            ``core_clk`` rising edge
core_rst_n     in     1     Core reset, active low, asynchronous assertion. Also the
                            reset of the AXI4 manager port
cfg_rst_n      in     1     Configuration reset, active low, asynchronous assertion.
                            Also the reset of the AXI4-Lite port
scan_en        in     1     Scan shift enable. Must be low in functional operation
scan_in        in     1     Scan chain input
scan_out       out    1     Scan chain output
============== ====== ===== ============================================================

AXI4 manager (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ==========================================================
Port                Dir   Width Description
=================== ===== ===== ==========================================================
m_axi_awvalid       out   1
m_axi_awready       in    1
m_axi_awaddr        out   64    Always a multiple of 32
m_axi_awlen         out   8     Always 0 (one beat)
m_axi_awsize        out   3     Always 5 (32 bytes)
m_axi_awburst       out   2     Always 1 (INCR)
m_axi_wvalid        out   1
m_axi_wready        in    1
m_axi_wdata         out   256
m_axi_wstrb         out   32    ``0x0000FFFF`` or ``0xFFFF0000``
m_axi_wlast         out   1     Always 1
m_axi_bvalid        in    1
m_axi_bready        out   1
m_axi_bresp         in    2     Non-zero sets ``IRQ_STATUS.AXI_ERROR`` and ``WRITE_ERROR``
m_axi_arvalid       out   1
m_axi_arready       in    1
m_axi_arid          out   6     See "Read IDs"
m_axi_araddr        out   64    Always a multiple of 32
m_axi_arlen         out   8     0, 1, 3 or 15
m_axi_arsize        out   3     Always 5 (32 bytes)
m_axi_arburst       out   2     Always 1 (INCR)
m_axi_rvalid        in    1
m_axi_rready        out   1
m_axi_rid           in    6
m_axi_rdata         in    256
m_axi_rresp         in    2     Non-zero sets ``IRQ_STATUS.AXI_ERROR`` only
m_axi_rlast         in    1
=================== ===== ===== ==========================================================

Write IDs are not driven, so the subordinate sees every write on ID 0.

AXI4-Lite subordinate and interrupt (``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== ==========================================================
Port                Dir   Width Description
=================== ===== ===== ==========================================================
s_axil_awvalid      in    1
s_axil_awready      out   1
s_axil_awaddr       in    8     Byte address; bits 1:0 are ignored
s_axil_wvalid       in    1
s_axil_wready       out   1
s_axil_wdata        in    32
s_axil_wstrb        in    4     A register byte is written only where its strobe is set
s_axil_bvalid       out   1
s_axil_bready       in    1
s_axil_bresp        out   2     Always 0 (OKAY)
s_axil_arvalid      in    1
s_axil_arready      out   1
s_axil_araddr       in    8
s_axil_rvalid       out   1
s_axil_rready       in    1
s_axil_rdata        out   32
s_axil_rresp        out   2     Always 0 (OKAY)
irq                 out   1     Level, high while any enabled ``IRQ_STATUS`` bit is set
=================== ===== ===== ==========================================================

Clocking and reset
------------------

``cfg_clk`` is divided from the source of ``core_clk`` outside the block. Its
rising edges coincide with every second rising edge of ``core_clk``, and the
two clocks are timed as one synchronous system. A bench must start both clocks
with their rising edges together.

Both resets are asserted low and may be asserted at any time. Each is
synchronized inside the block by two flip-flops of its own clock and then used
synchronously.

=========== ============================= ===========================================
Reset       Minimum low time              Effect
=========== ============================= ===========================================
core_rst_n  16 ``core_clk`` cycles        Aborts any layer or weight load, empties
                                          every pipeline, clears the tiles' rings and
                                          result FIFOs, clears ``STATUS`` busy bits.
                                          Configuration registers keep their values.
                                          Weight memory contents are kept.
cfg_rst_n   4 ``cfg_clk`` cycles          Returns every configuration register to its
                                          reset value and lowers ``irq``. A layer or
                                          weight load that is running continues with
                                          the values it latched at its start, and its
                                          completion is still reported in
                                          ``STATUS`` (``LAYER_BUSY`` falls) but raises
                                          no ``IRQ_STATUS`` bit if it completes during
                                          the reset, as given below.
=========== ============================= ===========================================

The minimum of 16 core cycles covers the two synchronizer stages, the extra
cycle of a clock gate, the reset's register in each of the eight tiles and
the one in front of tile 0. Both resets may be asserted together, with
overlapping or disjoint low times, in any cycle of any transfer.

While ``core_rst_n`` is low (from the first ``core_clk`` edge at which it is
seen low), ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
``m_axi_rready`` and ``m_axi_bready`` are low, so no AXI4 transfer takes
place. They are forced low directly by the pin, because the AXI4 protocol
allows no valid during reset. While ``cfg_rst_n`` is low,
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``,
``s_axil_rvalid`` and ``irq`` are low in the same way. After the release
every ready and valid comes from its flip-flop, which stays low until the
synchronized reset is high. Counting from the first edge of the port's clock
that sees the pin high as edge 0, ``m_axi_rready`` and ``m_axi_bready`` are
first high at ``core_clk`` edge 3, and ``s_axil_awready``, ``s_axil_wready``
and ``s_axil_arready`` at ``cfg_clk`` edge 3, which is the first edge at which
each port takes a handshake. An AXI4-Lite access issued in the first
``cfg_clk`` cycle after ``cfg_rst_n`` rises waits for that edge and then
completes normally.

When ``cfg_rst_n`` is released, an operation or error whose last response or
beat is taken before the first ``cfg_clk`` edge that sees ``cfg_rst_n`` high
sets nothing, and one taken at or after that edge sets its bit. An error taken
at the ``core_clk`` edge just before that edge can still set its bits if
another error was taken one or two cycles before it. A ``CTRL`` write whose
address and data were both taken is carried out, or dropped by the usual rule,
even if ``cfg_rst_n`` then cuts its response.

While ``core_rst_n`` is low and ``cfg_rst_n`` is high, the AXI4-Lite port
works. For reads and writes taken at or after the first ``core_clk`` edge that
sees ``core_rst_n`` low, ``STATUS.CORE_IN_RESET`` reads 1, and a write of 1 to
``CTRL.START`` or ``CTRL.LOAD_WEIGHTS`` is dropped and sets
``IRQ_STATUS.CMD_DROPPED``. ``CORE_IN_RESET`` reads 0, and commands are
accepted again, from the first ``core_clk`` edge that sees ``core_rst_n``
high. The busy bits read 0 from the second ``core_clk`` edge after the one
that first sees ``core_rst_n`` low. An error, or the end of a layer or weight
load, whose response or beat is taken at either of the last two ``core_clk``
edges before the one that first sees ``core_rst_n`` low may be lost, and so
may the ``WRITE_ERROR`` of a write error taken one edge earlier.

Register map
------------

Every register is 32 bits wide. An address outside the map reads 0 and
ignores writes, with an OKAY response. Reserved bits read 0.

======= ================ ====== ========== ===============================================
Offset  Name             Access Reset      Fields
======= ================ ====== ========== ===============================================
0x00    ID               RO     0x4D474145 Constant ("MGAE")
0x04    CTRL             WO     0          bit 0 START: start a layer. bit 1
                                           LOAD_WEIGHTS: start a weight load. Reads 0
0x08    STATUS           RO     0          bit 0 LAYER_BUSY, bit 1 WEIGHTS_BUSY,
                                           bit 2 CORE_IN_RESET
0x0C    IRQ_STATUS       RW1C   0          bit 0 LAYER_DONE, bit 1 WEIGHTS_DONE,
                                           bit 2 AXI_ERROR, bit 3 CMD_DROPPED,
                                           bit 4 WRITE_ERROR
0x10    IRQ_ENABLE       RW     0          bits 4:0, one per ``IRQ_STATUS`` bit
0x14    LAYER_CFG        RW     0          bit 0 MODE (0 sum, 1 max), bits 11:8
                                           FEED_SHIFT, bits 20:16 TILE_SHIFT
0x18    NUM_BATCHES      RW     0          bits 15:0, batches of 16 nodes in a layer
0x20    ROWPTR_BASE_LO   RW     0          Row pointer array, 64-byte aligned
0x24    ROWPTR_BASE_HI   RW     0
0x28    COLIDX_BASE_LO   RW     0          Column index array, 32-byte aligned
0x2C    COLIDX_BASE_HI   RW     0
0x30    FEAT_BASE_LO     RW     0          Input feature table, 128-byte aligned
0x34    FEAT_BASE_HI     RW     0
0x38    OUT_BASE_LO      RW     0          Output embedding table, 128-byte aligned
0x3C    OUT_BASE_HI      RW     0
0x40    WGT_BASE_LO      RW     0          Weight image, 512-byte aligned
0x44    WGT_BASE_HI      RW     0
======= ================ ====== ========== ===============================================

Address bits below the stated alignment are ignored (taken as zero) and read
as 0.

Commands. A write to ``CTRL`` with bit 0 set starts a layer; with bit 1 set it
starts a weight load. A command is accepted only when ``STATUS`` bits 1:0 are
both 0 and the core is out of reset; otherwise it is dropped and
``IRQ_STATUS.CMD_DROPPED`` is set. A write with both bits set is one command:
it is dropped. A write is taken at the later of its address and data
handshakes. ``LAYER_BUSY`` or ``WEIGHTS_BUSY`` reads 1 from the ``cfg_clk``
cycle after the write's response (B) on.

A layer uses ``LAYER_CFG``, ``NUM_BATCHES`` and the four data base
addresses, and a weight load uses ``WGT_BASE``, as they stand when its
``CTRL`` write is taken. Writes to these registers during a layer or load are
allowed and take effect at the next command. A layer with ``NUM_BATCHES`` = 0
makes no AXI4 transfer. Unlike other commands, it shows ``LAYER_DONE`` set
and ``LAYER_BUSY`` 0 from the ``cfg_clk`` cycle after the command's B.

Completion. When a layer ends, ``LAYER_BUSY`` falls and ``LAYER_DONE`` is
set; when a weight load ends, ``WEIGHTS_BUSY`` falls and ``WEIGHTS_DONE`` is
set. A layer ends when the write response of its last embedding write has been
received. A weight load ends when the last read beat of the weight image has
been received and written into the weight memory.

An error response, the last write response of a layer or the last beat of a
weight load sets its ``IRQ_STATUS`` bits at the second ``cfg_clk`` edge after
the ``core_clk`` edge at which the response or beat is taken, and a busy bit
falls at the edge that sets its DONE bit. A read whose address is taken at or
after that edge sees the change. A ``CTRL`` write is judged on ``STATUS`` as a
read taken at the same edge would see it, so a command taken at or after that
edge runs. A write error taken one or two ``core_clk`` cycles after another
error can set ``WRITE_ERROR`` one ``cfg_clk`` cycle later.

Errors. A read beat or write response that arrives with a non-zero
``m_axi_rresp`` or ``m_axi_bresp`` is an error. It still counts as a beat or a
response, its data is used as delivered, and the layer or weight load goes on.
Every error sets ``AXI_ERROR``. An error in a write response, which means a
failed embedding write, also sets ``WRITE_ERROR`` in the same ``cfg_clk``
cycle as ``AXI_ERROR``. A read error (row pointers, column indices, features
or weights) sets ``AXI_ERROR`` only. Software can therefore tell a failed
write from a failed read by reading ``IRQ_STATUS`` alone.

The core hands its errors to the configuration side as events, at most one
per ``cfg_clk`` cycle, and errors that arrive between two events are merged
into one. Merging loses no write error:

================================= ============= ===============
Errors merged into one event      ``AXI_ERROR`` ``WRITE_ERROR``
================================= ============= ===============
Read errors only                  set           unchanged
At least one write error          set           set
================================= ============= ===============

Neither bit is set while the core is in reset (``STATUS.CORE_IN_RESET``
reads 1), and entering or leaving a core reset sets neither bit. A core reset
leaves both bits as they are. An error that arrives while ``cfg_rst_n`` is
low sets neither bit, as for a layer that completes then. The two bits are
cleared separately, so writing 1 to bit 4 alone clears ``WRITE_ERROR`` and
leaves ``AXI_ERROR`` set, and the other way round.

``IRQ_STATUS`` bits are set by events and cleared by writing 1. If an event
and a clearing write fall on the same ``cfg_clk`` cycle, the bit stays set.
``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, from a register, so it
follows a change of either register one ``cfg_clk`` cycle later.

Data in memory
--------------

The graph is given in compressed sparse row form over the destination nodes of
a layer. A layer has ``16 * NUM_BATCHES`` destination nodes, numbered from 0,
in batches of 16 consecutive nodes.

=============== ================================================================
Structure       Layout
=============== ================================================================
Row pointers    Unsigned 32-bit values ``rowptr[v]`` at ``ROWPTR_BASE + 4v``,
                for ``v`` = 0 to ``16 * NUM_BATCHES``. The neighbors of node
                ``v`` are ``colidx[rowptr[v]]`` to ``colidx[rowptr[v+1]-1]``.
                ``rowptr`` must not decrease
Column indices  Unsigned 32-bit source node numbers ``colidx[j]`` at
                ``COLIDX_BASE + 4j``
Input features  128 INT8 features of source node ``u`` at ``FEAT_BASE + 128u``
                (feature ``f`` at byte ``f``)
Weights         1024 words of 16 bytes at ``WGT_BASE + 16w`` (see below)
Embeddings      128 INT8 outputs of destination node ``v`` at
                ``OUT_BASE + 128v`` (output feature ``f`` at byte ``f``)
=============== ================================================================

A node should have at most 32 neighbors, so that an INT16 sum of INT8 values
is exact. More are processed, but a sum then wraps modulo 2^16 once it leaves
the INT16 range (it cannot with 256 neighbors or fewer).

The weight matrix ``W[o][i]`` (output feature ``o``, input feature ``i``, both
0 to 127) is stored as 1024 words in the order the engine streams them. Word
``w`` belongs to block ``b = w / 16`` with output block ``ob = b / 8`` and
input block ``ib = b % 8``. With ``k = w % 16``, byte ``r`` of word ``w`` is
``W[16*ob + k][16*ib + r]``.

Computation
-----------

For each destination node ``v`` with neighbors ``u1 .. un`` and each feature
``f``:

* Sum mode: ``a[f] = x[u1][f] + ... + x[un][f]`` in INT16.
* Max mode: ``a[f] = max(x[u1][f], ..., x[un][f])``.
* A node with no neighbors gets ``a[f] = 0`` in both modes.

The aggregate is requantized to INT8: ``h[f] = requant(a[f], FEED_SHIFT)``.
The output is then

  ``y[o] = requant(sum over i of h[i] * W[o][i], TILE_SHIFT)``

with the sum exact in INT32. ``requant(x, s)`` divides ``x`` by ``2^s``,
rounds to the nearest integer with ties to the even integer, and saturates to
[-128, 127]. For ``s`` = 0 it only saturates. Examples with ``s`` = 2:
``requant(6) = 2`` (1.5 rounds to 2), ``requant(10) = 2`` (2.5 rounds to 2),
``requant(-6) = -2``, ``requant(-10) = -2``, ``requant(11) = 3``,
``requant(1000) = 127``.

AXI4 manager behaviour
----------------------

Every read and write uses the full 32-byte width and INCR bursts. No burst
crosses a 4 KB boundary.

Read IDs
~~~~~~~~

======================== =================================================
ARID                     Use
======================== =================================================
``{1'b0, set, slot}``    Feature reads. ``set`` (1 bit) is the accumulator
                         set, ``slot`` (4 bits) the node's place in its batch
6'b100000                Row pointer and column index reads
6'b100001                Weight image reads
======================== =================================================

The design accepts read data of different IDs interleaved at any beat and in
any order of IDs, as AXI4 allows. Bursts of one ID must return in order.

Reads of a layer
~~~~~~~~~~~~~~~~

For batch ``b`` the design reads:

1. Row pointers ``rowptr[16b]`` to ``rowptr[16b+16]``: a 2-beat burst at
   ``ROWPTR_BASE + 64b`` followed by a 1-beat burst at
   ``ROWPTR_BASE + 64b + 64``.
2. The column indices of the batch, ``colidx[rowptr[16b]]`` to
   ``colidx[rowptr[16b+16]-1]``, as 1-beat reads of the 32-byte words that
   hold them, in address order. They are read after the batch's row pointers
   have arrived and after every index word of the batch before.
3. For each neighbor, in order of slot and then of neighbor, one 4-beat burst
   of its 128 features at ``FEAT_BASE + 128u`` with ARID ``{0, b%2, slot}``.

A layer makes no other read. Row pointer and index reads of batch ``b+1``
overlap the feature reads of batch ``b``. The design keeps up to 32 feature
bursts outstanding. Feature reads of batch ``b`` are issued only once every
beat of batch ``b-2`` has been received.

``m_axi_rready`` is high whenever the design is out of reset, except that it
can be low while the oldest beat that has arrived belongs to a batch ``b``
whose accumulator set still holds batch ``b-2``, and for a few cycles after
the combination of batch ``b-2`` has read that set for the last time. That
wait ends before the last embedding write of batch ``b-2`` is presented and
without any further read data, so reads cannot deadlock whatever order the
subordinate returns them in.

Weight load
~~~~~~~~~~~

A weight load reads the 16 KB image as 32 bursts of 16 beats with ARID
6'b100001, in address order. Beat ``j`` carries words ``2j`` (bits 127:0) and
``2j+1`` (bits 255:128).

Writes
~~~~~~

Output feature block ``ob`` (outputs ``16*ob`` to ``16*ob+15``) of node ``v``
is written by one single-beat write to ``OUT_BASE + 128v + 32*(ob/2)``, with
``wstrb`` = ``0x0000FFFF`` and the data in bytes 0 to 15 when ``ob`` is even,
or ``0xFFFF0000`` and bytes 16 to 31 when ``ob`` is odd. The bytes outside the
strobe are 0. A layer makes exactly ``128 * NUM_BATCHES`` writes, each
address once. Their order is free, and the bench must not depend on it.
Address and data of one write may be accepted in either order; the design
presents ``m_axi_awvalid`` and ``m_axi_wvalid`` independently.

``m_axi_bready`` is high whenever the design is out of reset. An error
response is counted as a response.

Throughput
~~~~~~~~~~

With every node of a batch having 15 neighbors, the read channel returning one
beat per cycle after a fixed latency of up to 100 cycles, and the write
channel always ready, a layer takes 64 ``core_clk`` cycles per node in steady
state, whether or not each batch's index list starts on a 32-byte word. The
latency is counted from a read's address handshake to its first beat. Write-channel stalls stop combination at an output block boundary and
never lose or duplicate an embedding.

Tile edge
---------

Every tile edge pin is one of a pair: ``w_NAME`` on the west edge and
``e_NAME`` on the east edge, with the same width and opposite direction. Tile
``t``'s ``e_NAME`` drives tile ``t+1``'s ``w_NAME`` (or is driven by it, for
westward signals). Every input pin goes straight into a flip-flop and every
output pin comes straight from one, except the scan pins, which are described
last.

================= ======= ===== =============================================================
Name              West    Width Description
================= ======= ===== =============================================================
act_valid         in      1     Activation chain: an item is present
act_first         in      1     First node (node 0) of an input block: swap weights
act_hand          in      1     The block starts an output block: the ring starts new sums
                                and hands its previous sums to the requantizer
act_drain         in      1     Drain block at the end of a layer (data zero)
act_layer         in      1     First input block of a layer: nothing is handed off
act_node          in      4     Node 0 to 15 of the batch
act_data          in      128   Byte ``r``: activation of input feature ``16*ib + r``
wgt_valid         in      1     Weight chain: a word is present
wgt_index         in      4     Word ``k`` 0 to 15 of the block
wgt_data          in      128   Byte ``r``: ``W[16*ob + k][16*ib + r]``
res_valid         out     1     Result chain, westward: a word is present
res_tile          out     3     The tile that made the word
res_data          out     32    Four INT8 results
cfg_shift         in      5     ``TILE_SHIFT`` of the running layer
pos               in      3     Tile position: 0 at tile 0; ``e_pos = w_pos + 1``
rst_n             in      1     Core reset, registered once per tile
scan_en           in      1     Scan enable, buffered through
scan_fwd          in      1     Scan chain through the tile's flip-flops
scan_ret          out     1     Scan return path, buffered through from east to west
================= ======= ===== =============================================================

The tile has no other signal pins but ``core_clk`` and the pins of its two
clock repeaters (``clk_rep_w_in``, ``clk_rep_w_out``, ``clk_rep_c_in``,
``clk_rep_c_out``), which the top's clock tree uses.

Chain timing. Each chain is registered at both edges of every tile, so an item
takes two cycles to cross a tile. The activation and weight chains move
together: the top emits weight word ``16(B+1) + k`` of the stream in the same
cycle as activation item ``16B + k``, so the weights of a block lead its
activations by exactly 16 items. Tile ``t`` copies words ``2t`` and ``2t+1``
of each block into its shadow weights, and swaps shadow and active weights
when the block's first activation (``act_first``) reaches it. This lead is the
only one that works for all eight tiles: word 15 must reach tile 7 before
node 0 of its block, and word 0 of the next block must not reach tile 0 before
it. When the top stalls the streams, it stalls both in the same cycle, and
only at an input block boundary.

Results. In the first input block of each output block (``act_hand``), and in
the drain block, node ``n``'s finished sums for the previous output block
leave the ring as node ``n``'s item passes. Tile ``t``'s column ``c`` holds
output feature ``16*ob + 2t + c``. After requantization, tile ``t`` emits
eight 32-bit words per output block in order ``j`` = 0 to 7. Word ``j`` holds,
from byte 0 up: node ``2j`` column 0, node ``2j`` column 1, node ``2j+1``
column 0, node ``2j+1`` column 1. Words already on the chain have priority
over a tile's own, which wait in an 8-word FIFO. ``res_tile`` identifies the
tile, and a tile's words stay in order, so the top places every word by
counting words for each tile.

Tile 7's east inputs (``e_res_valid``, ``e_res_tile``, ``e_res_data``) are
tied low, and its ``e_scan_fwd`` is looped back into its ``e_scan_ret``, in an
end strip east of tile 7.

Scan. In shift mode (``scan_en`` high) the chain runs from ``scan_in``
into tile 0's ``w_scan_fwd``, through the flip-flops of tiles 0 to 7, around
the end strip and back west along the ``scan_ret`` feedthroughs out of tile
0's ``w_scan_ret``, then through the top's flip-flops to ``scan_out``. Shift
runs at 200 MHz on both clocks. ASAP7 scan flip-flops have only an inverted
output, so the chain inverts at some stages; the shift test accounts for it.
