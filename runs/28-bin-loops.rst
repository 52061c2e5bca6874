Run 28: the bin loops in SLVT, measured against their placed target
=====================================================================

Machine: 15-core AMD EPYC, family 25, model 1, no AVX-512 (AVX2). Six flow
threads. RTL of 20647a7 in both builds.

The specification built both bin loops in SLVT as one compact cluster, with
a placed target of 1,050 ps register to register at SS, but the flow mapped
every module from the three flavours by delay and never measured the loops.
Build a is the flow of 20647a7, ``make place`` from a clean folder. Build b
adds the bin-loops stage (d7c9c52) and was placed from build a's scan swap.
Both were then taken through the clock-tree stage.

Loops and flavour
-----------------

``flow/bin_loops.tcl`` names 213 registers in the token loop and 99 in the
mode loop. Between them lie 4,401 and 3,073 cells of the synthesized
netlist. Of these, 3,909 and 2,565 were swapped to SLVT:

.. list-table::
   :header-rows: 1

   * - Cells
     - LVT
     - RVT
     - SLVT
   * - netlist (``1_synth.v``)
     - 20.5%
     - 71.4%
     - 8.1%
   * - after the bin-loops stage
     - 20.0%
     - 64.5%
     - 15.6%
   * - build a, ``4_place``
     - 29.2%
     - 67.8%
     - 3.0%
   * - build b, ``4_place``
     - 27.2%
     - 62.2%
     - 10.6%

Repair changes flavours as well as sizes: the timing-driven placement and
the electrical repair took the block from 8.1% to 3.0% SLVT in build a, and
left 256 token-loop and 64 mode-loop cells off SLVT in build b before the
stage's own swap put them back. After the clock tree's setup and electrical
repair, 10 token-loop cells were swapped back.

Delay at placement
------------------

From ``make bin-loop-reports`` (``reports/bin_loops_place.rpt``), ideal
clocks, placement's parasitics estimate, before setup repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build a
     - Build b
   * - token loop, longest path (ps)
     - 1,367.5 (24.1 wire)
     - 1,211.7 (36.0 wire)
   * - token loop, worst setup slack (ps)
     - -189.8
     - -18.0
   * - token loop, endpoints over 1,050 ps
     - 212 of 213
     - 167
   * - mode loop, longest path (ps)
     - 1,339.4 (6.0 wire)
     - 1,102.6 (9.9 wire)
   * - mode loop, worst setup slack (ps)
     - -150.4
     - +90.8
   * - mode loop, endpoints over 1,050 ps
     - 83 of 99
     - 21
   * - block setup WNS, TNS
     - -189.8 ps, -66.6 ns
     - -168.1 ps, -27.9 ns
   * - cell area
     - 23,532 um2
     - 23,409 um2

In build a the token loop's longest path ran from ``pos[2]`` to
``current_set[51]`` through 8 LVT, 18 RVT and 3 SLVT cells, and it was the
block's worst path. In build b every cell of the loops' longest paths is
SLVT, and the block's worst path is reconstruction's DC sums. The token
path of build b (``bool_range_m1[0]`` to ``current_set[6]``) spends 124 ps
from clock to output of an SDFHx1, about 560 ps in the compare and carry
chain, and about 400 ps fanning the bin out through two buffer trees (up to
76 ps a stage) to the current set's multiplexers.

Delay after the clock tree
--------------------------

From the report on ``5_cts.odb`` with the tree propagated and placement's
estimate, after setup and hold repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build a
     - Build b
   * - token loop, longest path (ps)
     - 1,163.2 (36.5 wire)
     - 1,148.2 (35.4 wire)
   * - mode loop, longest path (ps)
     - 1,191.6 (3.6 wire)
     - 1,109.1 (10.1 wire)
   * - token loop, worst setup slack (ps)
     - -3.2
     - -2.8
   * - mode loop, worst setup slack (ps)
     - -1.9
     - +88.2
   * - block setup WNS, TNS at SS before repair
     - -307.0 ps, -98.5 ns
     - -329.6 ps, -58.3 ns
   * - block setup WNS, TNS at SS after repair and legalisation
     - -12.3 ps, -0.137 ns
     - -1.2 ps, -0.002 ns
   * - hold buffers
     - 1,337
     - 1,518
   * - cell area
     - 24,022 um2
     - 23,914 um2

Setup repair works on slack, not on the loops' own target, so it stops
once a loop's paths meet the clock. Both loops miss the 1,050 ps target in
both builds. Build b leaves setup repair far less to do, and its faster
loop paths take 181 more hold buffers. The SLVT share of the final netlist
(``make check-vt``) was not measured, since neither build was routed.

Cluster
-------

The placer already keeps each loop together. In build b the token loop's
cells lie in a box of 44 x 56 um beside the probability memories (90% of
them within 38 um of their centre), split by the above-context memory that
the floorplan puts in the middle of the token decoder's area. The mode loop
lies north of it, 90% of its cells within 23 um of their centre. Wire is 36
and 10 ps of the longest paths at placement and 35 and 10 ps after the tree,
against the 110 ps that the budget gives it, so a fence could gain at most
a few tens of ps while moving other cells out of its box. No region or group
was added.
