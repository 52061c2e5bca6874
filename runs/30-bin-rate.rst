Run 30: the token decoder at one bin a cycle, SIGNOFF PASS
==========================================================

Machine: 15-core AMD EPYC, family 25, model 1, AVX2, no AVX-512, 47 GB.
Command: ``make signoff HANDOFF_RUN=30`` at the Makefile's defaults (14 flow
threads, 12 sign-off jobs) in a clean checkout of 5e0bee0 with an empty build
folder, 23:45 to 03:02 UTC (3 h 17 min). The checkout was not moved, so the
sign-off run and the hand-off views are of 5e0bee0. A first start at 39a1e8d
stopped in synthesis within a minute: the synthesis front end rejected
``mb_start`` used ahead of its declaration, which the simulator had accepted.
5e0bee0 moves the declaration and changes nothing else.

This run takes the design through its first layout with the token
decoder's repair of the bin rate (b667cda, 5e0bee0):

- The twelve probability sets that can start a block are kept in flops,
  written with the memories. A block end takes its set from one of two
  registers loaded when the block starts, and an MB start takes its first
  set straight from the twelve. Before, the bin-0 successor at a block's
  first node needed the set of the block after, which the single read port
  had rarely brought in by then, so most block ends cost a cycle.
- An MB starts from ``STATE_MB_WAIT`` straight into decoding, one cycle
  after the previous MB's last bin instead of three.
- MB records go through a four-deep queue instead of one slot, and the
  coefficient FIFO keeps a row of empty blocks of one MB in one entry.

Rate at the ports
-----------------

``test=bin_rate`` (``make bench-lanes``; core cycles an MB between the
alpha packets of MB *mb_cols* and MB *mb_count* - 5; allowance: each MB's
token bins, or 512/LANES where that is higher, plus 3%):

.. list-table::
   :header-rows: 1

   * - Frame
     - Bins an MB
     - LANES = 2, before (67e374b)
     - LANES = 2, after (5e0bee0)
     - LANES = 8, before
     - LANES = 8, after
   * - ``rate_i16_512x64``
     - 313.0
     - 340.4 (fails)
     - 314.4
     - 340.4 (fails)
     - 314.4
   * - ``rate_sparse_512x64``
     - 125.0
     - 220.3 (256 allowed)
     - 220.1
     - 152.0 (fails)
     - 126.4
   * - ``rate_mixed_256x64``
     - 618.7
     - 641.8 (fails)
     - 620.6
     - 641.7 (fails)
     - 620.5
   * - ``tokens_256x64_alpha``
     - 921.3
     - 1,007.4 (1,050.0 allowed)
     - 997.8
     - 954.8 (941.2 allowed)
     - 933.1

The token decoder's probe (``test=token_rate``) reads 1.000 bins a decoding
cycle at both lane counts (0.992 before), and no cycle waits for a missing
set. ``tokens_256x64_alpha`` at LANES = 2 stays 8% over its mean bins: its
window alternates runs of MBs of 25 bins, which the transform and
reconstruction take about 230 cycles each for, with MBs of about 2,700
bins. After a run of small MBs the 64-entry FIFO fills with the next dense
MB's coefficients and the decoder waits. A queue of eight records gave the
same rate (997.9 cycles), so the FIFO, not the records, sets it. The frame meets the allowance MB
by MB, and the figure stands in ``signoff/pending`` (``token_rate_lanes2``).

Verdict
-------

::

   SIGNOFF PASS harissa_idec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.031142 ns (at least 0), u_transform/g_row[0].u_row.add_b_wide[2]$_DFF_P_/QN to u_transform/assembly[121]$_DFF_P_/D
   slack hold/func/FF 0.010047 ns (at least 0), u_packer/word_a_q[133]$_DFF_P_/QN to u_packer/word_a_q[205]$_DFF_P_/SI
   clocks port_skew/func/SS/clk_core 0.028077 ns (at most 0.0625), u_stream/u_pix_fifo.u_sync_write_gray.d[3]$_SDFF_PP0_/CLK at 0.4044, mean 0.4325; 0 of 30 port registers over
   clocks slew/func/TT 49.671 ps (at most 60), u_filter/lb_y_rdata[250]$_DFFE_PP_/CLK; 0 of 17969 pins over

