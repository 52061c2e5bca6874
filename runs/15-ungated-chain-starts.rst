Run 15: chains that begin and end on ungated flops, and the ECO's constraints after extraction
=============================================================================================

Run 15 is ``make signoff`` of the flow at 21dc231 on 8 threads, from a clean
checkout, with the stages before the scan stitch taken from run 14's build
under equal content stamps (their inputs are unchanged since run 12). It
took 2 h 58 min from the scan stitch to the final database, 27 minutes of
sign-off at ``-j 10`` and 16 minutes of own checks.

What changed since run 14, each with its reason:

* each core scan chain begins, as well as ends, on an ungated flop that
  reset defines (8ebe20c). Sign-off's port registers on the core clock are
  the chains' first and last flops, and in run 14 the chains began on gated
  flops.
* the ECO reads the SDC after its extraction (b424f5c). The SDC sets the
  port budgets from the registers' mean clock arrival at the time it is
  read, so run 14's ECO timed the ports against arrivals without wire
  parasitics and left a hold miss of 8.9 ps at ``scan_in[0]``.

Sign-off
--------

``SIGNOFF FAIL``: 26 checks pass; slack fails only on a stale row of
``signoff/pending`` (hold now passes everywhere), and clocks is open on the
listed port skew::

  FAIL  slack        36 of 37 items passed, 771 s
          fail pending/hold/*: nothing fails under the pending row harissa_idec:slack:hold/*: remove the row
  OPEN  clocks       13 of 16 items passed, 1274 s
          fail port_skew/func/SS/clk_core: 0.10493 ns (at most 0.0625), u_stream/u_reset_handshake.u_sync_core_reset.stage1_q$_DFF_P_/CLK at 0.5086, mean 0.4037; 18 of 30 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - setup at SS
     - +14.4 ps
     - +10.8 ps (``u_stream/rst`` to ``u_recon/residual[68]``)
   * - hold, worst corner
     - -8.9 ps at SS (``scan_in[0]``)
     - +8.3 ps at FF (met; +16.9 ps at TT, +27.7 ps at SS)
   * - port skew, core clock, SS / TT / FF
     - 93.9 / 76.7 / 66.2 ps (8 of 30 over at SS)
     - 104.9 / 85.4 / 73.5 ps (18, 7 and 2 of 30 over)
   * - clock-pin slew at TT
     - 59.3 ps
     - 58.0 ps
   * - electrical, DRC, LVS, routing
     - pass
     - pass
   * - placed cells, cell area
     - 92,628, 13,559.8 um2
     - 92,380, 13,533.3 um2
   * - power, IR drop
     - 50.7 mW, 1.07%
     - 50.7 mW, 1.07%

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 14
     - Run 15
   * - clock tree: hold buffers
     - 2,362
     - 2,363
   * - global route after repair: SS setup, hold buffers, overflow
     - -29.8 ps, 399, 0
     - -20.2 ps, 503, 0 (855,449 um)
   * - detailed route
     - 37 min, 0 violations
     - 37 min, 0 violations
   * - routed and extracted, before the ECO: SS setup, FF hold
     - -41.0 ps, -23.2 ps
     - -61.5 ps, 0.0 ps
   * - first ECO pass: hold buffers; after its route, SS setup, FF hold
     - 340; -3.9 ps, -8.1 ps at SS
     - 81; +3.5 ps, +8.6 ps; its route ended with one M2 spacing marker at
       a tile-store SRAM pin, which the second pass's route cleared
   * - second ECO pass: hold buffers; final stage, SS setup and FF hold
     - 18; +14.4 ps, -8.4 ps at SS
     - 31; +10.8 ps, +8.3 ps, no slew or capacitance pin
   * - hold buffers in all
     - 3,119
     - 2,978

Reading the SDC after the extraction closed hold: the ECO now sees the
port budgets that sign-off sees, and the routed database before the ECO
already met hold at every corner (0.0 ps at FF).

Port skew
---------

Run 15 shows that the port skew is measured against the mean clock arrival
of all the clock's registers, not of the port registers alone (the
specification's port budgets count from the same mean): sign-off's mean is
403.7 ps at SS, the worst port register sits at 508.6 ps, and 18 of the 30
lie more than 62.5 ps after the mean.
Every port register of the core clock is now an ungated flop of the stream
unit, and the tree builder puts all 59 ungated core flops behind a chain of
ten delay buffers (``delaybuf_48`` to ``delaybuf_57``, 25 ps each at SS),
sized by its own estimate of the gated branches. A walk of run 15's
extraction without derates puts those flops 37.5 to 106.7 ps after the
mean of all 15,051 core flops (431.3 ps); the latest is the first stage of
the core reset synchroniser, placed by the reset pin on the west edge. Runs
13 and 14 missed for the same reason, which the run 14 record put down to
the spread among the port registers.

The fix (54b4741) is in the clock tree stage: after the builder, buffers
leave the end of that chain while that brings the middle of the ungated
tree's arrival range nearer the clock's mean on the placement estimate. On
run 15's tree that removes three of the ten (from +63.0 to -5.0 ps). The
middle of the range is the target, not the tree's mean, because sign-off
judges the worst port register. On run 15 the estimate and the extraction
differ here: the ungated tree's mean sat 48.2 ps after the clock's on the
placement estimate and 66.1 ps on the extraction, the middle of its range
63.0 and 72.1 ps. Not yet through a full run.

Clock tree
----------

The own check on the extraction: clk_core 323.0 to 538.0 ps at SS, skew
215.0 ps, and 137.4 ps of skew at FF (run 14: 325.6 to 548.9, 223.2 and
147.3); clk_fabric 251.2 to 318.3 ps, skew 67.1 ps. The latest flops are
the ungated ones above, so the chain fix lowers the insertion as well.

A trial on run 15's inputs (t15, 6 threads) split every clock gate whose
sinks span more than 110 um (half-perimeter) into copies by location, as
the gate copies by count already do: on run 14's extraction the gates under
100 um held their flops within 17 ps at SS, and seven of the eleven wider
ones spread them over 46 to 95 ps. The trial made 42 copies where the
count rule makes 21, and through global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Trial t15
   * - hold buffers after the tree
     - 2,363
     - 1,970
   * - global route: SS setup before and after repair
     - -47.6 ps, -20.2 ps
     - -48.8 ps, -14.0 ps
   * - global route: hold buffers, overflow
     - 503, 0
     - 281, 0
   * - core flops at SS on the placement estimate after global route
     - 372.4 to 533.4 ps
     - 354.7 to 510.4 ps
   * - routed and extracted, before the ECO: SS setup, FF hold
     - -61.5 ps, 0.0 ps
     - -38.6 ps, +0.5 ps
   * - first ECO pass: hold buffers
     - 81
     - 142

The spread by gate stayed: ten groups still spread over 34 to 48 ps, some
of only 3 to 14 flops, whose sinks the builder clusters with far ones and
the far-flop leaf buffers then serve from a long net. The trial stopped in
its first ECO route, for run 16. The copies by span went into the flow with
the chain fix (54b4741); with both, the clock tree stage on the trial's
placement removed two chain buffers (+48.8 to +3.5 ps) and left hold after
the tree at -91.5 ps at SS and -66.3 ps at FF, against -137.0 and -93.5
without the chain fix.

Own checks
----------

Four-state reset, cell count (87,437 placed, +2.9%), withdrawn shape and
line-buffer latency pass; clock tree fails (above). The scan shift check as
it stood at 21dc231 fails chains 7 and 8 one flop short, the zero-delay race
of run 14; with the check's clock-to-output delay (9495b7d) it passes all
16 chains of run 15's final database (976 to 1,065 flops).
The line-buffer paths' worst setup slack at SS is +286.7 ps (``make
line-buffer-slack``).

What next
---------

Run 16 is ``make signoff`` of 54b4741 from a clean checkout (gate copies by
span, chain trim), started in the same session on 8 threads; it reruns from
synthesis, because the settings changed. Its gate copies and chains match
the trial's, and its clock tree stage removed two of the ten chain buffers
(+48.8 to +3.5 ps), with hold after the tree at -91.5 ps at SS and -66.3 ps
at FF. Through global route, against run 15 at the same stage:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Run 15
     - Run 16
   * - SS setup before and after repair
     - -47.6 ps, -20.2 ps (TNS -188.6 ps)
     - -55.4 ps, -26.0 ps (TNS -126.8 ps)
   * - hold buffers after the tree and at global route
     - 2,363 and 503
     - 1,657 and 339
   * - core flops at SS, placement estimate
     - 372.4 to 533.4 ps (mean 429.0)
     - 354.5 to 485.1 ps (mean 417.2)
   * - the 30 core port registers against that mean
     - +16.0 to +104.4 ps
     - -40.7 to +47.7 ps

On run 15 this estimate put the worst port register 104.4 ps after the mean,
and sign-off read 104.9 ps on the extraction. Run 16's detailed route took
40 minutes and ended with 0 violations. Routed and extracted, before its
ECO, it read -27.9 ps of setup at SS (run 15: -61.5 ps) and met hold at
every corner (+1.3 ps at FF). A walk of that extraction at SS put the core
flops at 353.5 to 489.0 ps (mean 418.7 ps) and the 30 port registers from
33.4 ps before to 43.0 ps after the mean; the same walk of run 15's final
extraction put its ungated flops up to 106.7 ps after. Run 16 stopped in
its first ECO pass at the end of the session; its stages up to the route
are kept in its build folder for the next one.
