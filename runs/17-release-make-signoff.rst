Run 17: the release run, with the second ECO pass only when needed
==================================================================

Run 17 is ``make signoff SIGNOFF_JOBS=10 HANDOFF_RUN=17 FLOW_THREADS=8``
from a clean checkout, on a new machine with no build folder, so every stage
ran from synthesis. It started at 67e8c15, whose flow inputs equal those of
run 16 (54b4741: gate copies by sink span, the ungated register tree's delay
chain trimmed to the clock's mean). Its second ECO pass stopped on a tool
error, and the checkout was then moved to 2271c4e, which changes only
``flow/flow.mk`` and adds ``flow/eco_check.tcl``; the stages up to the first
ECO pass kept their content stamps and were not run again. The figures below
are those of 2271c4e. On this machine detailed routing took 63 minutes and
the ECO's route 75, against 40 and 38 on the last one.

Sign-off
--------

``SIGNOFF PASS harissa_idec: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. Sign-off took 58 minutes at ``-j 10``
beside the ``--release`` run at ``-j 4``::

  PASS  clocks       16 of 16 items passed, 2237 s
  PASS  slack        36 of 36 items passed, 1478 s
  PASS  routing      6 of 6 items passed, 2972 s
  PASS  electrical   13 of 13 items passed, 1458 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - setup at SS
     - +10.8 ps
     - +9.4 ps (``u_parser/u_mode_parser.sub_block[3]`` to ``mode_prob[0]``)
   * - hold, worst corner
     - +8.3 ps at FF
     - +6.8 ps at FF (+14.9 ps at TT, +25.3 ps at SS)
   * - port skew, core clock, SS / TT / FF
     - 104.9 / 85.4 / 73.5 ps (18, 7 and 2 of 30 over)
     - 54.5 / 49.8 / 46.0 ps (0 of 30 over); worst
       ``u_stream/u_reset_handshake.core_reset_n_sync`` at 452.5 ps against
       a mean of 398.0 ps at SS
   * - clock-pin slew at TT
     - 58.0 ps
     - 59.4 ps (``u_filter/lb_y_rdata[24]``)
   * - electrical, DRC, LVS, routing
     - pass
     - pass
   * - placed cells, cell area
     - 92,380, 13,533.3 um2
     - 91,599, 13,478.8 um2
   * - power, IR drop
     - 50.7 mW, 1.07%
     - 51.3 mW, 1.07%

The port skew closed where runs 13 to 15 missed: the clock tree stage's
trim of the ungated tree's delay chain (54b4741) moved the 30 port
registers from up to 104.9 ps after the mean to at most 54.5 ps. The net
whose guides stopped the second ECO pass is routed and connected
(sign-off's routing check). ``runs/signoff.csv`` holds the run's 16
recorded figures, and ``runs/17-worst-paths.txt`` the worst setup and hold
paths.

Stages
------

Through the clock tree, run 17 repeats run 16 to the figure: the same two
chain buffers removed (+48.8 to +3.5 ps), 1,657 hold buffers, and hold after
the tree at -91.5 ps at SS and -66.3 ps at FF. From global route on the
figures differ from run 16's, which ran on another machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 15
     - Run 17
   * - clock tree: hold buffers
     - 2,363
     - 1,657
   * - global route after repair: SS setup, hold buffers, overflow
     - -20.2 ps, 503, 0 (855,449 um)
     - -46.9 ps (TNS -443.9 ps), 335, 0 (855,100 um)
   * - detailed route
     - 37 min, 0 violations
     - 63 min, 0 violations
   * - routed and extracted, before the ECO: SS setup, FF hold
     - -61.5 ps, 0.0 ps
     - -42.7 ps (TNS -1,373.7 ps), -6.9 ps; 65 pins over the slew limit
   * - first ECO pass: repairs; estimate after them
     - 81 hold buffers
     - 67 buffers for slew, 114 cells resized, 7 buffers for setup, 22 hold
       buffers; +15.2 ps at SS, +10.0 ps at FF
   * - first ECO pass, routed (75 min, 0 violations) and extracted
     - +3.5 ps, +8.6 ps
     - +9.4 ps at SS, +6.8 ps at FF, +14.9 ps at TT; no slew or
       capacitance pin over
   * - second ECO pass
     - 31 hold buffers
     - not run: the first pass left nothing to repair (below)
   * - hold buffers in all
     - 2,978
     - 2,014

Second ECO pass
---------------

At 67e8c15 the second pass always ran. On run 17 it timed the first pass's
routed database at +9.4 ps of setup at SS and +6.8 ps of hold at FF with no
slew or capacitance violation, and then stopped in its incremental global
route::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_filter/lb_y_rdata\[137\]$_DFFE_PP_/QN' and net 'u_filter/_02315_' at
  grid (25365, 88065): found route to 2 pins, expected 3
  Error: eco.tcl, 72 RSZ-0074

The first pass's route is made on the guides of its own incremental global
route, and one net's guides reach only two of its three pins; the detailed
router still connected it (sign-off's routing check, below). The cause
inside the incremental global route was not found. Since 2271c4e the second
pass runs only when ``flow/eco_check.tcl``, which extracts the first pass's
database and times it at the three corners as the ECO does, finds a
violation; when it finds none, the first pass's database goes on unchanged.
On run 17 it wrote ``clean``. On the routed database before the ECO, as a
bad input, it wrote ``repair: slow setup -42.3 ps; fast hold -6.8 ps; slew,
capacitance or fanout``. The stop stays a weakness: a run whose first pass
leaves a violation would reach the same incremental route, and on a
database like run 17's it would stop again.

Clock tree and port skew
------------------------

The own check on the extraction: clk_core 313.5 to 493.8 ps at SS, skew
180.3 ps, and 110.6 ps of skew at FF (run 15: 323.0 to 538.0, 215.0 and
137.4); clk_fabric 243.7 to 315.2 ps, skew 71.5 ps. Both the insertion and
the skew are the best of the runs and still over the aims of 450 and 100
ps.

A walk of the final extraction at SS with the functional SDC (rise
arrivals at the 15,061 core clock pins) puts the mean at 425.3 ps; by unit
the stream unit's flops average 402.5 ps, the loop filter's 413.2 and the
token decoder's 440.3, and 2,002 pins arrive after 450 ps. The latest are
the alpha unit's row registers (493.8 ps): their gate copy
``u_alpha/u_rows_gate.u_icg_copy1`` is fed through three of the builder's
delay buffers, and it stands 40 um east of the flops, which a far-flop leaf
buffer then serves. The earliest are the loop filter's line-buffer read
registers (360.1 ps), under a filter gate copy with no delay buffer ahead
of it. The builder sets the delay buffers ahead of each gate from its own
estimate of the gated subtrees, and after routing that balance is off by
over 130 ps. Trimming or adding delay buffers per gate group against the
clock's mean, as the stage now does for the ungated tree, is the next step;
it is not part of this release.

The core clock has 1,657 hold buffers after the tree, 335 at global route
and 22 in the ECO, 2,014 in all (run 15: 2,978).

Own checks
----------

By ``make signoff``'s own run of ``make own-checks`` after sign-off, and
by the same command run beside sign-off, with equal results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset
     - pass, 690 samples, none unknown
   * - scan shift
     - pass, 16 chains of 975 to 1,065 flops
   * - cells
     - met, 87,459 placed, +2.9% against 85,000
   * - withdrawn shape
     - pass, none in 17 inputs
   * - clock tree
     - fail, above
   * - line-buffer latency
     - pass, 3 cycles on 552 reads in 10 cases

The line-buffer paths' worst setup slack at SS is +281.4 ps (``make
line-buffer-slack``, ``doc/rebanking.rst``). The bench at LANES = 4 and 8
ran again at 67e8c15: all 12 tests pass at LANES = 4 (123 and 126 cycles
per MB), and at LANES = 8 ``mode_bins`` fails at 120 against 64.

``signoff run --release`` on the same build, at ``-j 4`` with its own
``--out``: **SIGNOFF FAIL** (27 passed; failed: equiv, rtl). Its equiv check ended in an error, with 20 registers' next states undecided (``u_packer.hdr_code_q[2]`` and 19 more), and its rtl check reported 682 of 15,590 registers' next states and 142 of 1,226 macro inputs different from the RTL (``u_alpha.u_gradient_loop.d_negative_q`` and ``u_tile_store``'s address among them). The ordinary run on the same build passed both: 16,130 of 16,201 registers proved equal to the RTL and 0 differences in 64 random runs of 20,000 cycles. The two runs disagree, and the cause was not investigated before this record was written. The failures are open items of the release.
