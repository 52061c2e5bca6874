Run 20: the ECO's guides, its route and its margin
==================================================

Run 20 is a set of trials on run 17's databases (2271c4e's flow inputs), on a
15-core Intel Xeon at 2.00 GHz with 47 GB: why the second ECO pass stopped
on RSZ-0074 in runs 17 and 18, the fix, the second pass run to its end on
run 17's first-pass database with ``make eco2 ECO2=always``, and where the
first pass loses setup between its estimate and its route.

Why the first pass kept the guides
----------------------------------

The global router places a cell pin in the gcell of the pin's preferred
access point when the database holds one, and in the gcell of its shape's
middle when it does not (the global router's pin search in the OpenROAD
version in use, read for this record). In an incremental global route it
routes a changed net again only when the gcells of its pins differ from
those it saw last; otherwise the net keeps its guides. The detailed router
writes access points for the pins it routes, and a cell that the ECO adds,
resizes or moves has none of its own until the next detailed route.

Run 17's first pass resized ``u_filter/_25148_`` from INVx1 to INVx2 and
legalisation moved it one site west: its A pin went from x = 79.830-79.890
um to 79.776-79.836 um. Judged by its shape's middle (79.806 um) the pin
stayed in the gcell east of the edge at 79.80 um, so the net
``u_filter/_02315_`` kept its 19 guides (equal in ``5_2_route.odb``,
``5_3_eco_placed.odb`` and ``5_3_eco.odb``). The ECO's route then gave the
pin an access point west of the edge. The second pass read that access
point, found that the guides reach two of the net's three pins, and
stopped in its first repair (``repair_design``, RSZ-0074). Run 18's first
pass made the same change to the same cell.

A check of every net's pins against its guides, by the router's own rule
(``flow/guides.tcl``), finds on run 17's databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Pins whose gcell no guide of their net covers
   * - ``5_2_route.odb`` (the route, before the ECO)
     - 1 (``u_alpha/hold15408/A``, a hold buffer of the global route stage)
   * - ``5_3_eco.odb`` (after the first pass and its route)
     - 116, on 115 nets: ``u_filter/_02315_`` and the inputs and outputs of
       the ECO's own hold, wire, fanout and rebuffer cells

The fix
-------

- Each pass starts in a session of its own (``flow/eco_guides.tcl``): it
  extracts the routed wires for the pass, then routes globally again every
  net with a pin that its guides miss. The router routes a net again only
  when it sees its pins change, so one input pin of each such net is cut
  from it before the incremental route starts and joined again after. The
  stage fails if any pin is still missed.
- Before its incremental route ends, the pass runs the detailed router's pin
  access (``pin_access``), so that new, resized and moved cells have access
  points, and the router judges their pins as the detailed route will; then
  it checks every net again and routes the missed ones once more.

Trials on the way, each stopped:

- The check and the new routes in the repair session itself, without
  loading every net's guides first: the router then held routes for the 115
  nets only and wrote no others back, and the repair stopped on RSZ-0074 on
  ``u_token/net6417``, whose route it now lacked.
- The same with an estimate that loads every net's guides first: the
  session's parasitics were then unusable for the repairs (EST-0104,
  "inconsistent parasitics state"). Hence the session of its own.
- The new routes after the extraction had been made in the repair session:
  the router removes the wires of each net it routes again, and the 115
  nets then read without their wires (fast hold +3.6 ps instead of +6.8 ps).
  Hence the extraction before the new routes, in the same session.

Where the first pass loses setup
--------------------------------

The ECO's route (``flow/eco_route.tcl``) removes every wire and routes the
whole design again on the guides. Keeping the wires of the nets that the
ECO left alone was tried again on run 17's first-pass database: the router
reported 1,393,213 violations at 30% of its first iteration and was stopped.
So every net is drawn anew, and the extraction that the repairs were judged
on no longer holds for any net. Comparing run 17's extraction before the
ECO (``5_3_eco_placed.spef``) with the one after its route, over the 32,418
nets of more than 0.5 fF present in both:

