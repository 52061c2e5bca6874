Release 1.0
===========

Harissa-IDEC 1.0 is the design at commit 2271c4e, built at LANES = 2. Its
figures come from run 17, a ``make signoff`` of that commit from a clean
checkout on 8 threads (``runs/17-release-make-signoff.rst``). Sign-off gave
SIGNOFF PASS (28 checks pass, 6 have nothing to judge) at ``harissa_idec``. Of the project's own checks, five pass and
the clock tree check fails on its aims of 450 ps of insertion and 100 ps of
skew, so the block is not signed off on the project's own checks.

Note: a clean rebuild stopped
-----------------------------

Run 18, ``make signoff`` with the Makefile's defaults (8 flow threads) on a
clean clone of 5f238be (flow inputs equal to 2271c4e) with an empty build
folder, on a 15-core AMD EPYC machine with 47 GB, stopped after 2 h 47 min
in the second ECO pass, with no GDS and no sign-off verdict
(``runs/18-clean-rebuild-of-1.0.rst``)::

  eco2: repair: slow setup -6.5 ps
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_filter/lb_y_rdata\[137\]$_DFFE_PP_/QN' and net 'u_filter/_02315_' at grid (25365, 88065): found route to 2 pins, expected 3
  Error: eco.tcl, 72 RSZ-0074

Its first ECO pass read +11.1 ps of setup at SS on its own estimate and
-6.5 ps after its route, where run 17 (a 15-core Intel Xeon at 2.00 GHz)
read +15.2 and +9.4 ps. The figures differ from machine to machine from the
clock tree on, even at a fixed thread count. So a clean ``make signoff`` of
release 1.0 does not give SIGNOFF PASS on every machine: on that one it
gives no verdict. Release 1.0 stays declared on 2271c4e with run 17's
figures, with this note.

Release 1.1
-----------

Release 1.1 is commit 782b251 at LANES = 2. Its figures come from run 23
(``runs/23-release-1.1.rst``): ``make signoff SIGNOFF_JOBS=12
HANDOFF_RUN=23 FLOW_THREADS=14`` from a clean checkout of 782b251 with an
empty build folder, on a 15-core AMD EPYC machine with 47 GB, from
synthesis to the own checks in one command (2 h 21 min); both ECO passes
ran, and the second ran to its end.

- ``make signoff``'s sign-off: **SIGNOFF PASS** at ``harissa_idec`` (28
  passed; not applicable: frozen, antenna, rebuilt, levels, faults,
  record). Setup +8.9 ps at SS, hold +3.4 ps at FF, clock-pin slew 36.6 ps
  at TT against 60, port skew 59.7 ps against 62.5, RTL against the
  netlist 16,130 of 16,201 registers proved.
- ``signoff run --release`` (``make release-check``, alone on the same
  build): **SIGNOFF PASS** (29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults).
- Own checks: five pass; the clock tree check fails on its aims (332.2 to
  480.5 ps of insertion and 148.3 ps of skew at SS, against 450 and 100).

Run 22 (37317f8, whose flow inputs differ from 782b251 only in a comment of
``flow/settings.mk``) gave SIGNOFF PASS from ``make signoff`` on a 15-core
Intel Xeon with 8 flow threads, with +24.3 ps of setup and +7.85 ps of hold
(``runs/22-release-1.1-run.rst``); the release bars were not run on its
build.

What changed since 1.0: every ECO pass first routes again the nets whose
guides miss a pin and runs pin access before its incremental route ends,
with a setup margin of 30 ps (``runs/20-eco-guides.rst``); the ECO moves a
leaf clock buffer whose flops read over 54 ps of clock-pin slew at SS to
the centre of its loads (1240b60) and legalises a cell that it moved
(37317f8); the clock tree centres each gate's flops on the clock's mean, and
clock nets over 40 um get leaf buffers (1d8272e,
``runs/21-gate-group-trim.rst``); the release verdict's cause is found
(``runs/19-release-alone.rst``). The RTL, the bench and the constraints are
1.0's.

Note: a clean rebuild of 1.1
----------------------------

A clean clone of 782b251 with an empty build folder, built with the
README's command (``make signoff SIGNOFF_JOBS=12 HANDOFF_RUN=23
FLOW_THREADS=14``) and then ``make release-check`` alone on a 15-core AMD
EPYC (family 25, model 1, AVX2, no AVX-512) with 47 GB, gave SIGNOFF PASS
from both (28 and 29 passed; 2 h 41 min and 37 min). Its netlist equalled
run 23's (sha256 b1df3dd2...), and its figures parted from global route on:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Clean rebuild
   * - global route: wire; setup at SS after repair
     - 863,868 um; -16.1 ps
     - 860,375 um; -16.4 ps
   * - routed, before the ECO: setup at SS, hold at FF
     - -33.2 ps, -1.1 ps
     - -52.8 ps, -16.0 ps
   * - first ECO pass: estimate; routed
     - +13.2 ps; -6.2 ps
     - +5.2 ps; -12.3 ps
   * - final: setup at SS, hold at FF
     - +8.9 ps, +3.4 ps
     - +5.5 ps, +7.4 ps
   * - port skew, core clock at SS
     - 59.7 ps
     - 62.45 ps against 62.5
   * - fabric clock skew at SS (own check)
     - 94.8 ps
     - 118.2 ps, over the aim of 100

