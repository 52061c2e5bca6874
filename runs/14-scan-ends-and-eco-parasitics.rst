Run 14: chains ending on ungated flops, and the ECO's parasitics for changed nets
================================================================================

Run 14 is ``make signoff`` of the flow at 5085ac8 (scan stitch) from the
scan stitch onward, on 8 threads. Synthesis, floorplan, power grid, global
placement and the gate copies were taken from run 13's build, whose content
stamps match at this commit (those stages' inputs are unchanged since run
12). Its ECO was chosen by two trials on run 12's route and two forms run
side by side on run 14's own route (below).

What changed since run 13, each with its reason:

* each core scan chain ends on an ungated flop that reset defines
  (5085ac8). Run 13 missed sign-off's port skew (71.4 ps against 62.5 at
  SS) on chain 11, which ended on a flop of the loop filter's gated tree.
  On run 13's extraction the core's gated flops arrived from 415 to 557 ps
  at SS by gate (each gate's flops within a few ps of each other), the 59
  ungated flops, all of the stream unit's crossing and reset logic, within
  464 to 532 ps. The stitch now takes flops as reset-defined when their
  value settles within eight edges of each clock in reset (the four-state
  check holds reset for sixteen core cycles before it judges the outputs),
  and passes over flops whose output fans out to more than eight loads (the
  core reset). On run 13's placed database 15 stream-unit flops qualified
  for the 15 core chains.
* the ECO estimates the nets that its repairs change (below).

The ECO's parasitics for changed nets
-------------------------------------

Run 12's ECO repaired on the extraction alone, so every net that a repair
added or changed had no parasitics and was judged by wire-load models
(EST-0027): it resized an HB4 hold cell to a BUFx2 (-8.4 ps of hold at FF
after the route) and left a new 206 um net at 402.8 ps of slew. Run 13's
added slew step on a placement estimate cost 353 hold buffers and 13 ps of
setup. Four forms were tried:

.. list-table::
   :header-rows: 1

   * - Form
     - Route
     - On the repair's own estimate (SS setup, FF hold)
     - After the ECO's route, extracted (SS setup, FF hold, slew pins)
   * - C (42e588b): every net estimated from placement, the extraction read
       over it; no incremental global route; a whole new global route and
       detailed route after it
     - run 12's
     - +0.4 ps, +10.0 ps; 14 hold buffers
     - -36.8 ps (``u_stream/rst`` to the tile-store SRAM), -16.2 ps (TNS
       -317.5 ps, the alpha row SRAM's write data), 6 pins (466.5 ps on a
       tile-store hold cell)
   * - D (8a5fcfe): as C, inside an incremental global route, detailed
       route on the kept guides
     - run 12's
     - stopped by ``GRT-0703`` in the incremental update during the setup
       repair
     - -
   * - H (02e3f68): inside the incremental global route, every net
       estimated from its global route, the extraction read over it, the
       incremental route's congestion allowed and reported
     - run 12's, then run 14's
     - run 12's: +4.7 ps, +10.0 ps, 129 hold buffers; the incremental
       route ended with congestion (``GRT-0116``), so the trial stopped
       there. Run 14's: +10.0 ps, +10.0 ps, 340 hold buffers (``GRT-0115``,
       allowed)
     - run 14's: -3.9 ps (``u_stream/rst`` to the tile-store SRAM), -8.1
       ps at SS (the ``scan_in[0]`` register, see below), no slew pin; the
       route took 37 minutes with 0 violations
   * - A (2226625, run 12's ECO): extraction alone, incremental global
       route, detailed route on the kept guides
     - run 14's, on 6 threads
     - not reported by that form; 524 hold buffers
     - +6.1 ps; -4.7 ps at SS (the ``scan_in[0]`` register) and -1.5 ps at
       FF (a tile-store write-data pin); 31 pins over the slew limit, up to
       409.9 ps, on alpha-unfilter and reconstruction nets that the repairs
       had changed and judged by wire-load models

Form H was kept (02e3f68): it left no slew pin and the fewest misses. The
figures in the rest of this record are form H's on run 14's route.

C's repair and its route disagree by 37 ps of setup and 26 ps of hold: the
new global route after the repairs moved the clock and SRAM nets, whereas
the incremental route keeps the guides of every net that the ECO leaves
alone. The placement estimate and the incremental global route do not go
together in this version of the tool (D, and 1934bab in run 13's record).
The report line of form H that follows the repairs still reads "changed
nets estimated from placement"; they are estimated from the global route.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (c92358e; run 13 took its stages to the route)
     - Run 14 (5085ac8 to 098cda5)
   * - cells at synthesis; setup after placement, SS
     - 85,626; -340.4 ps
     - the same stages (content stamps equal); -340.35 ps, TNS -107.2 ns
   * - scan chains
     - 1,003 to 1,065 flops, 49.4 mm, 154 gate changes
     - 990 to 1,065 flops, 49.2 mm, 160 gate changes; the 15 core chains
       end on stream-unit flops
   * - hold buffers after the tree
     - 2,282
     - 2,362
   * - setup after the tree's repair and placement, SS
     - -10.5 ps
     - -37.0 ps (TNS -76.4 ps; ``u_token/bool_range_m1`` to
       ``current_set``)
   * - core clock at SS, tree stage (ps)
     - 359 to 548, skew 189
     - 325 to 533, skew 209 (rise); the latest flops are the stream unit's
       ungated ones
   * - setup at global route before and after repair, SS
     - -66.1 ps, then -63.2 ps
     - -63.4 ps, then -29.8 ps (TNS -0.84 ns; the alpha unfilter's
       ``mb_x_q`` to ``tile_wdata``, and ``u_stream/rst`` to the tile-store
       SRAM)
   * - hold at global route after repair, FF
     - -8.6 ps
     - -9.8 ps
   * - hold buffers added at global route
     - 282
     - 399
   * - global-route overflow; wire
     - 0; 861,118 um
     - 0; 860,242 um
   * - detailed route
     - 45 minutes, 0 violations
     - 37 minutes, 0 violations
   * - routed and extracted, before the ECO (SS setup; FF hold)
     - -57.0 ps; -8.9 ps
     - -41.0 ps (TNS -1.33 ns); -23.2 ps (TNS -0.61 ns), -17.7 ps at SS

The second ECO pass
-------------------

Form H's route still moved the changed nets enough to cost 14 ps of setup
on one path. The ECO was therefore run a second time, with the same script,
on its own routed database (``eco2`` in ``flow/flow.mk``, 098cda5):

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (5_3_eco)
     - Second pass (5_4_eco)
   * - before the repairs, SS setup; hold at SS, TT, FF (ECO's view)
     - -41.0 ps; -17.7, -9.0, -23.2 ps
     - -3.9 ps; +12.7, +13.7, +7.5 ps
   * - after the repairs, on the ECO's estimate
     - +10.0 ps; +14.1, +15.0, +10.0 ps
     - +15.2 ps; +12.7, +13.7, +10.0 ps
   * - cells changed; hold buffers; nets routed again
     - 783; 340; 1,550
     - 56; 18; 121
   * - detailed route
     - 37 minutes, 0 violations
     - 46 minutes, 0 violations
   * - final stage, extracted: SS setup; hold at SS, TT, FF; slew pins
     - -3.9 ps; -8.1, -1.1, +2.3 ps; none
     - +14.4 ps; -8.4, -1.3, +1.5 ps; none

The one hold miss left is the path from port ``scan_in[0]`` to the SI pin
of ``u_token/u_coef_fifo.entries[128]``, the first register of chain 0. The
ECO read it at +12.7 ps or better at SS, the final stage at -8.4 ps. The
cause: the SDC sets the port budgets against the registers' mean clock
arrival when it is read, and the ECO read the SDC before the extraction, so
its budgets came from clock arrivals without wire parasitics; the final
stage and sign-off read the SDC after their parasitics. The ECO now reads
it after the extraction (flow/eco.tcl, after this run, not yet through a
run).

Port skew
---------

The chains' last flops moved to the ungated branch, but sign-off's port
registers of the core clock are the chains' first flops as well. By a walk
of the first-pass ECO's extraction at SS (the registers' clock-pin
arrivals, found from the ports through buffers), the 15 last flops arrive
at 465 to 536 ps and the 15 first flops, still on gated trees, at 397 to
470 ps: a spread from 70.9 ps before the mean (chain 8's first flop, on the
parser's gated tree) to 68.8 ps after it (chain 5's last), against 62.5.
The stitch now begins each core chain on an ungated flop as well (after
this run, checked on the placed database of runs 13 and 14 only: 30
distinct stream-unit flops, chains 976 to 1,065 long, 49.7 mm of wire).

Sign-off
--------

``make signoff SIGNOFF_JOBS=10 HANDOFF_RUN=14`` went on from the final
stage at 098cda5 with ``signoff/pending`` as committed in b99cf55 (the only
file that differed). Its verdict::

  SIGNOFF OPEN harissa_idec (not signed off): 26 passed; open: slack, clocks;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Electrical passed (13 of 13), for the first time in the closure work, and
so did routing, DRC, LVS, equivalence, sign-off's RTL comparison, the gate-level
simulation, IR drop and mutants. The open items, each under its row:

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off's line
   * - hold/func/SS, hold/shift/SS
     - -0.008891 ns (at least 0), scan_in[0] to
       u_token/u_coef_fifo.entries[128]$_DFF_P_/SI; 1 of 33503 endpoints miss
   * - hold/func/TT, hold/shift/TT
     - -0.002075 ns, the same path
   * - port_skew/func/SS/clk_core
     - 0.093932 ns (at most 0.0625),
       u_stream/u_reset_handshake.core_reset_n_sync$_DFF_P_/CLK at 0.5026,
       mean 0.4087; 8 of 30 port registers over
   * - port_skew/func/TT/clk_core, port_skew/func/FF/clk_core
     - 0.076743 ns and 0.066175 ns, the same register; 1 of 30 over

Sign-off's figures: setup +14.4 ps at SS, hold -8.9 ps; 92,628 cells
placed, 13,559.8 um2 of cells, 71.4% utilisation; 699,097 um of wire; power
50.7 mW; IR drop 1.07%; clock-pin slew 59.3 ps at worst (the bar is 60);
core clock arrival 408.7 ps at SS by sign-off's mean; mutants 100% (two
survivors, 93 and 100, as before). ``runs/signoff.csv`` holds its record.

Port skew grew from 71.4 ps (run 13) to 93.9 ps: the chains' last registers
now arrive late, on the ungated branch behind the builder's delay buffers,
and their first registers early, on gated trees, so the 30 port registers
span both ends of the tree. With both ends of each core chain on ungated
flops (the stitch after this run), all 30 sit on one branch, whose flops
arrived within 72 ps of each other at SS in run 14's first-pass walk.

Own checks
----------

``make own-checks`` ran after sign-off on the same files::

  FOURSTATE PASS: 690 samples, none unknown, from core cycle 16 to 440
  SCAN FAIL: 2 problems in 16 chains
  CELLS MET: 87,428 cells (placed), +2.9% against the planned 85,000 (band 76,500 to 93,500)
  WITHDRAWN PASS: no fakeram7_256x256 in 18 inputs
  CLOCK TREE FAIL: 3 figures over target
  LINE BUFFER PASS: 552 reads in 10 cases, latency 3 cycles (bound 3)

The four-state check passes with the new chain ends: ``scan_out`` is known
from core cycle 16 of reset on. The scan shift check fails on two chains::

  FAIL  chain 7: 80 of 157 bits wrong after 1005 cycles (first at cycle 1005); it shifts as length 1004 parity 1
  FAIL  chain 8: 90 of 158 bits wrong after 1004 cycles (first at cycle 1004); it shifts as length 1003 parity 0

Both shift one flop short; the other 14 chains, the fabric chain among
them, pass. Chains 7 and 8 end on ungated stream-unit flops
(``u_cmp_fifo.read_gray_q[2]`` and ``reset_by_core``), whose clock passes
through the tree's chain of delay buffers, and the check simulates the
netlist in Icarus without the cells' delays, so a flop whose clock arrives
in a later simulation step than its neighbour's can take the neighbour's
new value: a race, which is the suspected cause. A walk of the final
database counted the cells on each clock path from the port: the last flops
of chains 7 and 8 sit 16 and 15 cells deep, and the flops before them 9 and
8 deep with one buffer between, a gap of 6 cells; on chains 6 and 10, which
pass and also end on ungated flops, the gaps are 2 and 4 (16 against 12 with two
buffers, 15 against 10 with one). That fits a race in the simulation's
steps, but the race itself has not been seen in a waveform. Sign-off's hold in shift mode misses only at
``scan_in[0]``. Runs 12 and 13, whose chains ended on gated flops, passed
the check. The miss was listed (``check_scan_shift`` in ``signoff/pending``)
and the check left unchanged for this run.

Afterwards (the next session), a probe printed the output of every flop of
chains 6, 7 and 8 at each falling edge of the same shift simulation of run
14's final netlist and compared each flop with the one before it. On chains
7 and 8 one pair breaks the shift, and only the last: the last flop takes,
at each rising edge, the value that the flop before it takes at that same
edge (0 of 61 cycles compared agree with a one-cycle lag, all 61 with the
same cycle; inverted, as the flops drive QN); every other pair, and every
pair of chain 6, lags by one cycle. That is the race in the simulation's
steps. The check now gives every flip-flop model a clock-to-output delay of
1 ps (``CLOCK_TO_Q_PS`` in ``scripts/check_scan_shift.py``), so that all
flops of the zero-delay tree sample before any output moves; hold in shift
mode stays with sign-off's timing. On run 14's final database the changed
check passes all 16 chains (990 to 1,065 flops); on the same netlist with
the scan enable of chain 7's first flop tied low it fails chain 7 (157 of
157 bits wrong, no length fits), as it should.

The clock tree on run 14's extraction: clk_core 325.6 to 548.9 ps at SS,
skew 223.2 ps, and 147.3 ps of skew at FF (run 13: 358.8 to 618.6 and
259.8); clk_fabric 246.6 to 342.1 ps, skew 95.5 ps. The line-buffer paths'
worst setup slack at SS is +275.5 ps (``make line-buffer-slack`` on run 14's
final database).

What next
---------

* A ``make signoff`` of the flow with both fixes made after this run: the
  ECO reading the SDC after its extraction (the hold path), and chains that
  begin and end on ungated flops (port skew).
* The scan shift check's two chains: trace where chains 7 and 8 lose a
  stage before any change to the check or the stitch.
* The tree's spread by gate (own check).