.. list-table::
   :header-rows: 1

   * - Change of extracted capacitance
     - Nets
   * - more than 5% either way
     - 14,299
   * - more than 10% either way
     - 6,435
   * - 1st / 5th / 25th / 50th / 75th / 95th / 99th percentile
     - -24.5% / -14.3% / -4.5% / -0.2% / +3.9% / +14.1% / +25.5%

The worst path lost 5.8 ps from the pass's estimate to its extraction in run
17 (+15.2 to +9.4 ps) and 17.6 ps in run 18 (+11.1 to -6.5 ps), where the
pass repairs setup to a margin of 15 ps. The margin is now 30 ps, which
covers both, so that one pass is normally enough; the second pass repairs
what is left when it is not, and now runs to its end.

The second pass on run 17's first-pass database
-----------------------------------------------

Run 17's ``5_3_eco.odb``, the database on which the second pass had stopped
in run 17, was put in a build folder of its own and the second pass made on
it with the fixed flow, forced since that database is clean. The scripts
were those of ec9bec8, except that the guides session read
``flow/guides.tcl`` before its fallback for a net with no input pin to cut
(it then cuts the driver) was added; no net here needed it::

  make eco2 FLOW_DIR=<folder>/flow ECO2=always FLOW_THREADS=8 -o <folder>/flow/5_3_eco.odb

The stage's lines::

  eco2: clean
  eco2: repair: ECO2=always
  guides at the start: 116 pins missed by their nets' guides, 115 nets routed again globally, 0 pins missed after
  routed, extracted, before the ECO
    slow     setup WNS      9.4 TNS        0.0  hold WNS     25.3 TNS        0.0
    typical  setup WNS    320.3 TNS        0.0  hold WNS     14.9 TNS        0.0
    fast     setup WNS    487.4 TNS        0.0  hold WNS      6.8 TNS        0.0
  after the repairs, changed nets estimated from placement
    slow     setup WNS     30.2 TNS        0.0  hold WNS     27.6 TNS        0.0
    typical  setup WNS    337.5 TNS        0.0  hold WNS     17.2 TNS        0.0
    fast     setup WNS    504.2 TNS        0.0  hold WNS     10.0 TNS        0.0
  ECO: 349 cells added, resized or moved, 1 removed
  ECO: 830 nets routed again
  guides at the end: 0 pins missed by their nets' guides, 0 nets routed again globally, 0 pins missed after

The repairs ran to their end with no RSZ-0074 (``repair_design`` found 2
slew violations; setup repair worked on 155 endpoints below the 30 ps
margin and reached +30.2 ps on its estimate; hold repair added 38 buffers).
With pin access run before its incremental route ended, the pass left no
pin outside its net's guides.

The pass's route (``flow/eco_route.tcl``, 8 threads beside other runs)
ended with 0 violations and 0 antenna violations in 61 minutes, and ``make
eco2`` ended with status 0. Read again after the route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17's first pass
     - The second pass on its database
   * - setup at SS: estimate, then extraction after the route
     - +15.2, then +9.4 ps (-5.8)
     - +30.2, then +25.1 ps (-5.1)
   * - hold at FF: estimate, then extraction after the route
     - +10.0, then +6.8 ps
     - +10.0, then +9.3 ps
   * - hold at TT after the route
     - +14.9 ps
     - +16.5 ps
   * - pins outside their nets' guides after the route
     - 116, on 115 nets
     - 0

The check of the final figures is ``flow/eco_check.tcl`` on the pass's
routed database (``clean``), and the pin count is ``flow/guides.tcl``'s.
One more thing was seen: the detailed router's pin access, run inside the
pass, leaves no net with wires in the pass's database (0 nets with wires
after it, 92,564 before), where run 17's first-pass route found 91,741 nets
with wires to remove. The ECO's route removes every wire and draws every net
anew in both cases, so the routed result does not depend on it; the pass's
incremental global route ended with no congestion reported.

The check that is seen to fail
------------------------------

``guides::uncovered_pins`` found 116 missed pins on run 17's first-pass
database, its bad input, and 0 on the second pass's routed database. The
stage stops when any pin is still missed after its new global routes; that
branch has not been reached on any database.
