Run 23: ``make signoff`` and the release check for release 1.1
===============================================================

Run 23 is ``make signoff SIGNOFF_JOBS=12 HANDOFF_RUN=23 FLOW_THREADS=14``
from a clean checkout of 782b251 with an empty build folder, on a 15-core
AMD EPYC machine with 47 GB, followed by ``make release-check
SIGNOFF_JOBS=12`` alone on the same build. 782b251 differs from 37317f8
(run 22) only in a comment of ``flow/settings.mk``; since that file enters
every stage's content stamp, every stage ran again. All stages ran in one
command at one commit, from synthesis to the own checks.

The thread count differs from run 22 (8): the figures are those of 14 flow
threads on this machine, and, as runs 17 and 18 showed, they differ from
machine to machine from the clock tree on.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done at (UTC)
     - Figures (SS setup, FF hold)
   * - synthesis, floorplan, power grid
     - 12:07
     - 85,626 cells at synthesis
   * - placement
     - 12:20
     - 87,459 cells placed
   * - clock tree
     - 12:29
     - 65 delay buffers; 1,789 hold buffers; after detailed placement
       -22.2 ps, +8.8 ps (run 22: -19.7 ps, +8.7 ps, 1,819)
   * - global route
     - 12:38
     - 863,868 um; after repair -16.1 ps (TNS -310.5), +2.9 ps, 394 hold
       buffers (run 22: -10.6 ps, +4.2 ps, 1)
   * - detailed route
     - 12:57
     - 0 violations in 15.6 minutes
   * - routed and extracted, before the ECO
     - 12:58
     - -33.2 ps (TNS -945.8), -1.1 ps (run 22: -38.0 ps, +3.4 ps)
   * - first ECO pass: repairs, estimate after them
     - 13:08
     - 1 clock buffer moved (66.7 ps at SS); 16 buffers removed, 271
       resized, 46 inserted for setup, 102 hold buffers; +13.2 ps, +10.0
       ps; 625 cells changed, 16 removed, 1,374 nets routed again; 0 pins
       outside their guides at the end
   * - first ECO pass: route
     - 13:26
     - 0 violations in 15.6 minutes
   * - first ECO pass: routed and extracted (``flow/eco_check.tcl``)
     - 13:29
     - ``eco2: repair: slow setup -6.2 ps`` (TNS -17.0), +3.3 ps
   * - second ECO pass: repairs, estimate after them
     - 13:38
     - 0 clock buffers moved; 11 buffers removed, 12 resized, 1 inserted
       for setup, 16 hold buffers; +30.5 ps, +10.0 ps; 80 cells changed,
       11 removed, 163 nets routed again
   * - second ECO pass: route
     - 13:57
     - 0 violations in 15.8 minutes; 0 pins outside their guides
   * - final stage: SS setup, FF hold on the extraction
     - 14:00
     - +8.9 ps, +3.4 ps (+15.1 ps at TT, +24.8 ps at SS)
   * - GDS, hand-off views
     - 14:02
     - 
   * - sign-off (``make signoff``)
     - 14:22
     - SIGNOFF PASS, 28 passed
   * - own checks
     - 14:25
     - clock tree fails on its aims; the other five pass
   * - ``make release-check``, alone
     - 15:25 to 15:47
     - SIGNOFF PASS, 29 passed

From a clean checkout to the own checks took 2 h 21 min here, against
about 7 h 20 min for run 22 on a 15-core Intel Xeon at 2.00 GHz with 8
flow threads; each detailed route took 15.6 minutes of wall time (3 h 4 min
of processor time) against 62 to 70.

Sign-off
--------

``make signoff``'s run: ``SIGNOFF PASS harissa_idec: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. The lock
check ran (2 of 2) since the checkout lay where the locked limits are
found.

``make release-check`` (``signoff run --release`` with its own ``--out``,
no other run beside it): ``SIGNOFF PASS harissa_idec: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, in 22 minutes. Its
``record`` check compared the 16 figures of ``runs/signoff.csv``, which
``make signoff``'s run had written, and passed 18 of 18; equiv and rtl
passed with the same counts as the ordinary run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (37317f8, Intel Xeon, 8 threads)
     - Run 23 (782b251, AMD EPYC, 14 threads)
   * - setup at SS
     - +24.3 ps
     - +8.9 ps, at the tile store SRAM's ``wd_in[50]`` through a new
       ``HB4xp67`` hold cell of 203 ps (``runs/23-worst-paths.txt``)
   * - hold, worst corner
     - +7.85 ps at FF
     - +3.4 ps at FF (``u_filter/u_lb_y.u_hi.we`` to its SRAM), +15.1 ps
       at TT, +24.8 ps at SS
   * - clock-pin slew at TT
     - 48.9 ps
     - 36.6 ps (``u_recon/residual[148]``), 0 of 16,116 pins over 60
   * - port skew, core clock, SS / TT / FF
     - 45.8 / 40.7 / 36.8 ps
     - 59.7 / 54.7 / 50.5 ps (0 of 30 over 62.5); fabric clock 43.9 ps at
       SS against 100
   * - RTL against the netlist
     - 16,130 of 16,201 registers
     - 16,130 of 16,201 registers' next states proved; 71 of 49,789
       compare points rest on 20,000 random cycles
   * - equivalence with the synthesised netlist
     - 16,128 registers
     - 16,128 of 16,128 registers
   * - cell area, wire
     - 13,483.7 um2, 696,963 um
     - 13,506.2 um2, 698,917 um, 1,077,297 vias
   * - power, IR drop
     - 51.3 mW, 1.07%
     - 51.3 mW, 1.07% (7.49 mV)
   * - hold buffers inserted
     - 1,874
     - 2,301: 1,789 after the tree, 394 at global route, 102 and 16 in
       the ECO passes (under the 3,000 aim)

Own checks
----------

By ``make signoff``'s run of ``make own-checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset
     - pass, 690 samples, none unknown, core cycles 16 to 440
   * - scan shift
     - pass, 16 chains of 975 to 1,065 flops
   * - cells
     - met, 87,459 placed, +2.9% against 85,000
   * - withdrawn shape
     - pass, none in 20 inputs
   * - clock tree
     - fail: clk_core 332.2 to 480.5 ps at SS, skew 148.3 ps; 103.3 ps of
       skew at FF; clk_fabric 243.9 to 338.7 ps, skew 94.8 ps (run 22:
       320.6 to 482.6, 162.0 and 106.9 ps)
   * - line-buffer latency
     - pass, 3 cycles on 552 reads in 10 cases

``make signoff`` therefore ended with an error, as in runs 17 and 22.

Margins
-------

The margins at the end are thin on this machine: +8.9 ps of setup at SS,
+3.4 ps of hold at FF and 59.7 ps of port skew against 62.5. The second
ECO pass repaired to +30.5 ps and +10.0 ps on its estimate and its route
took 21.6 ps of setup and 6.6 ps of hold from them, with only 163 nets
changed: the ECO's route draws every net anew (``flow/eco_route.tcl``), so
the untouched nets' extraction moves as well. As in run 22, the worst
setup path ends at a tile store SRAM write-data pin behind a hold cell that
an ECO pass added. Both figures pass sign-off and were not worked on
further in this run; keeping the untouched nets' wires in the ECO's route
is the step that this run points to, not tried.

What was not run
----------------

``make line-buffer-slack`` was not run on run 23's database; the bench at
LANES = 4 and 8 was not run again (the RTL is that of 67e8c15, where it
ran).
