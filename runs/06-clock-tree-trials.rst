Run 06: clock-tree trials on the placement of run 05
====================================================

Run 05 left the core clock with 286 ps of skew, 349 to 636 ps of insertion at
SS and about 11,600 hold buffers. We built the tree alone, without timing
repair, on the placed database of run 05 (RTL 3f8c769) with ``flow/cts.tcl``
of 1ff0bc4, which hangs the SRAM clock pins on the register tree, and tried
six changes. Each trial took about six minutes on two threads.

The count of buffer levels from the clock root to each flop shows the cause.
Most gated flops sit behind 9 to 16 buffers above their clock gate and 2 to
5 below it. The unit gates drive whole units (``u_parser`` 3,077 flops over
100 x 134 um, ``u_filter`` 2,949, ``u_recon`` 1,590), and the token and
transform gates feed further gates inside. The tree builder treats the 119
gates as macro sinks, builds a tree below each, and then balances the
latencies with delay buffers above the shallow ones::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 119 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 59 sinks.
    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0037] Total number of delay buffers: 71

Trials, core clock at SS, after the tree and before any repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion (ps)
     - Skew (ps)
     - Hold WNS SS / FF (ps)
     - Hold TNS FF (ns)
     - Clock cells
   * - flow as committed, with ``-balance_levels`` added (ignored)
     - 436 to 633
     - 197
     - -129.5 / -103.4
     - -65.3
     - 1,418
   * - gates cloned, one copy per 150 sinks
     - 424 to 734
     - 310
     - -135.1 / -130.9
     - -114.2
     - 2,071
   * - ``-no_insertion_delay``
     - 174 to 589
     - 415
     - -294.8 / -166.3
     - -82.2
     - 1,326
   * - both of the last two
     - 223 to 597
     - 373
     - -223.4 / -144.3
     - -133.2
     - 1,853
   * - nested gates moved to the root clock (86 gates)
     - 359 to 566
     - 207
     - -113.5 / -74.3
     - -67.2
     - 1,396
   * - nested gates moved, then gates cloned per 200 sinks
     - 301 to 521
     - 221
     - -105.5 / -103.5
     - -61.3
     - 1,947
   * - nested gates moved, then gates cloned per 400 sinks
     - 307 to 486
     - 179
     - -97.4 / -81.4
     - -46.2
     - 1,414

The installed tree builder ignores ``-balance_levels`` (``CTS-0132
-balance_levels is obsolete``), so the first row is the committed flow's tree.
Cloning the unit gates, 98 copies placed at
the centres of groups cut by median, made each gated branch shorter but gave
the balancer more macro sinks to pad, so skew and hold grew. Turning off the
insertion-delay model left the gated branches unbalanced. None of these three
went into the flow.

The second set of trials went at the cause. A gate whose clock comes from
another gate was given the root clock and the AND of both enables, which is
the same function (both enables are latched while the clock is low). Every
gated flop then has exactly one gate above it. The deepest branches are then
the unit gates of the parser and the loop filter, five levels below the gate
for about 3,000 flops each, and cloning the gates that drive more than 400
sinks (22 copies) shortens those. Together the two gave the lowest insertion
and skew and cut the hold TNS after the tree by 29 ns at SS and 19 ns at FF.
The latest pin is now an SRAM clock (486 ps), hung on the register tree one
buffer below a leaf net. Both changes were trial scripts on the database.
For the flow, moving the nested gates belongs in the RTL's clock-gate
instances, where equivalence is not in question, and cloning would be a
stage before the tree. Neither is in the flow yet.

The hold misses after the tree were also sorted by endpoint: 1,724 of 3,391
violating endpoints at FF are scan inputs (``SI``). The chains are stitched by
location only, so neighbours on different gates, with up to 200 ps between
their clock arrivals, are joined. Ordering each chain by clock-tree leaf as
well as by location should remove most of those, and is the next change to
the scan stage.