The verdict of 1.1 held on that machine with 5.5 ps of setup and 0.05 ps of
port skew to spare. Release 1.1 stays declared on 782b251. The builds parted
at the placement stage's mirroring (``runs/26-tile-store-register-and-repeat.rst``),
and the worst path of both ended at the tile store SRAM's write data behind a
hold cell, through the loop filter's write select, which the one core reset
register drove across the die. Both are changed after 1.1.

After release 1.1
-----------------

No release is declared after 1.1. 9ae40b3 changes only the ECO stages: each
pass's route keeps the wires of the nets that the pass leaves alone, where
up to run 24 it drew the whole design again (``runs/24-eco-wires.rst``).
Run 25, ``make signoff`` of 9ae40b3 on run 24's route (run 24 built the
stages before the ECO from a clean checkout of 668f893, whose flow inputs
before the ECO equal 9ae40b3's and 782b251's, on a 15-core AMD EPYC with 14
flow threads), gave SIGNOFF PASS (28 passed) with +30.6 ps of setup at SS, +9.5 ps of
hold at FF and 46.7 ps of port skew; ``signoff run --release`` was not
run on it.

A release 1.2 was attempted on b48714f, which registers the tile store
SRAM's inputs beside the macro, gives every unit its own reset register,
runs ``optimize_mirroring`` first after ``read_db`` so that builds repeat,
and removes the fabric clock's far-flop branch buffer. Run 27, ``make
signoff HANDOFF_RUN=27`` at the Makefile's defaults (14 flow threads, 12
sign-off jobs) from a clean checkout with an empty build folder on a
15-core AMD EPYC (family 25, model 1, no AVX-512), gave **SIGNOFF FAIL** in
2 h 25 min: 27 checks pass, and clocks fails on the core clock's port skew
at SS (68.3 ps against 62.5) and on clock-pin slew at TT (80.7 ps against 60
on two flops), both from a long-wire buffer of the clock tree builder's
clock-net repair on the core clock's trunk. Setup read +24.1 ps at SS and
hold +10.0 ps at FF; the first ECO pass closed setup after its route at
+15.9 ps. ``make release-check`` was not run. A second clean build beside it
matched every stage's DEF to global route. Release 1.2 is not declared
(``runs/27-release-attempt.rst``).

What is delivered
-----------------

The repository holds everything that builds the block: the RTL
(``rtl/``), the Python reference model, the top-level and unit testbenches,
the constraints of the functional and scan shift modes, the flow from
synthesis through the ECO stage to GDS, the sign-off configuration with its
locked limits and pending list, and the own checks. The documents are:

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - ``doc/spec.rst``
     - the specification, with its floorplan, clocking and budgets
   * - ``doc/interface.rst``
     - what is seen at the ports and registers
   * - ``doc/integration.rst``
     - the integration notes for the top level, with run 17's views compared
       by hand
   * - ``doc/rebanking.rst``
     - the line buffers on pairs of 256x128 macros, with run 17's figures
   * - ``doc/design_review.rst``
     - the review findings and the test or run that covers each
   * - ``doc/verification.rst``
     - the benches, assertions, mutants, coverage and own checks
   * - ``runs/``
     - the run records and table, run 17's layout picture, path excerpts
       and sign-off figures (``runs/signoff.csv``)

Views
-----

No built view is committed. ``make signoff`` builds the flow, then the
hand-off views from the final routed database, then runs sign-off and the
own checks. ``make handoff HANDOFF_RUN=17`` builds the views alone once
``build/flow/6_final.odb`` exists. They are written to
``build/flow/handoff/``. Each text view begins with a line that names the
commit and run, and ``manifest.txt`` lists the SHA-256 sum of every view.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``harissa_idec.gds``
     - the filled layout with the cell and SRAM layouts merged
   * - ``harissa_idec.lef``
     - the abstract: signal pins on M4 (west) and M5 (south and north),
       supply straps on M9
   * - ``harissa_idec_slow.lib``, ``harissa_idec_typical.lib``, ``harissa_idec_fast.lib``
     - timing models at SS, TT and FF, each written in a session of its own
   * - ``harissa_idec.v``
     - the routed netlist with scan
   * - ``harissa_idec_slow.spef``, ``harissa_idec_typical.spef``, ``harissa_idec_fast.spef``
     - parasitics, equal at the three corners, since the kit has one rule set
   * - ``harissa_idec.func.sdc``, ``harissa_idec.shift.sdc``
     - the constraints of both modes
   * - ``harissa_idec_pins.csv``
     - the pin order by edge, position and layer

