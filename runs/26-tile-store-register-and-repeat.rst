Run 26: the tile store's request register at global route, and where two builds part
======================================================================================

Machine for every run here: 15-core AMD EPYC, family 25, model 1, no
AVX-512 (AVX2), 47 GB. Flow threads as given per run.

Two builds of one commit
------------------------

A clean rebuild of release 1.1 had read different figures from run 23 from
global route on, with the same commit and command. So two clean checkouts of
ea5a251 were built side by side with ``make global-route FLOW_THREADS=7``
(builds a and b, 02:38 to 03:22 UTC), and a DEF was written from each
stage's database (now ``make stage-digests``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Build a
     - Build b
   * - ``1_synth.v``
     - b1df3dd2f3b3
     - b1df3dd2f3b3
   * - floorplan, scan swap, power grid
     - 49e0e07bfe33, 21aef864734d, 4f9a8cae0e9d
     - equal
   * - global placement, gate copies, scan stitch
     - e11eb3b3c0ab, 8cc9976cc8ad, d07e5097cf66
     - equal
   * - placement (``4_place``)
     - 7941c504bdf9
     - a9ee03b7bfae
   * - clock tree (``5_cts``)
     - aa79fcf6c91f
     - 5ffecb63d128
   * - global route
     - 628c3cfda2c1; 855,888 um; -11.8 ps after repair
     - a756ee9388f5; 857,515 um; -10.6 ps after repair

The placement stages' logs were equal byte for byte ("Mirrored 33067
instances" in both); the two DEFs differ in the orientation of four cells
(``u_alpha/_3434_`` FS against S, ``u_filter/_28401_``,
``u_filter/carry[31]`` and ``u_filter/g_land_passes.hold[107]``), and
nothing else. From there the clock tree differed by one hold buffer (1,820
and 1,819) and global route by 1.6 mm of wire.

The placement stage was then run again on build a's scan-stitch database,
with a DEF after each command. Every command up to ``detailed_placement``
repeated in all ten runs; ``optimize_mirroring`` gave 4 results in 7 runs at
7 threads. At one thread it repeated only while nothing changed: an unused
3,000-character environment variable, or extra ``write_def`` commands
earlier in the script, each changed the result. With ``set_debug_level DPL
opt_mirror 1`` two runs held the same 85,316 candidate nets in a different
order at 48,963 positions. The command keeps the nets in a hash map keyed by
their addresses and sorts them by wire length alone, so nets of equal length
are taken in the order of their addresses in memory, and the earlier
commands of the process decide those. Run first after ``read_db`` in a
process of its own, it gave one result (76962c979b7a, 33,068 mirrored) in 7
of 7 runs at 1 and 7 threads, with the environment variable too. The clock
tree and global route stages, each run twice on one input at 7 threads,
repeated (DEF after each of the clock tree's 11 main commands equal,
route guides equal).

Fix (50d5975): the placement stage no longer mirrors; the clock tree stage
mirrors its input first after ``read_db``, and the global route stage does
the same for the clock tree stage's placement. With it the placement stage
gave 81ce113bd4f4 in 3 of 3 runs at 7 threads, and mirroring that database
first in a fresh process gave 76962c979b7a in 3 of 3, also with the corner
libraries read before ``read_db`` as the stage does. Mirroring costs about 2
s. Not shown: that the detailed route and the ECO stages repeat; that a
whole build now repeats (run 27's second build is the check).

Run 26: 9b63164 to global route
-------------------------------

``make global-route FLOW_THREADS=8`` of 9b63164 (the tile store's request
register, the loop filter's early reads, the packer's read-ahead and the
per-unit reset copies). The first attempt stopped in scan stitch::

   scan_stitch: no reset net u_stream/fabric_reset

The net now has ten loads and the timing-driven placement's buffering had
renamed it; 9223b28 seeds only the core reset and lets the fabric reset
settle from its pin (1,299 nets constant after 8 edges). Synthesis gave
86,391 cells (85,626 before; the request register is 264 flops).

No SRAM's write data depends on reset any more. A query of each macro
input's fan-in start points on the floorplan database
(``get_fanin -startpoints_only``) found no reset register behind any
``wd_in`` pin of the ten macros; the same query on run 25's database found
``u_stream/rst`` behind the tile store's ``wd_in`` (1,045 start points, one
of them the reset).

