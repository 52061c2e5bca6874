Run 27: a release attempt at b48714f, SIGNOFF FAIL on port skew and clock-pin slew
===================================================================================

Machine: 15-core AMD EPYC, family 25, model 1, AVX2, no AVX-512, 47 GB.
Command: ``make signoff HANDOFF_RUN=27`` in a clean checkout of b48714f with
an empty build folder, at the Makefile's defaults (14 flow threads, 12
sign-off jobs), 04:51 to 07:16 UTC (2 h 25 min). Beside it, a second clean
checkout of b48714f ran ``nice -n 19 make global-route`` at the same 14
threads (run 27b).

Verdict
-------

::

   FAIL  clocks       13 of 16 items passed, 691 s
           fail port_skew/func/SS/clk_core: 0.068314 ns (at most 0.0625), u_stream/u_alpha_fifo.read_gray_q[0]$_SDFF_PP0_/CLK at 0.4286, mean 0.3603; 6 of 30 port registers over
           fail slew/func/TT: 80.712 ps (at most 60), u_stream/alpha_empty$_SDFF_PP1_/CLK; 2 of 16390 pins over
           fail slew/shift/TT: 80.712 ps (at most 60), u_stream/alpha_empty$_SDFF_PP1_/CLK; 2 of 16390 pins over
   SIGNOFF FAIL harissa_idec (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +24.1 ps at SS (worst path
``u_parser/u_mode_parser.sub_block[2]`` to ``u_parser/mode_prob[0]``, the
mode parser's loop, ``runs/27-worst-paths.txt``), hold +10.0 ps at FF (+16.2
at TT, +18.6 at SS), port skew at TT and FF 61.2 and 57.1 ps against 62.5,
the fabric clock's port registers 18.7 ps from their mean at SS, RTL against
the netlist (16,404 of 16,475 registers' next states proved, 0 differences
in 64 random runs), equivalence, DRC, LVS, routing, IR drop 1.07%, power
51.5 mW. ``make release-check`` was not run, since the ordinary run had
already failed. Release 1.2 is not declared.

Own checks: four-state, scan shift (16 chains of 993 to 1,068 flops), cells
(88,729 placed, +4.4%), withdrawn shape and line-buffer latency (3 cycles on
552 reads) pass. The clock tree check fails on the core clock only:

::

   clock       corner insertion min insertion max    skew  (ps)
   clk_core    slow           286.6         473.1   186.5
   clk_core    fast           163.8         280.4   116.6
   clk_fabric  slow           247.0         320.6    73.6
   clk_fabric  fast           149.2         194.0    44.7

The fabric clock's skew fell from 95.1 ps (run 25) and 118.2 ps (the clean
rebuild of 1.1) to 73.6 ps at SS, under its aim of 100, with the
far-flop branch buffer gone (one removed, ``clkbuf_leaf_10_clk_fabric_regs``).
The core clock's skew rose from 158.3 to 186.5 ps.

Cause of the two failures
-------------------------

The clock tree builder's clock-net repair (``-repair_clock_nets``) put
long-wire buffers on the core clock's trunk. One of them,
``max_length15902`` at (126.1, 114.2) um, drives a 73 um net with five
loads: two leaf buffers (``clkbuf_leaf_17`` at (154.4, 20.3) and
``clkbuf_leaf_13``) and two flops directly, ``u_stream/alpha_empty`` at
(127.2, 41.6) and ``rst_recon``. The flops on that net read 80.7 ps of
clock-pin slew at TT. The 16 flops under ``clkbuf_leaf_17`` include the
alpha FIFO's read-side pointers, which are scan chain ends and so port
registers, and they arrive 68.3 ps after the clock's mean at SS (455.1 ps on
the final extraction at that flop, against a mean of 360.3 ps in sign-off's
reading). The far-flop rule of ``flow/cts.tcl`` splits only nets driven by
the tree's own buffers, and the register tree's trim centres the tree as a
whole, so neither saw this branch.

Two changes were tried after run 27, each in the clock tree stage alone on
run 27's placement, with the port registers and the two flops read at SS
on placement parasitics (run 27's own tree read the same way: port
registers up to +69.6 ps from the mean, ``alpha_empty`` 119.0 ps of slew,
``rst_recon`` 87.9 ps):

.. list-table::
   :header-rows: 1

   * - Trial
     - Port registers, worst
     - Clock-pin slew (``alpha_empty``, ``rst_recon``)
     - Setup at SS, hold buffers after the stage
   * - the far-flop rule also splits the long-wire buffers' nets
     - +89.1 ps
     - 18.9, 16.5 ps
     - -1.3 ps, 1,318
   * - each long-wire buffer moves to the centre of its loads
     - +60.1 ps
     - 38.9, 37.0 ps
     - -12.3 ps, 1,337

