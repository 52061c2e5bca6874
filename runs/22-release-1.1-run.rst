Run 22: ``make signoff`` for release 1.1
========================================

Run 22 is ``make signoff SIGNOFF_JOBS=10 HANDOFF_RUN=22 FLOW_THREADS=8``
from a clean checkout with an empty build folder, on a 15-core Intel Xeon at
2.00 GHz with 47 GB. It started at 1d8272e at 22:38 UTC and ran synthesis to
detailed route there. The work session that ran it then stopped, in the
first ECO pass's route; the ECO stage's target was not written. The run
went on with the same command and the same build folder, in clean
checkouts of later commits, whose flow inputs before the ECO stage are
those of 1d8272e: every earlier stage kept its content stamp (checked with
``make route``, which ran nothing) and ran no more.

- At cd7d3ba (1240b60's ECO: a leaf clock buffer whose flops read over
  54 ps of clock-pin slew at SS moves to the centre of its loads), from
  01:58 UTC: the first ECO pass stopped in its legalisation check after 14
  minutes (below).
- At 37317f8, which changes only that legalisation, from 02:14 UTC: the ECO
  stage, the second ECO pass, the final stage, GDS, hand-off views,
  sign-off and the own checks.

So the figures of run 22 are those of 37317f8's flow inputs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done at (UTC)
     - Figures (SS setup, FF hold)
   * - synthesis, floorplan, power grid
     - 22:41
     - 
   * - placement
     - 23:06
     - 
   * - clock tree
     - 23:25
     - gate rounds of 69, 15, 8 and 6 moves; 98 groups split off long
       clock nets; 1,819 hold buffers; setup -19.7 ps after detailed
       placement, hold +8.7 ps
   * - global route
     - 23:54
     - 0 overflow, 857,515 um; after repair -10.6 ps (TNS -166.9), +4.2 ps,
       1 hold buffer (run 17: -46.9 ps, +1.2 ps, 335)
   * - detailed route
     - 01:08
     - 0 violations in 62 minutes
   * - routed and extracted, before the ECO
     - 02:15
     - -38.0 ps (TNS -541.5), +3.4 ps; 0 pins outside their nets' guides
       (run 17: -42.7 ps (TNS -1,373.7), -6.9 ps)
   * - first ECO pass: repairs, estimate after them
     - 02:41
     - 1 clock buffer moved (68.3 ps at SS); 16 buffers removed, 355
       cells resized, 38 buffers for setup, 34 hold buffers; +17.5 ps,
       +10.0 ps; 625 cells changed, 16 removed, 1,403 nets routed again;
       0 pins outside their guides at the end
   * - first ECO pass: route
     - 04:04
     - 0 violations in 70 minutes
   * - first ECO pass: routed and extracted (``flow/eco_check.tcl``)
     - 04:11
     - ``repair: slow setup -15.8 ps`` (TNS -63.9), +7.3 ps; no slew or
       capacitance pin over
   * - second ECO pass: repairs, estimate after them
     - 04:41
     - 0 clock buffers moved; 4 buffers for slew, 5 removed, 12 resized, 5
       inserted for setup, 20 hold buffers; +30.5 ps, +10.0 ps; 54 cells
       changed, 5 removed, 119 nets routed again
   * - second ECO pass: route
     - 05:55
     - 0 violations in 62 minutes; 0 pins outside their guides at the end
   * - final stage: SS setup, FF hold on the extraction
     - 05:59
     - +24.3 ps, +7.8 ps (+16.5 ps at TT, +24.3 ps at SS); no slew or capacitance pin over
   * - GDS, hand-off views
     - 06:07
     - 
   * - sign-off
     - 06:58
     - SIGNOFF PASS (below)

The first ECO pass's stop at cd7d3ba
------------------------------------

The clock-pin slew step of 1240b60 selected one buffer on the routed
database, as on run 17's (``clkbuf_4_2_0_u_filter/g_lane[0].u_edge_filter.clk``,
68.3 ps at SS here against 62.8 ps in run 17), and set it at the centre of
its 14 loads. Legalisation then stopped the stage::

  [WARNING DPL-0006] Site aligned check failed (1).
   clkbuf_4_2_0_u_filter\/g_lane\[0\].u_edge_filter.clk
  [ERROR DPL-0033] detailed placement checks failed.
  Error: eco.tcl, 173 DPL-0033

