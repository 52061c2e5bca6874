Run 21: the clock tree's balance between gated groups, judged at global route
=============================================================================

Run 21 holds two trials of the clock tree stage from run 17's placed
database (``4_place.odb``, 2271c4e's flow inputs), each taken through global
route with 4 threads on a 15-core Intel Xeon at 2.00 GHz, and judged there
against run 17's own global route by the same script (insertion and range of
the clock's flops, the ungated registers that hold the port registers, setup
and hold after repair, hold buffers, and clock-pin slew at TT). This is the
fourth and last attempt at the own clock tree check's aims of 450 ps of
insertion and 100 ps of skew at SS.

What the builder leaves
-----------------------

On run 17's tree, at the clock tree stage's estimate, the middle of each
gate's flops lay from 57 ps before to 53 ps after the core clock's mean at
SS (the clock fabric's FIFO gates sit on their own clock), and the final
extraction put each gate within about 10 ps of the same offset. The late
gates were mostly the token decoder's coefficient FIFO entries, the
transform's assembly rows, the alpha unfilter's row gates and one copy of the
token decoder's gate, whose clock inputs sit one buffer deeper than their
peers and, for the alpha rows, behind the builder's delay buffers; the early
ones were copies of the loop filter's, the transform's and the packer's
gates.

Trial c1: gate groups centred on the mean
-----------------------------------------

After the tree and the ungated trees' trim, each gate whose flops are
centred more than half a stage after its clock's mean takes its clock one
buffer higher (the buffer goes when it drives nothing else), and each one
centred more than half a stage before it gets a BUFx4 of its own ahead of
its clock input; rounds repeat until no gate moves, at most four; the
ungated trees are trimmed again after. The stage's log::

  cts: gate round 1: 55 gates raised one buffer, 13 given a buffer; worst gate centred -89.0 ps from its clock's mean before it
  cts: gate round 2: 7 gates raised one buffer, 10 given a buffer; worst gate centred -34.1 ps from its clock's mean before it
  cts: gate round 3: 0 gates raised one buffer, 1 given a buffer; worst gate centred +29.5 ps from its clock's mean before it
  cts: gate round 4: 0 gates raised one buffer, 0 given a buffer; worst gate centred +27.9 ps from its clock's mean before it

.. list-table:: At global route, SS unless named
   :header-rows: 1

   * - Figure
     - Run 17
     - c1
   * - core clock flops, insertion
     - 368.8 to 499.2 ps
     - 388.9 to 486.5 ps
   * - core clock flops, range
     - 130.4 ps
     - 97.6 ps
   * - core clock flops at TT, range
     - 96.5 ps
     - 76.4 ps
   * - ungated core registers, farthest from the mean
     - 58.2 ps
     - 49.6 ps
   * - fabric clock flops, range
     - 44.4 ps
     - 44.2 ps
   * - setup after repair
     - -46.9 ps (TNS -443.9)
     - -13.5 ps (TNS -125.3)
   * - hold after repair, FF
     - +1.2 ps
     - +4.6 ps
   * - hold buffers, tree + global route
     - 1,657 + 335 = 1,992
     - 1,756 + 227 = 1,983
   * - clock-pin slew at TT, worst
     - 56.7 ps
     - 56.7 ps (the same net)

None of the figures got worse, so c1 was kept (1d8272e). The range at
global route is not the own check's figure, which is read on the final
extraction: run 17 read 130.4 ps here and 180.3 ps there.

Trial c2 and run 22: clock nets over 40 um
------------------------------------------

Run 17's clock-pin slew of 59.4 ps at TT (60 at sign-off) sat on the 14
flops of one BUFx12 leaf net of the loop filter's lane-0 gate, which spans
41.4 um between its pins. Trial c2 was c1 with ``CLOCK_NET_SPAN_UM`` at 40
instead of 50, so that the tree stage's rule for long nets would give that
net leaf buffers of its own. Its tree split 98 groups of flops off long nets
against 58 and inserted 1,789 hold buffers; c2 was stopped in its global
route to free the machine once run 22 had started with the same setting
(1d8272e). Run 22's own global route (8 threads, run 17's placement, since
the stages before the tree are unchanged) then showed what the setting did:

.. list-table:: At global route, SS unless named
   :header-rows: 1

   * - Figure
     - Run 17
     - c1
     - Run 22 (c1 and 40 um)
   * - core clock flops, insertion
     - 368.8 to 499.2 ps
     - 388.9 to 486.5 ps
     - 394.8 to 504.7 ps
   * - core clock flops, range (TT)
     - 130.4 ps (96.5)
     - 97.6 ps (76.4)
     - 109.9 ps (89.6)
   * - fabric clock flops, range
     - 44.4 ps
     - 44.2 ps
     - 61.5 ps
   * - ungated registers farthest from the mean, core / fabric
     - 58.2 / 23.6 ps
     - 49.6 / 22.5 ps
     - 57.6 / 37.9 ps
   * - own check at SS on placement-estimated wires
     - 308.1 to 485.1 ps, skew 176.9
     - 333.9 to 477.4 ps, skew 143.5
     - 326.8 to 464.9 ps, skew 138.0
   * - setup after repair
     - -46.9 ps
     - -13.5 ps
     - -10.6 ps
   * - hold after repair, FF
     - +1.2 ps
     - +4.6 ps
     - +4.2 ps
   * - hold buffers, tree + global route
     - 1,992
     - 1,983
     - 1,820 (1,819 + 1)
   * - clock-pin slew at TT, worst
     - 56.7 ps
     - 56.7 ps
     - 56.7 ps (the same net)

The 40 um rule did not reach the net it was set for: the rule measures a
net between cell centres, where that net spans just under 40 um, and its
clock-pin slew did not change. It split other nets instead, which put their
flops one buffer later (the latest core flops 5.5 ps later than run 17, the
fabric clock's range 17 ps wider), while the own check's skew at this stage
still came out 5.5 ps narrower than c1's. Run 22 was already past the tree
when this was read, and ``flow/settings.mk`` enters every stage's stamp, so
the setting stays for run 22 and is listed here as a setting that missed its
aim. The comment beside it in ``flow/settings.mk`` says that at 40 um the
net gets leaf buffers of its own; that expectation did not hold, and the
comment was to be corrected once run 22 finished, since any edit of that
file runs every stage again. After run 22 it was left as it is, so that the
settings of the 1.1 candidate (37317f8) stay those of the repository, until
the next change to the flow's settings; the README lists it as open. The slew is taken up by the ECO instead (1240b60): a leaf buffer whose
flops read more than 54 ps at SS on the extraction moves to the centre of
its loads; on run 17's final database that step selects this one buffer
(62.8 ps at SS) and no other.

What the own check's figure holds
---------------------------------

The own check (``scripts/check_clock_tree.py``) reads the clock's insertion
and skew from ``report_clock_latency`` under the functional SDC, whose
on-chip variation derates clock cells and wires by 0.95 early and 1.05 late.
Its minimum is the earliest sink's early arrival and its maximum the latest
sink's late arrival. On run 17's final extraction at SS that was::

    313.5         network latency u_filter/lb_c_rdata[40]$_DFFE_PP_/CLK
            493.8 network latency u_alpha/rows_q[271]$_DFF_P_/CLK
    313.5   493.8 latency
            180.3 skew

where the same earliest flop's late arrival is 360.1 ps, so 46.6 ps of the
180.3 ps is the spread between the early and the late delay of one clock
path, and the late arrivals of the core clock's 15,061 flops span 133.7 ps
(360.1 to 493.8). The SRAMs' clock pins lie inside that span (413.1 to
468.6 ps). With a mean insertion near 430 ps, the derates alone take about
45 ps of the 100 ps aim. The check and its aims are kept as they are. On the
global route databases, by the same check on placement-estimated wires:
run 17 176.9 ps (308.1 to 485.1), c1 143.5 ps (333.9 to 477.4).