The first put the two flops one buffer later and, through the trims after
it, the alpha FIFO's pointers 20 ps later still, so it was not kept. The
second is in ``flow/cts.tcl`` since 839eb4d. Taken on to global route (14
threads), it read -13.6 ps of setup at SS (TNS -117.6 ps) and +3.7 ps of
hold at FF after the repair, against run 27's -24.1 ps (TNS -393.1 ps) and
-0.9 ps, with the port registers still +60.1 ps from the mean on placement
parasitics (+69.6 ps in run 27 read the same way). It was not routed, and
it leaves the alpha FIFO's pointers about 60 ps after the mean, above the
50 ps aim.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 86,381 cells (sign-off's count), sha256 e0f054442e8b
   * - clock tree
     - 1,331 hold buffers; setup -1.3 ps at SS, hold +9.7 ps at FF after detailed placement
   * - global route
     - 857,490 um, overflow 0; 294 hold buffers; setup -24.1 ps (TNS -393.1) at SS, hold -0.9 ps at FF after repair
   * - detailed route
     - 0 violations
   * - routed, before the ECO
     - setup -40.8 ps (TNS -73.1) at SS, hold -10.3 ps
   * - first ECO pass
     - estimate +30.1 ps, hold +10.0 ps (629 cells, 1,465 nets routed, 91,981 keep their wires, 118 hold buffers); routed +15.9 ps, hold +8.1 ps at FF
   * - second ECO pass
     - started by a fanout violation of two clock buffers (48 and 25 loads against 24); estimate +30.1 ps (23 cells, 46 nets); routed +23.8 ps
   * - final extraction
     - +23.8 ps at SS, +10.0 ps hold at FF (flow); sign-off +24.1 ps

The first ECO pass closed setup after its route, with no violation, and
lost 14.2 ps from its estimate: after it the worst path was
``u_token/u_dequantiser.factor[7]`` to ``product[15]`` at +15.7 ps, the
dequantiser's multiplier, with ``u_parser/mode_prob[0]`` at +23.1 ps. No net
that either pass added drives an SRAM pin (``eco_macro_nets.rpt`` empty in
both passes), so the loss is no longer at the tile store. The second pass,
the guard, lost 6.3 ps from its estimate on 46 routed nets.

The two builds, 27 and 27b, gave equal DEFs at every stage to global route,
and equal route guides (eb92f94892e7) and wire (857,490 um)::

   1_synth.v e0f054442e8b2d8ff5a913d58572f780cf01b491c97cc46640...
   4_place.def 2a5c560c3858ec9ce849d99f2ccd516adbf2bd7fd792b925...
   5_cts.def bfa29fc85d7c485feb113bf842658541ffa74f6e1173a90b06...
   5_1_global_route.def 2c9f4915ed834b361874002bfce0c1a12e55bc75...

Run 27's own stage digests continue with ``5_2_route.def`` a9da6bd7ee0f,
``5_3_eco.def`` c31ee0d9b3a3, ``5_4_eco.def`` c1a828dbb31a and
``6_final.def`` 96e4236d472b. Its digest file reads "flow threads: 8",
which is the default that the script took because make does not export the
thread count; the build ran at 14 (fixed in e8a95d9).

SRAM inputs on the final extraction
-----------------------------------

At SS, worst setup slack of each macro's input class and the hold cells in
front of its pins (chain) or anywhere in its fan-in (cone):

.. list-table::
   :header-rows: 1

   * - Macro
     - ``ce_in``
     - ``we_in``
     - ``addr_in``
     - ``wd_in``
   * - tile store
     - +932.0
     - +935.4
     - +922.2
     - +787.3; 0 hold cells in front of the 256 pins
   * - ``u_prob_lo``, ``u_prob_hi``
     - +122.2, +129.1
     - +341.8, +349.5
     - +33.4, +36.5
     - +47.7, +53.1; one hold cell on a path at +80.5 ps (``u_prob_lo`` ``wd_in[1]``)
   * - line buffers (four)
     - +919.9 or more
     - +765.7 or more
     - +823.4 or more
     - +303.0 or more
   * - ``u_intra_row``, ``u_alpha_row``, ``u_above_ctx``
     - +322.8 or more
     - +345.5 or more
     - +306.1 or more
     - +250.8 or more

``make line-buffer-slack`` on the final database: worst +303.0 ps at SS on
the line-buffer paths (``u_filter/lb_write_pair`` to
``u_lb_c.u_hi`` ``wd_in[121]``; +281.4 ps in run 17).

Only ``u_prob_lo``'s write data has a hold cell on a path with under 100 ps
of setup slack (+80.5 ps). The probability store's inputs were not
registered (``runs/26-tile-store-register-and-repeat.rst``).

Mutants
-------

29 of 30 caught over all modules (one proved equivalent) and 17 of 20 in
control logic (85%, bar 70%). The control survivors are 93 and 100, as
before, and 90, new: ``u_stream.u_pix_egress.reset`` stuck at 0 as the
condition that clears ``packet_open_q``. With the pixel port's ``tvalid`` now
also stopped by the synchronised reset, no bench case shows a packet left
open across a fabric reset (it would need a core reset after the fabric
reset and before the next pixel beat, which would then send an abort beat
for no packet). No better test was written in this run; it is listed.
