Run 07: first detailed route, GDS and sign-off
==============================================

Run: the clock-tree database of run 05 (RTL 3f8c769, flow of 1ff0bc4) taken
on by hand through the committed stages ``global_route.tcl`` (now with repair
on the routes), ``detail_route.tcl`` and ``final.tcl`` on 6 threads, streamed
to GDS by ``stream_gds.py``, and judged by ``signoff run`` on a checkout of
c673774, whose RTL is the same. The synthesis netlist given to sign-off is
that of run 08 (same RTL and synthesis script). Its purpose was to reach the
end of the flow an hour ahead of run 08 and show every class of violation.

Global route and repair on its parasitics, from the stage's report (ps)::

    after global route
      slow   setup WNS    -75.9 TNS    -4799.2  hold WNS     -9.4 TNS      -13.2
      fast   setup WNS    456.6 TNS        0.0  hold WNS    -30.8 TNS     -430.7
    after repair on the routes
      slow   setup WNS    -24.7 TNS      -56.2  hold WNS     -9.4 TNS     -194.6
      fast   setup WNS    459.8 TNS        0.0  hold WNS    -10.3 TNS      -46.2

The repair buffered 81 nets over their slew limit, resized 283 cells and
added 686 hold buffers. Pin access and the repair made the stage take 55
minutes; global routing itself took under three. Overflow stayed 0.

Detailed routing took 2 h 0 min on 6 threads (10.4 CPU hours, 15.2 GB at
peak). Violations after each pass: 41,608, 7,506, 5,949, 250, 3, then 1 for
the remaining passes. Wire length is 763,868 um with 1,172,933 vias, and no
antenna violation is reported (the kit has no antenna rules). The one left
is a spacing violation on M4 at the seam of the stacked probability SRAMs::

    violation type: Metal Spacing
        srcs: inst:u_token/u_prob_lo.u_macro net:u_token/prob_hi_rdata\[0\]
        bbox = (18.8560, 23.7600) - (18.8800, 23.8080) on Layer M4

The lowest pin of ``prob_hi`` sits at the top edge of ``prob_lo``, so its
wire runs within spacing of the other macro. The floorplan now leaves 1.08 um
between the two.

The final stage stopped at its first step, ``[ERROR DPL-0050] No fillers
found for RVTN``: rows take the implant of the cells beside a gap, and only
LVT fillers were listed. With fillers of all three flavours it placed them,
and then stopped again after its reports on a Tcl error in a wire-length sum
(``dbWire getLength`` returns a pointer in Tcl), which was removed. The
database, DEF, netlist and SPEF had been written before that point.

Sign-off on the result:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock, size, placement, grid, design, coverage, bench, gatesim,
       equiv, lvs, drc, macros, ir, mutants, parasitics, corners, power,
       exceptions, constrained, sdc, goals
     - pass. LVS traces metal and vias to the cells' pins (ASAP7 has no LVS
       deck). DRC ran on 76 of 378 windows, and 46,105 markers in 19 rules
       that stock blocks also break were not judged. Static IR drop at TT
       with the supplies ideal at the M9 pins: 1.08% on VDD, 1.05% on VSS
   * - structure
     - fail: the reserved ``m_axis_pix_tuser[2]`` (constant 0) and the
       unused ``s_axis_alpha_tkeep`` were not listed; both now are
   * - crossings
     - fail: entries by names that the routed netlist does not use; fixed
       in the configuration, and the check passes on this netlist
   * - slack
     - setup -97.3 ps at SS (15 of 34,014 endpoints, -0.351 ns in all),
       worst from ``u_filter/tile_we`` to the tile store's write data;
       hold -9.2 ps at SS (23 endpoints) and -8.4 ps at FF (21 endpoints)
   * - electrical
     - slew over 320 ps on 308 pins at SS, 13 at TT, 4 at FF; one output
       1.3% over its capacitance limit at FF
   * - clocks
     - clock-pin slew at TT 138 ps against 60 on 76 of 16,367 pins; port
       skew passes
   * - rtl
     - fail: 795 registers have no partner by name between the RTL and the
       routed netlist (342 in the RTL, 453 in the netlist), and 5,826 of
       15,879 next states and 377 of 1,226 macro inputs then differ or stay
       unmatched. Among the unmatched are state registers (``table_state``,
       ``phase``, ``status_kind_q``), which synthesis may re-encode, the
       loop filter's ``carry`` and the alpha unfilter's ``column_q``, whose
       RTL stores inverted values. Sign-off's ``equiv`` (synthesis netlist
       against routed netlist) passes, so the differences arise in
       synthesis. They have not yet been traced register by register; the
       likely fix is a synthesis that keeps state encodings and register
       names
   * - record
     - error: ``runs/signoff.csv`` had never been written; ``make signoff``
       now runs sign-off with ``--record``

Shift mode shows the same hold misses as the functional mode, and its setup
passes.

Next: an ECO stage on the routed database for the remaining setup, hold and
slew misses (repair on extracted parasitics, incremental route), and the
clock-tree changes of run 06, which should remove most of the hold repair.
