Run 08: make signoff from a clean checkout
==========================================

Run: ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=6`` in a fresh checkout of
c673774 with an empty build folder, so every stage from synthesis to the
hand-off views ran from committed files. That RTL is the one before the
second review's fixes, which came during the run; it is the same RTL as run
07's. The first attempt stopped at the final stage on ``DPL-0050`` (no RVT
fillers), as run 07 had shown an hour earlier. The run was then continued
with ``make signoff`` given the fillers of all three flavours on the command
line (``FILL_CELLS``, as settings.mk now has it), with ``final.tcl`` without
its wire-length sum, and with the sign-off configuration of 44159fe (the
structure allowances and crossing names found on run 07). Stages before the
final one were not run again.

Times on 8 threads, beside run 07 on 6: synthesis 3 min, floorplan to
placement 5 min, clock tree and repair 40 min, global route with pin access
and repair 58 min, detailed route 1 h 53 min (1 h 35 min of routing, 10.8
CPU hours, 15.4 GB at peak), final stage 6 min, GDS 1 min, hand-off views
6 min, sign-off 66 min with 6 jobs.

.. list-table:: Timing along the flow, core clock (ps)
   :header-rows: 1

   * - Point
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at SS / FF
   * - after the tree
     - -467.8
     - -337,428
     - -87.8 / -66.8
   * - after repair and detailed placement
     - -90.6
     - -197
     - +9.3 / +0.6
   * - after global route
     - -117.0
     - -8,015
     - -8.0 / -42.3
   * - after repair on the routes
     - -21.8
     - -155
     - +8.7 / -2.9
   * - routed, extracted by the flow
     - -86.5
     - -4,318
     - +4.3 / -12.1
   * - sign-off
     - -86.5 (260 of 34,014 endpoints)
     - -4,318
     - pass / -12.1 (20 endpoints); -7.9 at TT (1)

The tree needed 11,707 hold buffers and the routes 1,229 more. At SS after
the tree the core clock reaches its flops after 451 to 639 ps, 187 ps of
skew; run 06 gives the cause and the changes that cut it. Setup was -21.8
ps on the global routes' parasitics and -86.5 ps on the extracted ones, with
the misses spread over 260 endpoints, and no repair has run on the routed
database yet. The worst path starts at the loop filter's tile-store write
enable, which selects the 256-bit write data of the tile store's port, and
ends at the macro's data pins.

Detailed routing went from 40,875 violations through 7,212, 6,125, 460, 23
and 6 to 1, the same M4 spacing at the seam of the probability SRAMs as in
run 07. Wire length is 758,006 um.

Sign-off's verdict, with every failing item:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv,
       structure, crossings, placement, grid, macros, lvs, drc, ir, power,
       parasitics, corners, exceptions, constrained, sdc, goals
     - pass (23 checks). The bench, coverage and mutants are of c673774's
       RTL and bench. DRC ran on 76 of 378 windows; 45,675 markers in 19
       rules that stock blocks also break were not judged. IR drop 1.08%
       (7.5 mV) static at TT with ideal supplies at the M9 pins. Power
       51.2 mW on the workload, 35.3 mW of it the SRAMs' stated loads
   * - slack
     - setup/func/SS -86.5 ps, 260 of 34,014 endpoints, -4.32 ns in all;
       hold/func/FF -12.1 ps (20 endpoints) and hold/func/TT -7.9 ps (1),
       the same in shift mode; setup in shift mode passes
   * - electrical
     - slew over 320 ps on 159 pins at SS, 10 at TT, 6 at FF, both modes
   * - clocks
     - clock-pin slew at TT 111.8 ps against 60 on 56 of 16,367 pins;
       mean arrival 568 ps, skew 115 ps and port skew 42 ps as sign-off
       measures them, and the port budgets pass
   * - routing
     - one M4 spacing violation, as in run 07
   * - rtl
     - 5,825 of 15,878 registers' next states and 377 of 1,226 macro
       inputs differ, as in run 07 (see its record)
   * - record
     - error: ``runs/signoff.csv`` not written, since that commit's
       ``make signoff`` did not pass ``--record``

The verdict was SIGNOFF FAIL. The own checks were then run by hand with the
arguments that ``make signoff`` gives them:

.. list-table::
   :header-rows: 1

   * - Own check
     - Outcome
   * - four-state reset simulation of the routed netlist (Icarus)
     - pass: 690 samples of the control outputs, none unknown, from core
       cycle 16 to 440 after both resets
   * - scan shift through every chain
     - pass: 16 chains of 1,019 to 1,061 flops shift with the traced length
       and polarity
   * - placed cells against about 50,000
     - miss: 86,843 placed, +73.7% (listed)
   * - withdrawn 256x256 shape
     - pass: no instance in 13 inputs (netlists, every database, the
       run-time platform)
   * - clock tree
     - fail: core clock insertion up to 667.2 ps at SS against the flow's
       650 ps target; skew 187.9 ps, within 240 (placement parasitics on
       the final database; listed)
   * - line-buffer latency
     - pass: 552 reads in 10 cases, 3 cycles each (bound 3)


Hand-off views written: GDS, netlist, SPEF, LEF abstract, Liberty at the
slow and the fast corner (each in a session of its own), and the SDC of both
modes. The pin order file came in after this run.

Next: the ECO stage for setup, hold and slew on the routed database; the
tile-store write enable; the clock-tree changes of run 06; scan chains
ordered by clock gate; and the gap between the probability SRAMs, already in
the floorplan.