.. list-table:: Global route, run 24 (ea5a251's flow, old RTL) against run 26
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 26
   * - setup at SS after placement (ideal clocks)
     - -317.8 ps, TNS -101.8 ns
     - -186.9 ps, TNS -64.0 ns
   * - hold buffers after the tree
     - 1,819
     - 1,339
   * - setup at SS after the tree
     - -19.7 ps
     - -8.8 ps
   * - setup at SS after global route's repair
     - -10.6 ps
     - -11.8 ps
   * - hold at FF after global route's repair
     - +4.2 ps
     - -11.5 ps (``u_alpha/tile_wdata`` and line-buffer data pins)
   * - hold buffers at global route
     - 1
     - 233
   * - wire
     - 857,515 um
     - 853,658 um
   * - tile store ``wd_in``: worst setup at SS; hold cells in front of the pins
     - +3.8 ps; 196
     - +802.2 ps; 0
   * - tile store ``addr_in``: worst setup at SS
     - +82.8 ps
     - +921.6 ps
   * - cell area after the tree
     - 23,921 um2
     - 24,017 um2

Tile-store figures are from both global-route databases on placement
parasitics, read the same way. Hold at FF after global route is worse by
15.7 ps, on paths that the change did not touch; the ECO repairs hold on the
extraction.

The other nine macros' inputs, on run 25's final extraction at SS: every
write-data class goes through logic (muxes), and of those a hold cell sits
on a path with under 100 ps of setup slack only at ``u_token/u_prob_lo`` and
``u_prob_hi``. Their addresses read +63.5 and +67.9 ps behind one hold cell in
the parser (``hold16737``, 119 ps) that fixes hold to
``u_token/current_mode[68]`` and also lies on the address path, and three
of ``u_prob_lo``'s write-data pins read +95.4 ps. On run 26's global route
the worst paths through hold cells there read +821 ps (addresses) and +76.0
ps (``u_prob_lo`` write data). These are the probability store's set reads
in front of the bin loop, which the architecture fixes, so their inputs
were not registered; the item stays open. The line buffers' inputs were
left as they are (the 3-cycle bound), at +235.8 ps or more.

Clock tree trials for the port registers
----------------------------------------

A step after the tree's trims moved the core clock's port registers, found
by their paths from and to the ports, onto leaf buffers of their own, one
per group within ``CLOCK_GROUP_SPAN_UM``, and centred each group on the
clock's mean in rounds of one buffer up or one delay buffer more. On run
24's placement it took the 30 registers from 50.2 to 18.4 ps of the mean at
SS (placement parasitics). On run 26's placement it did not converge:

.. list-table::
   :header-rows: 1

   * - Trial
     - Groups
     - Port registers against the mean at SS
   * - 26c
     - 11 (14 registers left, read as behind clock gates)
     - -20.6 to +81.8 ps
   * - 26d (registers behind long-wire and far-flop buffers counted as on the tree)
     - 21
     - -72.4 to +98.5 ps
   * - 26e (scan chains begin and end on the stream unit's flops)
     - 11
     - -37.5 to +110.6 ps

The new RTL's ungated flops (reset copies, the tile store's request
register) had become chain starts and ends across the die, and in every
trial the rounds swung groups between a step up and a delay buffer (six
rounds, worst group +89 to -80 ps before each). The step was left out of
the release flow; the scan stitch keeps the chain ends on the stream unit's
flops (b48714f), where the tree's existing trim has held the port
registers at 45.8 to 62.45 ps. A port-register group held to 50 ps by
construction is not done.

The fabric clock: on run 25's final extraction its sinks spread 244.6 to
339.7 ps at SS (95.1 ps with the 0.95/1.05 derates, 61.9 ps of late
arrival). The latest were 24 south stream flops one buffer level deeper than
the rest: the far-flop rule had put three leaf buffers under
``clkbuf_leaf_9``, which then drove nothing else. Removing that buffer on
placement parasitics gave 73.8 ps. b48714f removes such a buffer on the
fabric clock (26c to 26e each removed one, ``clkbuf_leaf_10``); not on the
core clock, where a trial that did so everywhere raised hold buffers from
1,851 to 1,963 and the setup WNS after the tree from -19.7 to -38.0 ps.
