Run 29: the port faults mended and the bin loops in SLVT, SIGNOFF PASS
======================================================================

Machine: 15-core AMD EPYC, family 25, model 1, AVX2, no AVX-512, 47 GB.
Command: ``make signoff HANDOFF_RUN=29`` at the Makefile's defaults (14 flow
threads, 12 sign-off jobs) in a clean checkout of f682e21 with an empty build
folder, 18:29 to 21:50 UTC (3 h 21 min). The checkout was moved twice while
the flow ran, to c5e5147 at 18:33 and to 582ea37 at 19:16, before the
sign-off step. Neither commit changes a flow input (``git diff --stat`` of
the flow, RTL, constraints and settings against f682e21 is empty): c5e5147
takes run 27's clock rows out of ``signoff/pending``, and 582ea37 adds the
``fabric_reset`` case for mutant 90 to the bench and changes documents. The
sign-off run and the hand-off views are therefore of 582ea37.

This run takes the design through its first layout with the RTL of the
port faults' repairs (config parking, the fabric-side synchroniser of
``rst_core_n``, the token request's clock gate and set read order, the
chroma height, the first partition's warning and partitions under two
bytes), the SLVT share as an own check on the final netlist (20647a7), and
the bin loops in SLVT with their report (d7c9c52).

Verdict
-------

::

   SIGNOFF PASS harissa_idec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clocks port_skew/func/SS/clk_core pass 0.017639 ns (at most 0.0625), u_stream/u_cmp_fifo.read_bin_q[0] at 0.4284, mean 0.4108; 0 of 30 port registers over
   clocks slew/func/TT pass 40.8 ps (at most 60), u_parser/u_mode_parser.above_next[13]/CLK; 0 of 16446 pins over
   slack setup/func/SS pass 0.030696 ns, u_recon/block_above[57] to u_recon/write_predicted[15]
   slack hold/func/FF pass 0.01002 ns, u_filter/left_word[64] to u_filter/write_word[195]/SI

Own checks: four-state, scan shift (16 chains of 1,004 to 1,071 flops),
cells (87,589 placed, +3.0%), SLVT share (10.5% of 97,607 cells of
``6_final.v``, limit 28%), withdrawn shape and line-buffer latency (3
cycles on 552 reads) pass. The clock tree check fails on the core clock as
before:

::

   clock       corner insertion min insertion max    skew  (ps)
   clk_core    slow           332.3         512.3   180.0
   clk_core    fast           191.9         309.8   117.9
   clk_fabric  slow           248.7         326.5    77.8
   clk_fabric  fast           147.4         198.1    50.7

``make release-check`` was not run.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (setup at SS, hold at FF, on the stage's own parasitics)
   * - synthesis
     - 86,806 cells (sign-off's count), SLVT 8.2%; sha256 780bcd6ee562
   * - bin-loops stage
     - 3,829 of 4,327 token-loop and 2,686 of 3,218 mode-loop cells to SLVT; 15.7% SLVT
   * - placement (ideal clocks, before repair)
     - -246.2 ps, TNS -59.1 ns; worst the mode FIFO's read pointer through the token buffer's request into the parser's request offset
   * - clock tree
     - -0.7 ps after detailed placement, hold +8.5 ps; 19 hold buffers reported by the stage's hold repair
   * - global route
     - 867,262 um, 0 overflow; -65.3 ps before repair, -33.0 ps (TNS -1.77 ns) and hold -9.0 ps after it, 942 hold buffers; worst ``u_stream/rst_ports`` through the pixel FIFO's room and the packer into the tile store's address register
   * - detailed route
     - 0 violations
   * - routed and extracted, before the ECO
     - -26.0 ps (TNS -221.4 ps), hold -15.3 ps
   * - first ECO pass
     - estimate +30.1 ps, hold +10.0 ps (467 cells, 915 nets, 259 hold buffers); routed +25.4 ps, hold +9.3 ps
   * - second ECO pass
     - started by a fanout of 44 on ``delaybuf_11_clk_core`` (limit 24); estimate +30.4 ps (20 cells, 39 nets, 9 hold buffers); its route met DRT-1231 once on a scan-enable pin and ran again with that net's wires cleared
   * - final extraction (sign-off)
     - setup +30.7 ps at SS, hold +17.9 ps at SS, +15.9 at TT, +10.0 at FF; port skew 17.6 ps (core) and 23.1 ps (fabric) at SS; clock-pin slew 40.8 ps at TT; IR drop 1.07%; power 51.9 mW

The first ECO pass closed setup after its route at its margin (+25.4 ps,
aim +25). The clock-tree builder put no long-wire buffer on the core
clock's trunk in this build (no ``max_length`` line in the stage's log),
and the core's port registers, the scan chain ends in ``u_stream``, sit
17.6 ps from the mean at SS, against 68.3 ps in run 27. Nothing in the flow
sets that by construction; a step that would move port registers far from
the mean to a nearer leaf was tried on a clock tree of the pre-repair RTL
(+51.7 ps worst) and found no leaf within 40 um nearer the mean, so it is
not in the flow.

Bin loops
---------

Against the placed target of 1,050 ps register to register at SS, both
loops miss on the final extraction (``runs/29-bin-loops-final.txt``):

.. list-table::
   :header-rows: 1

   * - Loop
     - Placed (ideal clocks)
     - Final extraction
     - Endpoints over 1,050 ps (final)
     - Setup slack (final)
   * - token
     - 1,178.0 ps
     - 1,145.5 ps (39.3 ps of wire)
     - 133
     - +30.4 ps
   * - mode
     - 1,149.2 ps
     - 1,105.0 ps (18.7 ps of wire)
     - 34
     - +62.8 ps

The loops meet the clock, so the target is missed by the logic depth, not
by wire. The plan's fallback (one bin of speculation) is an RTL change and
was not made.

Repeat and digests
------------------

Stage digests (``build/flow/reports/stage_digests.txt``): netlist
780bcd6ee562, ``4_place.def`` c78769516dad, ``5_1_global_route.def``
aaaa49816aa6, ``6_final.def`` 40fe5f8e44cf. The run was made once; no
second build compares with it.

Not checked
-----------

``make release-check`` was not run. The token rate check of 0.98 bins a
decoding cycle runs only in ``make bench-lanes`` builds (its probe reaches
inside the design, which sign-off's bench may not), where it passes at
LANES = 2 and 8 at 6441078.