What was run
------------

- ``make signoff`` at 2271c4e (run 17): synthesis to GDS, the hand-off
  views, and sign-off's full run with ``--record``, which gave SIGNOFF PASS. The
  stages up to the first ECO pass ran at 67e8c15, whose flow inputs are the
  same (the run record explains the move).
- ``signoff run --release`` on run 17's build, twice. Beside the ordinary
  sign-off run of ``make signoff``: SIGNOFF FAIL (equiv with 20 registers
  undecided, rtl with 682 registers and 142 macro inputs reported
  different). In a run of its own (run 19, ``runs/19-release-alone.rst``):
  **SIGNOFF PASS** (29 passed), with the same proofs as the ordinary run
  (16,128 registers against the synthesised netlist; 16,130 of 16,201
  against the RTL, 0 differences in 64 random runs). Beside the other run,
  the rtl check had read the RTL a third way (optimised) at a conflict limit
  of 100 instead of 3,000 and reported the registers that it could not pair
  as different; the netlist is the same file in all three runs.
- The own checks, by ``make own-checks`` on run 17's final database:
  four-state reset, scan shift through all 16 chains, the placed cell count
  (87,459, +2.9% against 85,000), the withdrawn shape (none in 17 inputs) and
  the line-buffer latency (3 cycles on 552 reads) pass; the clock tree
  check fails (313.5 to 493.8 ps at SS, 180.3 ps of skew).
- ``make line-buffer-slack`` on run 17's final database: worst +281.4 ps at
  SS.
- The hand-off views were compared by hand at seven pins and four ports
  (``doc/integration.rst``).
- The bench at LANES = 4 and 8 (``make bench-lanes4`` and ``make
  bench-lanes8``) at 67e8c15, whose RTL and bench are this release's: all
  12 tests pass at LANES = 4 (123 cycles per MB on the workload, 126 on 119
  mode bins); at LANES = 8 ``mode_bins`` fails at 120 against 64 and the
  other 11 pass, with 108 on the workload.
- CI (``make ci``) passed on a clean dry run of 67e8c15.

What was not run
----------------

- The kit has no LVS deck. Sign-off's LVS traces the GDS's metal and vias to
  the cells' pins, with the SRAMs as black boxes, and extracts no device.
- The SRAMs have abstract views at the typical corner only, so every timing
  arc through an SRAM, and the IR drop with the SRAMs' specified loads, are
  estimates.
- Dynamic IR drop and electromigration were not analysed.
- No silicon exists.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Best figure
     - Cause
   * - clock tree insertion and skew (own check)
     - 332.2 to 480.5 ps and 148.3 ps at SS, 103.3 ps at FF, run 23 (run
       22: 320.6 to 482.6 ps, 162.0 ps; run 17: 313.5 to 493.8 ps, 180.3
       ps)
     - four attempts are listed in ``signoff/pending``; the fourth (gate
       groups centred on the mean, 1d8272e) narrowed the skew at SS from
       180.3 to 162.0 ps on the final extraction
       (``runs/21-gate-group-trim.rst``, ``runs/22-release-1.1-run.rst``);
       the check's early and late arrivals under the SDC's derates take
       about 45 ps of the 100 ps aim; no further attempt is made
   * - rate at LANES = 8
     - 108 cycles per MB on the workload, 120 on 119 mode bins, against 64
     - an MB's 256 alpha bytes take 102.4 core cycles on the 32-bit alpha
       stream at 500 MHz, and the tile store's single port serves about 84
       accesses per MB
   * - end margins
     - +8.9 ps of setup at SS, +3.4 ps of hold at FF, 59.7 ps of port skew
       against 62.5, run 23; after 1.1, +30.6 ps, +9.5 ps and 46.7
       ps in run 25 (9ae40b3)
     - release 1.1's margins lie within the spread between machines: its
       second ECO pass lost 21.6 ps of setup and 6.6 ps of hold from its
       estimate to its route, which drew every net anew
       (``runs/23-release-1.1.rst``); since 9ae40b3 the route keeps the
       untouched nets' wires and run 25's second pass lost nothing, shown
       on run 24's route only (``runs/24-eco-wires.rst``)
   * - the ECO's estimate of the nets that it adds at SRAM write pins
     - 33.3 ps lost from the first pass's estimate to its route in runs 22
       and 24, 29.5 ps in run 25
     - new hold delay cells at the tile store SRAM's write-data pins, whose
       nets the pass estimates at 3.0 to 4.0 fF of wire and the route
       extracts at 3.5 to 5.7 fF; the second pass closes it
       (``runs/22-release-1.1-run.rst``, ``runs/24-eco-wires.rst``)
