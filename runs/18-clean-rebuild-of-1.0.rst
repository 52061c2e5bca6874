Run 18: a clean rebuild of release 1.0 that stopped in the second ECO pass
=========================================================================

Run 18 is ``make signoff`` with the Makefile's defaults (8 flow threads) on
a clean clone of 5f238be, whose flow inputs equal 2271c4e (release 1.0),
with an empty build folder, on a 15-core AMD EPYC machine with 47 GB. Run 17,
the release run, was made on a 15-core Intel Xeon at 2.00 GHz with 47 GB.

Run 18 stopped after 2 h 47 min in the second ECO pass, with no GDS and no
sign-off verdict, on the same net and grid as the second pass that was tried
on run 17's first-pass database::

  eco2: repair: slow setup -6.5 ps
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_filter/lb_y_rdata\[137\]$_DFFE_PP_/QN' and net 'u_filter/_02315_' at grid (25365, 88065): found route to 2 pins, expected 3
  Error: eco.tcl, 72 RSZ-0074
  make: *** [flow/flow.mk:212: build/flow/5_4_eco.odb] Error 1

So the sentence of release 1.0 that a clean ``make signoff`` gives SIGNOFF
PASS does not hold on that machine. Release 1.0 stays declared on 2271c4e
with run 17's figures, and with this note.

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS, hold at FF)
     - Run 17 (Xeon)
     - Run 18 (EPYC)
   * - clock tree: hold buffers
     - 1,657
     - 1,656
   * - global route, after repair
     - -46.9 ps
     - -14.9 ps (TNS -195.2), FF hold -3.8 ps
   * - routed and extracted, before the ECO
     - -42.7 ps, -6.9 ps
     - -59.9 ps (TNS -861.5), -7.6 ps
   * - first ECO pass, its own estimate
     - +15.2 ps, +10.0 ps
     - +11.1 ps, +10.0 ps (413 cells changed, 823 nets routed again)
   * - first ECO pass, routed and extracted
     - +9.4 ps, +6.8 ps
     - -6.5 ps (TNS -9.6), +5.0 ps
   * - second ECO pass
     - not run (the first pass's extraction was clean)
     - stopped, RSZ-0074

The figures differ from machine to machine from the clock tree on, even at a
fixed thread count, and the flow's last timing step was a pass that stops on
exactly the kind of database that needs it.

What run 18's databases show about the stop
-------------------------------------------

The net ``u_filter/_02315_`` joins ``lb_y_rdata[137]``'s QN to the next
flop's SI, a NAND2 beside them and ``u_filter/_25148_``, an inverter 55 um
east. The first pass resized that inverter from INVx1 to INVx2, and
legalisation moved it one site west, so its A pin went from x = 79.830 to
79.890 um to x = 79.776 to 79.836 um, across the gcell edge at 79.80 um. The
net's 19 guides are the same in ``5_2_route.odb`` and ``5_3_eco.odb``: the
first pass did not route the net globally again, although one of its pins
had moved. Run 17's databases, read again for this record, show the same
cell, move and guides. Why the first pass kept the guides, and the fix, are
recorded with the ECO's fix.
