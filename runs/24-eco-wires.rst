Runs 24 and 25: ECO routes that keep the wires of the nets that a pass leaves alone
==================================================================================

Run 23 closed with +8.9 ps of setup at SS and +3.4 ps of hold at FF; its
second ECO pass lost 21.6 ps of setup and 6.6 ps of hold from its estimate
to its route with only 163 nets changed, and the stage's comment said why:
the ECO route removed every wire and routed the whole design again
(``runs/23-release-1.1.rst``). This work makes the ECO route keep the wires
of the nets that a pass does not touch.

All runs here are on a 15-core AMD EPYC machine with 47 GB, with 14 flow
threads.

Run 24
------

Run 24 is ``make route FLOW_THREADS=14`` at 668f893 from a clean checkout
with an empty build folder (18:00 to 18:53 UTC), then ``make signoff
SIGNOFF_JOBS=12 HANDOFF_RUN=24 FLOW_THREADS=14`` at 1dae046 in the same
folder (18:53 to 20:40). 1dae046 changes only the ECO stages' files
(``flow/eco_route.tcl`` keeps the wires that it finds and no longer removes
them all, ``flow/eco_route.sh`` starts the route again on DRT-1231, and
``flow/eco.tcl`` reports the estimated load of each net that a pass adds in
front of an SRAM pin), so the stages up to the route were kept under equal
content stamps.

Its figures equal run 22's (37317f8's flow inputs, a 15-core Intel Xeon
with 8 flow threads) at every stage that both read, and differ from run
23's (the same flow inputs, this kind of machine, 14 threads) from the
clock tree on. What makes run 23 differ from runs 22 and 24 was not found.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup, FF hold)
     - Run 23
     - Run 24 (equal to run 22)
   * - clock tree: hold buffers; after detailed placement
     - 1,789; -22.2 ps, +8.8 ps
     - 1,819; -19.7 ps, +8.7 ps
   * - global route, after repair
     - -16.1 ps, +2.9 ps
     - -10.6 ps, +4.2 ps
   * - routed and extracted, before the ECO
     - -33.2 ps, -1.1 ps
     - -38.0 ps (TNS -541.5), +3.4 ps
   * - first ECO pass: estimate after its repairs
     - +13.2 ps, +10.0 ps
     - +17.5 ps, +10.0 ps; 625 cells changed, 16 removed, 1,403 nets
       routed again
   * - first ECO pass: routed and extracted
     - -6.2 ps
     - -15.8 ps (``eco2: repair: slow setup -15.8 ps``)
   * - second ECO pass: estimate
     - +30.5 ps, +10.0 ps
     - +30.5 ps, +10.0 ps; 54 cells changed, 5 removed, 119 nets
   * - final extraction
     - +8.9 ps, +3.4 ps
     - +24.3 ps, +7.85 ps (+16.5 ps at TT, +24.3 ps at SS)

