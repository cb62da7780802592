Top-level bench: AXI4 readys at the reset's release, and the rate at 100 cycles of read latency
================================================================================================

The top-level testbench now checks two faults of the RTL before commit 2438338, and holds every
timed run to the specified 64 cycles a node. We ran the new checks on the RTL of 977f53f (before
the mend, from a scratch copy outside the worktree) and of 2438338, through the simulator hook of
the bound checks, and the sign-off bench on 2438338.

What the bench checks
---------------------

The ``reset_both`` run begins by releasing each reset pin at five points of its clock's cycle
(0.10, 0.30, 0.45, 0.70 and 0.90 of a period after an edge), once after the minimum low time and
once after a longer one (16 and 41 ``core_clk`` cycles, 4 and 9 ``cfg_clk`` cycles). Counting the
first edge that sees the pin high as edge 0, every AXI4 valid and ready must be low at edges 0 and
1, and ``m_axi_rready`` and ``m_axi_bready`` first high at edge 3. On the AXI4-Lite side the three
readys and both valids must be low at edges 0 to 2, and the readys high at edge 3. The run then
goes on with its own rounds, which load weights and check every embedding.

The ``interleave`` run adds a layer in order at 100 cycles of read latency after its interleaved
one. The bench builds it from layer 0 of case ``sustained``: 12 batches, node v taking the 15
neighbors of node v modulo 144, with every list moved three entries into its first index word
(``rowptr[0]`` = 3, 31 index words a batch). The row pointers, indices and outputs go into three
new segments of the memory model, and the expected embeddings of the case are copied to match.
The bench measures the latency itself, from each read's address handshake to its first beat, and
fails unless the least is exactly 100 and no later first beat followed an idle cycle of the read
channel. The memory model presents a beat at the edge after its due cycle, so its latency knob is
set to 99. ``timed_layer`` now fails above 64.05 cycles a node and states that limit, and the
workload's FIGURE line carries two decimals (sign-off reads it as a number).

The sign-off bench takes twelve runs at most, and design.json already lists twelve, so the new
checks went into two existing runs and the list of runs is unchanged.

Runs
----

On 977f53f the reset run stops at its first release (the bench fails 50 cycles after an error),
and the rate check fails in the interleave run::

  core_rst_n released 0.10 of a cycle after 16 low: arvalid awvalid wvalid rready bready 00010 00010 00010 00011 at edges 0 to 3
  ERROR 70000 bench: core_rst_n released 0.10 of a cycle after an edge: arvalid awvalid wvalid rready bready 00010 00010 00010 00011 at edges 0 to 3, wanted all low at edges 0 and 1 and the readys first high at edge 3
  workload in order at 100 cycles of latency, lists 3 entries into a word: batches 1 to 10 ended at core cycles 14865 and 24138, 64.40 cycles per node
  ERROR 20979000 bench: 64.40 core cycles per node in steady state with read data in order at 100 cycles of latency, lists 3 entries into a word, above the limit of 64.05

On 2438338 (``make bound-checks THREADS=4``)::

  core_rst_n released 0.10 of a cycle after 16 low: arvalid awvalid wvalid rready bready 00000 00000 00000 00011 at edges 0 to 3
  cfg_rst_n released 0.10 of a cycle after 4 low: awready wready arready bvalid rvalid 00000 00000 00000 11100 at edges 0 to 3
  workload in order at 100 cycles of latency, lists 3 entries into a word: batches 1 to 10 ended at core cycles 14843 and 24059, 64.00 cycles per node
  latency: 3276 reads, first beat 100 cycles after the address at the least (39 reads) and 165 at the most, 0 late on an idle channel
  latency: 1536 write responses, 2 to 2 cycles after their writes

================================== =============================== ===============================
Check                              RTL of 977f53f                  RTL of 2438338
================================== =============================== ===============================
core_rst_n release, 10 points      FAIL, ``m_axi_rready`` high at  PASS, all 10
                                   edges 0 to 2
cfg_rst_n release, 10 points       not reached                     PASS, all 10
Rate at 100 cycles, lists inside   FAIL, 64.40                     PASS, 64.00
a word (interleave run)
Least read latency measured        100                             100
Workload rate (limit 64.05)        PASS, 64.00                     PASS, 64.00
Interleaved rate (limit 64.05)     PASS, 64.00                     PASS, 64.00
The other ten runs                 PASS                            PASS
================================== =============================== ===============================

The sign-off bench (``signoff run signoff/mamey_gae.toml --only lock,design,bench -j 4``) passed
lock, design and all 16 bench items on 2438338, with ``bench_cycles_per_node`` 64.0 and the same
three rates and release lines as above.

Each new check was also seen to fail on a bad input. With the AXI4-Lite registers taking
``cfg_rst_n`` straight from the pin (a scratch copy of 2438338), the readys read ``00000 11100
11100 11100`` and the run failed. With the latency knob at 100, the bench measured 101 and failed,
and with 20 cycles of random jitter it counted 31 first beats late on an idle channel and failed.

Not run
-------

The sign-off's coverage, mutant and netlist checks were not run, nor the sign-off bench on the RTL
of 977f53f. The AXI4-Lite release check was not reached on 977f53f, whose configuration side is
the same as 2438338's. The write response delay is printed but not checked.
