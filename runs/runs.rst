Runs
====

One row per flow run that decided something, failed ones included. WNS and
TNS are setup at SS in ns; hold is the worst hold slack in ns; overflow is
global-route overflow; area is the standard-cell area in um2. Hold buffers
count the cells that hold repair inserted, and insertion and skew are those
of the core clock's flops at SS on the stage's own parasitics. A dash means
the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Hold buffers
     - Core insertion at SS (ps)
     - Core skew at SS (ps)
   * - 01-first-synthesis
     - 01f733b
     - synthesis, LANES 2, 4, 8
     - -
     - -
     - -
     - -
     - -
     - 13,600 (LANES 4)
     - -
     - -
     - -
   * - 02-first-placement
     - 9812d39 to bc8ffa5
     - placement (timing-driven runs stopped)
     - -1.303
     - -688
     - +0.025
     - -
     - -
     - 12,260
     - -
     - -
     - -
   * - 03-rtl-timing
     - bdecca7
     - placement and setup repair, ideal clocks
     - +0.000 (-0.631 before repair)
     - 0 (-246.5 before)
     - -
     - -
     - -
     - 11,400
     - -
     - -
     - -
   * - 04-cells-after-area-work
     - 3f8c769
     - synthesis, LANES 2
     - -
     - -
     - -
     - -
     - -
     - 11,420
     - -
     - -
     - -
   * - 05-clock-tree-and-global-route
     - 3f8c769
     - scan, clock tree, setup and hold repair, global route
     - -0.046
     - -0.173
     - +0.007 (FF)
     - 0
     - -
     - 14,228 after the tree
     - about 11,600
     - 349 to 636
     - 286
   * - 06-clock-tree-trials
     - 1ff0bc4 flow on run 05's placement
     - clock tree only, seven trials
     - -
     - -
     - -0.097 (SS, best trial, before repair)
     - -
     - -
     - -
     - none (no repair)
     - 307 to 486 (best trial)
     - 179 (best trial)
   * - 07-first-detailed-route
     - 3f8c769 RTL, run 05's tree
     - global route with repair, detailed route, fill, GDS, sign-off
     - -0.097
     - -0.351
     - -0.009 (SS), -0.008 (FF)
     - 0
     - 1 (routing)
     - 14,311
     - run 05's, and more after routing
     - run 05's
     - run 05's
   * - 08-make-signoff
     - c673774
     - make signoff from a clean checkout: GDS, hand-off views, sign-off
     - -0.087
     - -4.318
     - -0.012 (FF)
     - 0
     - 1 (routing)
     - 14,348
     - 11,707 after the tree, 1,229 more after routing
     - 451 to 639
     - 187
   * - 09-closure-trials
     - 69ecb9e and its trials
     - synthesis name checks, tree alone, timing-driven placement
     - -0.351 (placed, timing-driven)
     - -105.8 (placed)
     - -
     - -
     - -
     - 13,007 placed
     - 2,537 with delay cells against 5,604 (hold repair alone on run 10's tree)
     - 348 to 521 (own check's estimate)
     - 172
   * - 10-clock-tree-and-off-track-pins
     - 69ecb9e
     - placement, tree, global route with repair; detailed route stopped by DRT-0255
     - -0.018 (global route)
     - -0.613
     - -0.011 (FF)
     - 0
     - -
     - 13,748 after the tree
     - 5,596 after the tree, 942 more at global route
     - 324 to 495
     - 171
   * - 11-route-and-eco
     - 8554f91
     - detailed route; ECO stage crashed in the router; final, GDS and sign-off by hand without the ECO
     - -0.121 (sign-off)
     - -3.193
     - -0.008 (FF, one scan input)
     - 0
     - 0 (routing), DRC pass
     - 13,549 after the tree
     - 2,064 after the tree, 266 more at global route
     - 306 to 484
     - 178
   * - 12-closure-make-signoff (run 12)
     - c92358e, ECO and after at 2226625
     - ``make signoff`` to the end: sign-off FAIL (hold, clocks, two stale pending rows), electrical open
     - +0.005 (sign-off)
     - 0
     - -0.008 (FF, one tile-store write-data pin)
     - 0
     - 0 (routing), DRC pass
     - 13,514 final
     - 2,282 after the tree, 282 at global route, 198 in the ECO
     - 359 to 548 (tree stage); 357.8 to 621.5 (extraction)
     - 189; 263.7
   * - 12-closure-make-signoff (run 13)
     - run 12's route; ECO 9e719ee, after it cf5f44b, sign-off 4ff3854
     - ECO with a slew step on the placement estimate, then ``make signoff`` to the end: sign-off FAIL on a stale row, then SIGNOFF OPEN at a78c38c (slack, clocks, electrical open)
     - -0.009 (sign-off)
     - -0.020
     - -0.002 (FF, 3 endpoints at the alpha row SRAM)
     - 0
     - 0 (routing), DRC pass
     - 13,554 final
     - run 12's, 198 in the ECO, 353 more in its slew step
     - as run 12
     - as run 12
   * - 14-scan-ends-and-eco-parasitics
     - 098cda5 (stages before the scan stitch as run 13's); pending rows b99cf55
     - ``make signoff`` with two ECO passes: SIGNOFF OPEN (slack: one hold path; clocks: port skew); electrical passes
     - +0.014 (sign-off)
     - 0
     - -0.009 (SS, the ``scan_in[0]`` register)
     - 0
     - 0 (routing); 0 after each ECO route
     - 13,560 final
     - 2,362 after the tree, 399 at global route, 340 and 18 in the two ECO passes
     - 325 to 533 (tree stage)
     - 209
   * - 15-ungated-chain-starts
     - 21dc231 (stages before the scan stitch as run 14's)
     - ``make signoff`` with two ECO passes: SIGNOFF FAIL on a stale pending row (hold closed), clocks open (port skew)
     - +0.011 (sign-off)
     - 0
     - +0.008 (FF)
     - 0
     - 0 (routing); 0 after the second ECO route
     - 13,533 final
     - 2,363 after the tree, 503 at global route, 81 and 31 in the two ECO passes
     - 323.0 to 538.0 (extraction)
     - 215.0
   * - 15-ungated-chain-starts (trial t15)
     - 21dc231 with ``CLONE_GATE_SPAN_UM=110``
     - global route, then the first ECO's repairs
     - -0.014 (global route, after repair)
     - -0.098
     - +0.004 (FF)
     - 0
     - 0 (routing)
     - -
     - 1,970 after the tree, 281 at global route, 142 in the first ECO pass
     - 354.7 to 510.4 (global route, placement estimate)
     - 155.7
   * - 15-ungated-chain-starts (run 16)
     - 54b4741, from a clean checkout
     - detailed route, then the first ECO's extraction; stopped by the end of the session
     - -0.028 (routed and extracted, before the ECO)
     - -0.442
     - +0.001 (FF)
     - 0
     - 0 (routing)
     - -
     - 1,657 after the tree, 339 at global route
     - 353.5 to 489.0 (routed extraction)
     - 135.5
   * - 17-release-make-signoff
     - 67e8c15 through the first ECO pass, then 2271c4e, from a clean checkout
     - ``make signoff``, second ECO pass not needed: SIGNOFF PASS; own clock tree check fails its aims
     - +0.009 (sign-off)
     - 0
     - +0.007 (FF)
     - 0
     - 0 (routing); 0 after the ECO route
     - 13,479 final
     - 1,657 after the tree, 335 at global route, 22 in the ECO
     - 313.5 to 493.8 (extraction)
     - 180.3
   * - 18-clean-rebuild-of-1.0
     - 5f238be (flow inputs of 2271c4e), from a clean checkout, 15-core AMD EPYC
     - ``make signoff``: stopped in the second ECO pass (RSZ-0074), no verdict
     - -0.0065 (first ECO pass, extracted)
     - -0.0096
     - +0.005 (FF)
     - -
     - -
     - -
     - 1,656 after the tree
     - -
     - -
   * - 19-release-alone
     - run 17's build (2271c4e), 15-core Intel Xeon
     - ``signoff run --release`` alone: SIGNOFF PASS (29 passed)
     - +0.009 (sign-off)
     - 0
     - +0.007 (FF)
     - -
     - 0
     - 13,479 final
     - -
     - -
     - -
   * - 20-eco-guides
     - run 17's first-pass database, ec9bec8's ECO, 15-core Intel Xeon
     - ``make eco2 ECO2=always``: second pass to its end, 0 route violations
     - +0.025 (second pass, extracted; +0.030 on its estimate)
     - 0
     - +0.009 (FF)
     - -
     - 0
     - -
     - 38 in the pass
     - -
     - -
   * - 21-gate-group-trim
     - run 17's placement; trials c1 (1d8272e's tree without the 40 um span) and c2
     - clock tree and global route (c1); c2 stopped in global route
     - -0.0135 (c1, global route)
     - -0.125
     - +0.005 (FF)
     - 0
     - -
     - -
     - 1,756 after the tree, 227 at global route (c1)
     - 388.9 to 486.5 (c1, global route estimate)
     - 97.6 (c1)
   * - 22-release-1.1-run
     - 1d8272e from a clean checkout to detailed route, then 37317f8 (same flow inputs before the ECO); 15-core Intel Xeon
     - ``make signoff`` to its end, both ECO passes: SIGNOFF PASS; own clock tree check fails; ``--release`` not run
     - +0.0243 (final; -0.0106 at global route)
     - 0
     - +0.008 (FF)
     - 0
     - 0
     - 13,484 final
     - 1,819 after the tree, 1 at global route, 34 and 20 in the ECO passes
     - 320.6 to 482.6 (final)
     - 162.0 (final)
   * - 23-release-1.1
     - 782b251 from a clean checkout, one command; 15-core AMD EPYC, 14 flow threads
     - ``make signoff`` to its end, both ECO passes: SIGNOFF PASS; ``make release-check`` alone: SIGNOFF PASS; own clock tree check fails
     - +0.0089 (final; -0.0161 at global route)
     - 0
     - +0.003 (FF)
     - 0
     - 0
     - 13,506 final
     - 1,789 after the tree, 394 at global route, 102 and 16 in the ECO passes
     - 332.2 to 480.5 (final)
     - 148.3 (final)
   * - 24-eco-wires (run 24)
     - 668f893 from a clean checkout to detailed route, then 1dae046 (same flow inputs before the ECO); 15-core AMD EPYC, 14 flow threads
     - ``make signoff`` to its end, both ECO passes, every net routed again in each (the end of the incremental global route removed all wires): SIGNOFF PASS; own clock tree check fails; figures equal run 22's
     - +0.0243 (final; -0.0106 at global route)
     - 0
     - +0.008 (FF)
     - 0
     - 0
     - 13,484 final
     - 1,819 after the tree, 1 at global route, 34 and 20 in the ECO passes
     - 320.6 to 482.6 (final)
     - 162.0 (final)
   * - 24-eco-wires (trials x1, x2)
     - run 24's route; 9ae40b3's ECO in parts
     - first ECO pass with the untouched nets' wires kept: x1 crashed in its route (wires reordered by the extraction), x2 stopped on DRT-1231
     - +0.0175 (first pass's estimate)
     - 0
     - +0.010 (FF, estimate)
     - -
     - -
     - -
     - 34 in the first pass
     - -
     - -
   * - 24-eco-wires (run 25)
     - 9ae40b3 on run 24's route (stages before the ECO under equal content stamps); 15-core AMD EPYC, 14 flow threads
     - ``make signoff`` from the first ECO pass to its end, wires of untouched nets kept (1,431 and 54 nets routed): SIGNOFF PASS
     - +0.0306 (final; -0.0120 after the first pass)
     - 0
     - +0.0095 (FF)
     - 0
     - 0
     - 13,480 final
     - 1,819 after the tree, 1 at global route, 34 and 4 in the ECO passes
     - 324.5 to 482.8 (final)
     - 158.3 (final)
   * - 26-tile-store-register-and-repeat (builds a, b)
     - ea5a251, two clean checkouts side by side; 15-core AMD EPYC (family 25, model 1, no AVX-512), 7 flow threads each
     - global route: equal to scan stitch, parted at placement (``optimize_mirroring``)
     - -0.0118 and -0.0106 (global route, after repair)
     - -
     - -
     - 0
     - -
     - -
     - 1,820 and 1,819 after the tree
     - -
     - -
   * - 26-tile-store-register-and-repeat (run 26)
     - 9b63164 with 9223b28's scan stitch; same machine, 8 flow threads
     - global route
     - -0.0118 (after repair; -0.1101 before)
     - -0.1906
     - -0.0115 (FF)
     - 0
     - -
     - 24,017 after the tree
     - 1,339 after the tree, 233 at global route
     - -
     - -
   * - 26-tile-store-register-and-repeat (trials 26c to 26e)
     - run 26's placement with clock-tree port groups (not kept)
     - clock tree (26c to global route: -0.0141 after repair, hold -0.0043 at FF)
     - -0.0083 (26c, after the tree)
     - -0.0257
     - +0.0073 (FF)
     - 0
     - -
     - 24,019 after the tree
     - 1,345 after the tree, 318 at global route (26c)
     - -
     - -
   * - 27-release-attempt
     - b48714f, clean checkout, ``make signoff`` at the defaults; 15-core AMD EPYC (family 25, model 1, no AVX-512), 14 flow threads
     - ``make signoff``: SIGNOFF FAIL (clocks: port skew 68.3 ps at SS, clock-pin slew 80.7 ps at TT)
     - +0.0241 (final; +0.0159 after the first ECO pass)
     - 0
     - +0.0100 (FF)
     - 0
     - 0
     - 13,584 final
     - 1,331 after the tree, 294 at global route, 118 and 7 in the ECO passes
     - 286.6 to 473.1 (final)
     - 186.5 (final)
   * - 28-bin-loops
     - 20647a7 (a) and d7c9c52 (b), ``make place`` and ``make cts``, 6 flow threads
     - clock tree; bin loops after the tree at SS: token 1,163.2 (a) and 1,148.2 ps (b), mode 1,191.6 and 1,109.1 ps, target 1,050
     - -0.0123 (a), -0.0012 (b), after the tree
     - -0.137 (a), -0.002 (b)
     - +0.0099 (a), +0.0100 (b) (FF)
     - -
     - -
     - 24,022 (a), 23,914 (b) after the tree
     - 1,337 (a), 1,518 (b) after the tree
     - -
     - -
   * - 29-port-faults-and-bin-loops
     - clean checkout of f682e21, moved to 582ea37 (no flow input changed) before sign-off; ``make signoff`` at the defaults; 15-core AMD EPYC (family 25, model 1, no AVX-512), 14 flow threads
     - ``make signoff``: SIGNOFF PASS (28 passed); own checks: clock tree fails
     - +0.0307 (final; +0.0254 after the first ECO pass)
     - 0
     - +0.0100 (FF)
     - 0
     - 0
     - 13,624 final
     - 19 after the tree, 942 at global route, 259 and 9 in the ECO passes
     - 332.3 to 512.3 (final)
     - 180.0 (final)
   * - 30-bin-rate
     - clean checkout of 5e0bee0; ``make signoff`` at the defaults; 15-core AMD EPYC (family 25, model 1, no AVX-512), 14 flow threads
     - ``make signoff``: SIGNOFF PASS (28 passed); own checks: clock tree fails
     - +0.0311 (final; +0.0075 after the first ECO pass)
     - 0
     - +0.0100 (FF)
     - 0
     - 0
     - 14,542 final
     - 2,034 after the tree, 410 at global route, 259 and 12 in the ECO passes
     - 357.3 to 541.9 (final)
     - 184.7 (final)