Sign-off of run 24: ``SIGNOFF PASS harissa_idec: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` (lock ran and passed);
clock-pin slew 48.9 ps, port skew 45.8 ps at SS, power 51.3 mW, IR drop
1.07%, cell area 13,483.7 um2, wire 696,963 um. Own checks: four-state,
scan shift (16 chains of 975 to 1,065 flops), cells, withdrawn shape and
line-buffer latency pass; the clock tree check fails on its aims (320.6 to
482.6 ps of insertion and 162.0 ps of skew at SS, 106.9 ps at FF).

The global route's end removes every wire
-----------------------------------------

Run 24's ECO route wrote ``nets with wires kept: 0; nets to route: 92744``
in both passes: 1dae046 kept no wire. Counted in its databases, the route
had wires on 92,506 of 92,680 nets (``5_2_route.odb``), the start of the
first pass still had them all (``5_3_eco_guides.odb``), and the pass's
output had none (``5_3_eco_placed.odb``, 92,918 nets). A session on
``5_3_eco_guides.odb`` that ran the pass's global-route steps one by one
counted the wires after each:

.. list-table::
   :header-rows: 1

   * - After
     - Nets with wires
   * - ``read_db``
     - 92,506
   * - ``global_route -start_incremental``
     - 92,506
   * - ``estimate_parasitics -global_routing``
     - 92,506
   * - ``pin_access``
     - 92,506
   * - ``global_route -end_incremental -allow_congestion``
     - 0

So the end of the incremental global route removes the detailed wires of
every net in the block, not only of the nets that it routes again, and
each ECO route of the incremental pass drew the whole design again,
whatever ``flow/eco_route.tcl`` did. 9ae40b3 detaches
the wires from their nets before each end of an incremental route and
attaches them again after it (``guides::detach_wires`` and
``guides::attach_wires`` in ``flow/guides.tcl``), in the pass and in the
global reroute of nets that miss a pin.

Trial x1: the extraction reorders the wires
-------------------------------------------

Trial x1 ran the first pass with the wires detached and attached again, on
a copy of run 24's build up to the route, with 4 threads. The pass repaired
as run 24's did (+17.5 ps, +10.0 ps; 625 cells, 1,403 nets) and then kept
the wires of 91,315 nets; its route had 1,429 nets to draw. In its first
iteration the router wrote ``Error2: bp.y() >= ep.y()`` lines and 17,746
``pin not visited`` errors, then ``Error: checkConnectivity break`` on net
after net, and crashed (``Segmentation fault``).

Every one of the 91,315 kept wires differed from the route's wire of the
same net: ``actx_addr[0]``'s had 37 entries in ``5_2_route.odb`` and 17 in
``5_3_eco_guides.odb``, with the router's patch rectangle gone and
instance-pin entries added. ``flow/eco_guides.tcl`` extracted the routed
database and wrote it afterwards, and the extractor had ordered each wire
for its own use. 9ae40b3 writes that database before the extraction; in
trial x2 its 92,506 wires were equal, entry by entry, to the route's.

Trial x2: DRT-1231 on an untouched pin
--------------------------------------

Trial x2 (both fixes, 14 threads, the same copy) kept 91,315 nets' wires and
routed 1,429. Forty per cent into its first iteration the router stopped::

    [ERROR DRT-1231] Pin u_stream/u_alpha_fifo.g_entry[7].storage_q[16]$_DFF_P_/SE does not have access point

on the scan-enable pin of a flop that the pass had not touched, as the kit
notes say can happen. ``flow/eco_route.sh`` started the route again with
that pin's net unrouted, but ``flow/eco_route.tcl`` did not find the
instance: it read the names as a Tcl list, which drops the backslashes that
the database keeps before brackets (the router's line has them). 9ae40b3
tries the name as read and with the backslashes put back.

The pass's estimate of the nets at the tile store's write-data pins
-------------------------------------------------------------------

Run 24's first pass reported, for the 16 nets that it added in front of an
SRAM pin, the load that its estimate gave them (``eco_macro_nets.rpt``,
1dae046). A session on its routed database (``5_3_eco.odb``) extracted the
same nets. The estimate does hold wire on them (runs/22 had asked whether
it did), but less than the route:

.. list-table::
   :header-rows: 1

   * - Nets
     - Driver
     - Wire, pass's estimate (fF)
     - Wire, routed and extracted (fF)
   * - 5 (``wd_in[46]``, ``[52]``, ``[81]``, ``[85]``, ``[126]``)
     - new ``BUFx6f`` from the slew repair
     - 5.31 to 5.72
     - 5.58 to 6.40
   * - 10 (``wd_in[2]`` to ``wd_in[30]``)
     - new ``HB4xp67`` hold cell
     - 3.04 to 3.98
     - 3.52 to 5.67 (``wd_in[19]``: 3.91 to 5.67)
   * - 1 (``u_token``)
     - new cell
     - 0.52
     - 0.43

The 8 endpoints that failed after the first pass's route are all write-data
pins of the tile store's SRAM (``wd_in[30]`` -15.8 ps, ``[19]`` -15.0,
``[17]`` -9.4, ``[15]`` -7.9, ``[22]`` -5.0, ``[51]`` -4.7, ``[21]`` -4.3,
``[16]`` -2.0), the same eight as in run 22; the worst hold endpoint there,
``wd_in[50]``, read +7.3 ps at FF. The hold cells' nets came out up to 45%
longer in wire than their estimate; the rest of that loss lies on the
paths' other nets, which that route drew anew. No change was made for
this.

Run 25
------

Run 25 is ``make signoff SIGNOFF_JOBS=12 HANDOFF_RUN=25 FLOW_THREADS=14``
at 9ae40b3 in run 24's build folder (21:13 to 22:48 UTC): the stages up
to the route were kept under equal content stamps, so it ran from the first
ECO pass on, on run 24's route. 9ae40b3's flow differs from the head of this
record only in a comment of ``flow/eco_route.tcl``. The hand-off views name
``9ae40b310013-modified``: the only file that differed from the commit in
that checkout was ``runs/signoff.csv``, which run 24's sign-off had written.

.. list-table::
   :header-rows: 1

   * - Stage (SS setup, FF hold)
     - Run 25
   * - first ECO pass: estimate after its repairs
     - +17.5 ps, +10.0 ps; 625 cells changed, 16 removed, 1,403 nets routed
       again (the same repairs as run 24's)
   * - first ECO pass: wires kept
     - 91,315 nets
   * - first ECO pass: route
     - start 1: DRT-1231 on
       ``u_stream/u_alpha_fifo.g_entry[7].storage_q[16]$_DFF_P_/SE``; start 2:
       DRT-1231 on ``u_token/u_coef_fifo.entries[1093]$_DFF_P_/SE``; start 3,
       with those two scan-enable nets unrouted too: 91,313 nets kept,
       1,431 routed, 0 violations, 6.1 minutes (19 minutes for the three
       starts, against 15.6 minutes for run 23's route of every net)
   * - first ECO pass: routed and extracted
     - ``eco2: repair: slow setup -12.0 ps`` (TNS -32.2), +7.8 ps (run 24:
       -15.8 ps)
   * - second ECO pass: estimate
     - +30.4 ps, +10.0 ps; 19 cells changed, 7 removed, 46 nets routed again
   * - second ECO pass: route
     - start 1: 92,696 nets kept, 54 routed, 0 violations, 4.8 minutes
   * - final extraction
     - +30.4 ps, +9.5 ps (+16.8 ps at TT, +22.7 ps at SS)

From each pass's estimate to its routed extraction, at SS setup and FF hold:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Setup: estimate, routed
     - Hold at FF: estimate, routed
   * - run 23, first (every net)
     - all
     - +13.2, -6.2 ps (19.4 lost)
     - +10.0, +3.3 ps
   * - run 23, second (every net)
     - all
     - +30.5, +8.9 ps (21.6 lost)
     - +10.0, +3.4 ps
   * - run 24, first (every net)
     - all
     - +17.5, -15.8 ps (33.3 lost)
     - +10.0 ps, not read
   * - run 24, second (every net)
     - all
     - +30.5, +24.3 ps (6.2 lost)
     - +10.0, +7.85 ps
   * - run 25, first (wires kept)
     - 1,431 of 92,744
     - +17.5, -12.0 ps (29.5 lost)
     - +10.0, +7.8 ps
   * - run 25, second (wires kept)
     - 54 of 92,750
     - +30.4, +30.4 ps (none lost)
     - +10.0, +9.5 ps

What this shows: with the untouched nets' wires kept, the second pass,
which changes few nets and sees the first pass's new nets extracted, ends
where its estimate ends. The first pass still loses most of its estimate
(29.5 of 33.3 ps on the same repairs), since that loss lies on the nets
that it adds at the tile store's write-data pins, which it estimates short
(above); so the second pass is still needed, and the flow's two passes are
what close setup with its 30 ps margin. Whether one pass is enough on other
routes was not tried.

Sign-off and own checks
-----------------------

``make signoff``'s run on run 25's build: ``SIGNOFF PASS harissa_idec: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
(lock ran and passed). ``signoff run --release`` was not run on it. Its
``--record`` wrote ``runs/signoff.csv``, which now holds run 25's figures
(release 1.1's are in that file at 782b251).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (every net routed again)
     - Run 25 (wires kept)
   * - setup at SS
     - +24.3 ps
     - +30.6 ps; the worst path runs in the token unit, from
       ``u_token/u_bin_decoder.prob[6]`` to ``u_token/current_set[81]``
       (``runs/25-worst-paths.txt``)
   * - hold at FF, TT, SS
     - +7.85, +16.5, +24.3 ps
     - +9.5, +16.8, +22.8 ps
   * - clock-pin slew at TT
     - 48.9 ps
     - 46.6 ps (0 of 16,116 pins over 60)
   * - port skew, core clock, SS / TT / FF
     - 45.8 ps at SS
     - 46.7 / 41.6 / 37.6 ps against 62.5 (0 of 30 over); fabric clock
       41.2 ps at SS against 100
   * - RTL against the netlist; equivalence
     - 16,130 of 16,201; 16,128 of 16,128 registers
     - 16,130 of 16,201; 16,128 of 16,128 registers
   * - cell area, wire, power, IR drop
     - 13,483.7 um2, 696,963 um, 51.3 mW, 1.07%
     - 13,480.1 um2, 696,997 um, 51.3 mW, 1.07%

Own checks by ``make own-checks`` in the same command: four-state (690
samples, none unknown), scan shift (16 chains of 975 to 1,065 flops), cells
(87,459 placed, +2.9%), withdrawn shape and line-buffer latency (552 reads,
3 cycles) pass; the clock tree check fails on its aims, at 324.5 to 482.8
ps of insertion and 158.3 ps of skew at SS and 105.4 ps at FF (run 24:
320.6 to 482.6 ps, 162.0 ps, 106.9 ps), as listed in ``signoff/pending``.

Not run on runs 24 and 25: ``make release-check``, ``make
line-buffer-slack`` and the LANES = 4 and 8 benches. CI (``.ci/run``, which
runs ``make ci``) passed in a clean dry run of 9ae40b3 with an empty home
folder.