The pass locks every cell that it did not change for legalisation, and it
judged a cell unchanged by its master alone. The moved buffer kept its
master, so it was locked where the step had set it, off the site grid.
37317f8 locks a cell only when its master and its location are both
unchanged. At 37317f8 the same buffer moved and legalisation placed it
(625 cells, the buffer among them, 4.8 um at most), and in the second pass the step
found no leaf net over 54 ps. 1240b60 had been shown only to select the
buffer, on run 17's final database, and not run through legalisation: a
weakness of that commit, which this run found.

The first pass's loss from its estimate to its route
----------------------------------------------------

The first pass ended its repairs at +17.5 ps of setup at SS on its estimate
and read -15.8 ps after its route: 33.3 ps lost, more than the 30 ps margin
of ``doc/spec.rst`` (Closure margins). The pass did not reach that margin
either: setup repair stopped at +28.6 ps, and the hold repair that follows
it cost 11 ps.

The 8 endpoints that failed after the route are all write-data pins of the
tile store's SRAM (``u_tile_store/u_memory.u_macro/wd_in[30]``, -15.8 ps,
and ``wd_in[19]``, ``[17]``, ``[15]``, ``[22]``, ``[51]``, ``[21]``,
``[16]``). The pins sit on the SRAM's west edge and need hold at FF, so
the pass's setup repair and its hold repair both worked on these paths:
after the setup repair the worst hold endpoint was ``wd_in[2]`` at
-15.0 ps, and the hold repair put in 34 hold buffers. In seven of the eight failing
paths the last cell is one of them, a ``HB4xp67`` delay cell; in the
eighth (``wd_in[51]``) a new one feeds an older BUFx2 hold buffer. The
three that were located stand 20 to 22 um north of their pins, where the
area at the pins is full. Extracted, each of the seven nets loads its delay
cell with 9.0 to 10.7 fF (5.0 fF of it the SRAM pin, the rest wire, 3.4 fF
of the wire's 5.0 fF coupling), and the cell then takes 191 to 199 ps with
218 to 256 ps of slew at the pin.

The pass's own estimate of these nets is not in its reports. A session on
its legalised database (``5_3_eco_placed.odb``), with the global-route
estimate and the routed extraction read over it as the pass reads them,
reads +15.1 ps at SS against the pass's +17.5: the same endpoints read
+40.1 to +67.3 ps there, with each delay cell loaded by the SRAM pin alone
(5.0 fF, 142 ps, 122 ps of slew), though the global-route estimate of the
same net, written on its own, holds 4.3 fF of wire. So in that session the
extraction, read over the estimate, left the nets that the pass had added
with no wire. Whether the pass's session, which estimates the nets that
it adds during its repairs, did the same was not shown; a cause of this
size, on nets that the extraction does not hold, fits the 33.3 ps. Over the
254 nets that the pass added, the global-route estimate written on its own
is close to the extraction (median ratio 1.06, 95th percentile 1.25).

The second pass, on the extraction, saw these nets as routed. For setup
it removed 5 buffers, the delay cells of the five worst pins, whose
paths then read +229.8 to +231.0 ps in the same kind of session, and
resized 12 cells; its hold repair then started at ``wd_in[17]`` (-9.7 ps)
and put in 20 hold buffers. Its estimate read +30.5 ps at SS and +10.0 ps
at FF. After its route the final stage read +24.3 ps at SS: the route cost the second pass 6.2 ps.

What is done with this: listed as open in ``doc/release.rst`` and the
README. The next step is to read, in the pass's own session, the load of
each net that it adds at an SRAM pin before and after the extraction is
read, and to estimate those nets from their global routes if it is
missing; no change was made in this run.

Sign-off
--------

``SIGNOFF PASS harissa_idec: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``, in 51 minutes at ``-j 10``,
with no other run beside it but the lock check below, which took under a
second. The lock check was not applicable there: run 22's
checkout lay in a folder beside which the locked limits are not found,
and sign-off reported that it had nothing to compare. The same check, run alone on this repository's checkout with
an identical ``signoff/`` folder (``signoff run signoff/harissa_idec.toml
--only lock``), passed: 2 of 2 items. That is a separate run, not part of
run 22's verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 22
   * - setup at SS
     - +9.4 ps
     - +24.3 ps (``u_filter/op_vertical`` to lane 1's
       ``s1_interior_ok``; ``runs/22-worst-paths.txt``)
   * - hold, worst corner
     - +6.8 ps at FF
     - +7.85 ps at FF (+16.5 ps at TT, +24.3 ps at SS), both modes
   * - clock-pin slew at TT
     - 59.4 ps
     - 48.9 ps (``u_token/u_coef_fifo.entries[1048]``), 0 of 16,116 pins
       over 60
   * - port skew, core clock, SS / TT / FF
     - 54.5 / 49.8 / 46.0 ps
     - 45.8 / 40.7 / 36.8 ps (0 of 30 over 62.5); fabric clock 39.8 ps at
       SS against 100
   * - sign-off's clock skew figure, SS
     - 
     - 108.5 ps, mean core clock arrival 396.9 ps
   * - RTL against the netlist
     - 16,130 of 16,201 registers
     - 16,130 of 16,201 registers, 152 of 152 outputs, 1,226 of 1,226
       macro inputs proved; 0 differences in 64 random runs of 20,000
       cycles; 71 compare points rest on the random runs
   * - equivalence with the synthesised netlist
     - 16,128 registers
     - 16,128 of 16,128 registers, 152 outputs, 1,226 macro inputs
   * - placed cells, cell area
     - 91,599, 13,478.8 um2
     - 91,702, 13,483.7 um2; 71.2% of the core less macros
   * - wire, vias
     - 697,149 um
     - 696,963 um, 1,074,063 vias; 0 router violations
   * - power, IR drop
     - 51.3 mW, 1.07%
     - 51.3 mW (35.3 mW of it the SRAMs' specified loads), 1.07% (7.5 mV)
   * - mutants, coverage
     - pass
     - 30 of 30 caught, 18 of 20 in control logic (survivors 93 and 100,
       as before); 96.9% of lines, 95.3% of branches
   * - hold buffers in all
     - 2,014
     - 1,874 inserted: 1,819 after the tree, 1 at global route, 34 and 20 in the
       two ECO passes; the second pass removed 5 delay cells again

DRC, LVS, electrical, routing, crossings, gate-level simulation, IR drop
and the rest pass, as in run 17. ``runs/signoff.csv`` holds the run's 16
recorded figures.

Own checks
----------

By ``make signoff``'s own run of ``make own-checks`` after sign-off, on
run 22's final database; ``make signoff`` then ended with an error, since
the clock tree check fails, as in run 17:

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
     - fail: clk_core 320.6 to 482.6 ps at SS, skew 162.0 ps; 106.9 ps of
       skew at FF; clk_fabric 244.8 to 338.5 ps, skew 93.7 ps (run 17:
       313.5 to 493.8, 180.3 and 110.6 ps)
   * - line-buffer latency
     - pass, 3 cycles on 552 reads in 10 cases

The clock tree's fourth attempt (1d8272e) narrowed the core clock's skew at
SS from 180.3 to 162.0 ps and its latest insertion from 493.8 to 482.6 ps
on the final extraction; its earliest insertion rose from 313.5 to 320.6
ps. The aims stay missed, and the row in ``signoff/pending`` now carries
run 22's figures; no further attempt is made.

``make line-buffer-slack`` was not run on run 22's database; its figure
(+281.4 ps) is run 17's. The bench at LANES = 4 and 8 was not run again;
the RTL and bench are those of 67e8c15, where it ran.

What was not run
----------------

``make release-check`` (``signoff run --release`` in a run of its own) was
not run on run 22's build. Sign-off and the own checks ended at 07:05 UTC,
and the release bars take about an hour alone (61 minutes in run 19); the
work session that ran run 22 ended before that could finish. Release 1.1
is therefore not declared: its candidate is 37317f8, and the release
check on run 22's build (``/var/cache/harissa_run22`` on this machine) is
the step left.
