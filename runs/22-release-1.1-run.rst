Run 22: ``make signoff`` for release 1.1 (not finished)
=======================================================

Run 22 is ``make signoff SIGNOFF_JOBS=10 HANDOFF_RUN=22 FLOW_THREADS=8`` of
1d8272e from a clean checkout with an empty build folder, on a 15-core Intel
Xeon at 2.00 GHz with 47 GB. It started at 22:38 UTC. It holds the ECO fix of
ec9bec8 (each pass routes again the nets whose guides miss a pin, pin access
before the incremental route ends, setup margin 30 ps), the clock tree's
gate-group trim and the 40 um clock-net span of 1d8272e. Later commits
change the ECO stage (1240b60, the clock buffer move for clock-pin slew) and
documents; no stage before the ECO has other inputs in them.

What it reached
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done at (UTC)
     - Figures
   * - synthesis, floorplan, power grid
     - 22:41
     - 
   * - placement
     - 23:06
     - 
   * - clock tree
     - 23:25
     - gate rounds 69, 15, 8 and 6 moves; 98 groups split off long
       clock nets; 1,819 hold buffers; setup -19.7 ps at SS after
       detailed placement, hold +8.7 ps at FF
   * - global route
     - 23:54
     - 0 overflow, 857,515 um; after repair setup -10.6 ps (TNS -166.9) at
       SS, hold +4.2 ps at FF, 1 hold buffer (run 17: -46.9 ps, +1.2 ps,
       335)
   * - detailed route
     - 01:08
     - 0 violations in 62 minutes
   * - first ECO pass: guides
     - 01:15
     - 0 pins outside their nets' guides (run 17: 1)
   * - first ECO pass: repairs, pin access, incremental global route
     - 01:40
     - see below; its route started at 01:40
   * - first ECO pass: its route, and all after it
     - not finished
     - 

The stages' figures at global route against run 17 and trial c1 are in
``runs/21-gate-group-trim.rst``. The first ECO pass (1d8272e's scripts,
which do not yet move a leaf clock buffer for slew) wrote::

  guides at the start: 0 pins missed by their nets' guides, 0 nets routed again globally, 0 pins missed after
  routed, extracted, before the ECO
    slow     setup WNS    -38.0 TNS     -541.5  hold WNS      8.7 TNS        0.0
    typical  setup WNS    308.4 TNS        0.0  hold WNS      7.5 TNS        0.0
    fast     setup WNS    480.9 TNS        0.0  hold WNS      3.4 TNS        0.0
  after the repairs, changed nets estimated from placement
    slow     setup WNS     17.5 TNS        0.0  hold WNS     22.4 TNS        0.0
    typical  setup WNS    352.1 TNS        0.0  hold WNS     16.8 TNS        0.0
    fast     setup WNS    504.9 TNS        0.0  hold WNS     10.0 TNS        0.0
  ECO: 624 cells added, resized or moved, 16 removed
  ECO: 1401 nets routed again
  guides at the end: 0 pins missed by their nets' guides, 0 nets routed again globally, 0 pins missed after

Before the ECO, run 17 read -42.7 ps of setup (TNS -1,373.7) and -6.9 ps of
hold at FF; run 22 reads -38.0 ps (TNS -541.5) and +3.4 ps. The pass's
setup repair stopped at +17.5 ps on its estimate, short of its 30 ps
margin; with the 5 to 18 ps that the ECO's route has cost so far, its
extraction may read a violation, and then the second pass runs.

What is left
------------

The run was stopped when the work on this record ended, in the first ECO
pass's route; the ECO stage's target (``5_3_eco.odb``) was not written, so
the whole ECO stage runs again. A ``make signoff`` with the same arguments in a
checkout of 1240b60 or later, with ``build/`` on the same folder, goes on
from the first stage whose target is missing: every earlier stage's content
stamp still matches, since no input of those stages changed. A target that
an interrupted stage left behind has to be removed first. ``make
release-check`` follows on its own, and release 1.1 is declared on the
commit whose run gives the figures.