Own checks: four-state, scan shift (16 chains of 1,071 to 1,129 flops),
cells (92,292 placed, +8.6% against 85,000, band to 93,500), SLVT share
(12.9% of 102,294 cells of ``6_final.v``), withdrawn shape and line-buffer
latency (3 cycles on 552 reads) pass. The clock tree check fails on the core
clock as before, and now also on the fabric clock at SS by 1.9 ps:

::

   clock       corner insertion min insertion max    skew  (ps)
   clk_core    slow           357.3         541.9   184.7
   clk_core    fast           211.7         299.2    87.5
   clk_fabric  slow           224.1         326.0   101.9
   clk_fabric  fast           133.2         197.9    64.7

``make release-check`` was not run.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (setup at SS, hold at FF, on the stage's own parasitics)
   * - synthesis
     - 91,568 cells (sign-off's count; 86,806 in run 29), SLVT 8.0%;
       sha256 75f1f699a2ec
   * - bin-loops stage
     - 6,627 of 7,315 token-loop and 2,677 of 3,218 mode-loop cells to
       SLVT; 18.2% SLVT. The token loop now counts the block start lookups
       in front of ``block_set``
   * - floorplan
     - 59.4% of the core less macros (54.8% in run 29), same outline
   * - placement (ideal clocks, before repair)
     - -213.3 ps, TNS -45.9 ns (run 29: -246.2 ps, -59.1 ns)
   * - clock tree
     - -1.4 ps after detailed placement, hold +4.5 ps; 2,034 hold buffers
       from the stage's hold repair (19 in run 29), from -68.6 ps and
       -23.9 ns at FF after the tree
   * - global route
     - 935,116 um, 0 overflow; -45.1 ps before repair, -18.7 ps (TNS
       -1.04 ns) and hold +3.6 ps after it, 410 hold buffers
   * - detailed route
     - 764,410 um, 0 violations
   * - routed and extracted, before the ECO
     - -45.4 ps (TNS -512.9 ps), hold -12.8 ps
   * - first ECO pass
     - estimate +30.1 ps, hold +10.0 ps (607 cells, 1,347 nets, 259 hold
       buffers; two clock buffers moved to the centre of their loads);
       routed +7.5 ps, hold +1.8 ps; its route met DRT-1231 twice and ran
       a third time with those two nets' wires cleared
   * - second ECO pass
     - started by a fanout of 56 on ``delaybuf_53_clk_core`` (limit 24);
       estimate +30.5 ps (40 cells, 103 nets, 12 hold buffers)
   * - final extraction (sign-off)
     - setup +31.1 ps at SS, hold +14.9 ps at SS, +14.9 at TT, +10.0 at FF;
       port skew 28.1 ps (core) and 47.5 ps (fabric) at SS; clock-pin slew
       49.7 ps at TT; IR drop 1.07%; power 52.4 mW

The first ECO pass closed at +7.5 ps after its route, under its aim of
+25 ps, against +25.4 ps in run 29; the second pass's repair and route
brought the final figure to +31.1 ps. The hold buffers rose to 2,715 in all
(1,229 in run 29), under the aim of 3,000, most of them from the clock
tree stage's repair. The cause of the larger hold repair after the tree was
not traced.

Bin loops
---------

On the final extraction (``runs/30-bin-loops-final.txt``) both loops still
miss the placed target of 1,050 ps, and both meet the clock:

.. list-table::
   :header-rows: 1

   * - Loop
     - Placed (ideal clocks)
     - Final extraction
     - Endpoints over 1,050 ps (final)
     - Setup slack (final)
   * - token
     - 1,269.5 ps
     - 1,138.6 ps (22.8 ps of wire)
     - 71
     - +31.3 ps
   * - mode
     - 1,136.7 ps
     - 1,069.9 ps (19.2 ps of wire)
     - 7
     - +89.6 ps

The placed token loop's longest path now ends at ``block_set``, whose
enable takes the bin; on the final extraction it is back in the bin
decoder (``bool_range_m1`` to ``magnitude``).

Repeat and digests
------------------

Stage digests (``build/flow/reports/stage_digests.txt``): netlist
75f1f699a2ec, ``6_final.def`` 5387eb290b0a. The run was made once; no
second build compares with it.

Not checked
-----------

``make release-check`` was not run. The rates at lane counts other than 2
and 8 were not measured at this RTL.
