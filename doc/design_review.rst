Design review
=============

Reviewers who had no part in the plan read it before the RTL was written,
with only the requirements and the plan in hand. They worked concrete cases
through it and recomputed its budgets, and found R1 to R14. Each of those was
fixed in the plan before the RTL was written. R15 to R17 came from a second
reading of the plan after the RTL was begun (see below). Every finding has a
test or a run that covers it.
Bench runs are named by their plusargs (``tb/harissa_idec_tb.sv``), unit
benches by their folder under ``tb/unit``, and flow runs by their record
under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A B_PRED MB in the last column (x = W - 1, y > 0) read its above-right
       pixels from intra-row word 2(x + 1), which wraps to word 0 at
       W = 128 and is stale in narrower frames. The format wants four copies
       of pixel (-1, 15) there, and 127 on the top row.
     - serious
     - The last column replicates the pixel above its last column (127 on
       the top row) and never addresses word 2W.
     - bench ``test=wide`` (2,048 and 2,040 pixels wide, B_PRED in the last
       column); unit bench ``tb/unit/recon`` prediction edges against the
       model
   * - R2
     - With several token partitions and one request outstanding, every MB
       row start waited a full host round trip (about 50 core cycles, 210
       with a 200 ns DMA), so 128 cycles per MB failed on every row; worst
       at 16 pixels wide with 8 partitions.
     - serious
     - The token decoder holds a second request and buffer for the next
       row's partition, issued at row start; requests leave ahead of queued
       pixel packets; the host's answer time (100 ns) is specified.
     - bench ``test=partitions`` (one MB wide and wide, slowest specified
       answer, throughput printed)
   * - R3
     - A core reset alone in mid-packet dropped ``m_axis_pix_tvalid`` before
       the beat was taken, left the output packet without ``tlast``, parsed
       the rest of an open input packet as a header, and left both sides
       waiting.
     - serious
     - Framing state in the fabric domain, reset by ``rst_fabric_n`` only; a
       presented beat is held until taken; an open output packet is closed
       by one abort beat; the rest of an open input packet is dropped once
       the core leaves reset; a reset status follows.
     - bench ``test=core_reset`` (during a data answer, and during an output
       packet with ``tready`` low, then a new frame)
   * - R4
     - A one-way reset of the FIFOs cleared the core pointer while the fabric
       side compared against the old one (a duplicated beat, and up to three
       beats accepted and lost); a 1.25 ns reset pulse was missed by the
       2 ns clock about 37% of the time.
     - serious
     - Request and acknowledge handshake: the side entering reset closes its
       ports and freezes its FIFO half, pointers clear when both have
       acknowledged, ports reopen when both are out of reset, and the held
       request stretches short pulses.
     - bench ``test=core_reset`` and ``test=fabric_reset`` (each reset alone
       in mid-traffic, pulses of the shortest legal width, a transfer in the
       first cycle after each reset), ``test=short_core_reset``; unit bench
       ``tb/unit/stream`` with occupancy assertions
   * - R5
     - The alpha stream had no frame delimiter: after an error at MB 40 of a
       1,024-MB frame, the rest of that frame's alpha was taken as the next
       frame's alpha, silently, for every later frame.
     - serious
     - Each frame's alpha ends with ``tlast``; after an error the engine
       drains alpha to that ``tlast`` before frame done; a misplaced
       ``tlast`` is an alpha framing error.
     - bench ``test=alpha_errors`` (a bad frame with alpha, then a good one;
       a misplaced ``tlast``)
   * - R6
     - A unit whose clock gate enable was only its work condition never
       clocked during reset, so its counters kept their power-up values.
       Simulation from zero hides it.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - sign-off gate simulation from random and all-ones starts; the
       project's four-state simulation
   * - R7
     - The bin loop's compare and leading-zero counts need the product, so
       they cannot run beside it: about 1,127 ps at SS in LVT, 1,221 ps with
       derate and uncertainty, 29 ps left for wire.
     - serious
     - Carry-save compare beside split and range - split; both outcomes
       normalised before the bin; every cell between the token and mode
       loops' registers in SLVT, swapped again after each repair; no fence,
       since the placer keeps each loop together; a per-stage budget in the
       specification; placed target 1,050 ps; the fallback of one-bin
       speculation is not built.
     - ``make bin-loop-reports`` at SS on the placed and the final database
       (missed in run 30: 1,138.6 ps and 1,069.9 ps on the final
       extraction, both meeting the clock; listed in ``signoff/pending``);
       unit bench ``tb/unit/token`` against the model at one bin per cycle
   * - R8
     - The floorplan sketch stacked ``intra_row`` (84 um) and the tile store
       (46.8 um) in one column of a 132 um core and walled the die from
       south to north; pixel pins over the tile store left 91% of its M6
       tracks used.
     - serious
     - Each 84 um macro in its own column; at least 35 um of logic below the
       tile store; pixel pins over the packer; M6 is the layer over macros.
     - placement and global-route run with congestion map and layout
       picture under ``runs/``
   * - R9
     - Keep-outs and hold fixing were outside the area budget: 2 um halos
       everywhere took about 2,260 um2 and started the cells at 72% of the
       placeable area; the SRAM inputs' 50 ps of hold needs about five
       buffers an input.
     - serious
     - Halos only on pin edges; pinless edges abut the core edge or another
       macro; channels sized for registers and hold fixing; hold at the SRAMs
       planned with clock skew or buffers.
     - ``scripts/check_floorplan.py`` in CI (utilisation, keep-outs, pin
       sides, orientation); hold report at FF after the clock tree
   * - R10
     - Stage buffers in flops: a coefficient FIFO sized for a worst-case MB
       is 384 entries (6,912 flops), and an MB residual double buffer as
       much again, together 84% of the cell area that sets the outline.
     - serious
     - Sparse coefficient FIFO of about 64 entries with back-pressure (a
       128-bin MB has at most 42 nonzeros); residuals handed over per 4x4
       block; flops costed at 0.36 um2.
     - cell count by unit at first synthesis (``runs/``); bench
       ``test=workload`` throughput
   * - R11
     - Tile store accesses were given as about 60 per MB; the count is about
       80 (72 with the left MB's right columns in flops), over a single
       port's 64 at LANES = 8.
     - minor
     - Restated; LANES above 4 cannot raise the rate of images with alpha.
       As built, the count is about 84, 44 of them the loop filter's: the
       left MB's right columns in flops would save nothing, since the
       macro has no write mask.
     - unit bench ``tb/unit/filter`` access count per MB
   * - R12
     - The pixel stream was given as 43 beats and 69 cycles per MB step;
       five packets give 45 beats and 72 core cycles, plus requests.
     - minor
     - Corrected; still under 128.
     - bench ``test=workload`` (stream occupancy from ``mb_cycles``)
   * - R13
     - In images one or two MBs wide, the next MB's prefetch of
       ``above_ctx`` (and ``intra_row``) read a word before the current MB
       wrote it.
     - minor
     - The value written by the current MB is forwarded when the next MB
       reads the same column.
     - bench ``test=narrow`` (16 x 48 and 32 x 32)
   * - R14
     - Utilisation was undefined against sign-off's figure, which counts the
       macros (78% for this outline).
     - minor
     - Defined as standard-cell area over the core less the macros, measured
       by the project's own script; the outline at freeze follows this
       formula.
     - ``scripts/check_floorplan.py`` in CI; outline at RTL freeze

Second review
-------------

A second reading of the plan against the requirements, after the RTL was
begun, gave the cases below. Each was turned into a test and run on the
design as it stood, and the design was changed only where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R15
     - The host has taken a data request but not answered it when the core
       alone is reset, or when a frame ends with an error. The next frame
       starts, and the late answer, which does not name its frame, is
       parsed as that frame's data. On the RTL before the fix the next
       frame decoded none of its 448 beats (core reset) or 168 beats
       (error 3).
     - serious
     - The configuration carries a frame number chosen by the host, each
       request repeats it and each answer copies it. The engine drops data
       packets of another number and all data packets while no frame is
       open. Pending requests are discarded at frame done, and the token
       byte buffers start clean at each frame start, so a dropped answer
       leaves nothing waiting.
     - bench ``test=late_answer``; unit bench ``tb/unit/parser`` (late
       and stray answers)
   * - R16
     - Alpha after an error or a core reset. (a) A frame that fails after
       its alpha ``tlast`` has been taken would wait for a ``tlast`` that
       never comes. (b) A core reset after the configuration but before the
       first alpha beat leaves no alpha packet open, so nothing is dropped,
       and the next frame of the same size takes the old plane. On the RTL
       before the fix, (b) gave the next frame the old plane's alpha, or
       never took the old plane, depending on the host's order. Case (a)
       did not fail: errors 1 to 3 are found from the frame header and
       partition table before any MB or alpha is read, and an early
       ``tlast`` (error 4) makes the unfilter supply zero alpha and finish
       without draining.
     - serious
     - (a) No change; the rule that frame done waits only for a ``tlast``
       not yet taken is now written in the interface. (b) The fabric side
       counts the alpha planes owed (configurations with alpha less
       ``tlast`` beats taken), through core resets. At a core reset it
       drops every plane owed, up to their ``tlast`` beats.
     - bench ``test=alpha_recovery`` (both host orders for (b));
       unit benches ``tb/unit/stream`` (owed planes, early ``tlast``)
   * - R17
     - A B_PRED MB whose sixteen sub-blocks are all B_HU_PRED has 119 bins
       in the first partition. The mode parser spent a set-up cycle on each
       symbol and two cycles per MB besides, 141 cycles in all, over the
       128 of its stage at LANES = 4. Its loop had no timing budget of its
       own, although the last bin of a sub-block selects the ROM row of the
       next one.
     - serious at LANES = 4; at LANES = 2, as built, 141 is within 256
     - One bin a cycle with no set-up cycle: the next node and probability
       are formed for both outcomes of the bin, at a sub-block end from two
       ROM lookups (one per candidate left mode), and the record is handed
       off during the next MB's first bin. 119 cycles for such an MB. The
       mode loop has its own budget, SLVT and cluster (specification, "Bin
       loop"). At LANES = 4 the whole design then took 133 cycles per MB
       on this case, held by the loop of the three tile-store MB buffers.
       Reconstruction now takes a buffer's credit at the MB's first tile
       write rather than at its start when LANES is 4 or more, which gives
       126 (LANES = 2 unchanged, proved by equivalence).
     - unit bench ``tb/unit/mode`` (119-bin MBs, at most 128 cycles);
       bench ``test=mode_bins``; ``make bench-lanes LANES=4``

Review of the tile store register and the reset copies
------------------------------------------------------

The tile store's request register and the per-unit reset copies change how
the units meet the tile store, so the changed part of the specification was
read once more before the RTL, with only the requirements, that part and
the loop filter's access schedule in hand. The reading worked a write and a
read of one word in adjacent cycles, resets in mid-write, filter reads
beside the other clients' accesses, buffer hand-overs and both filter pass
counts through it cycle by cycle. Its cases without a fault are covered by
``tb/unit/tile``. R18 to R24 are the faults it reported, with what was found
when each was checked against the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R18
     - The plan gave each clock gate the enable "work pending OR ``rst``"
       while the unit's flops take the copy. An idle unit would then see one
       clocked reset edge fewer than the copy's length, none for a one-cycle
       reset, and keep stale credits into the next frame.
     - serious as written
     - The enable is work pending OR the unit's own copy, as the RTL has it
       (a unit's ``rst`` port is its copy), and the copies are clocked by the
       ungated clock. The handshake holds ``rst`` for the whole exchange, so
       a one-cycle pin pulse still gives a reset of several cycles. The
       plan's wording was corrected.
     - bench ``test=core_reset`` (a one-cycle core reset, then a frame);
       ``tb/unit/stream`` (one-cycle core and fabric resets);
       ``tb/unit/gating``
   * - R19
     - After a core reset alone, the ports would reopen when both sides are
       out of reset, before the FIFO pointers clear, so old pixel beats or a
       torn pointer could follow the reset status.
     - none in the design
     - The core-side ports are held closed by the handshake's freeze, which
       lasts until the clear has been exchanged, and by the stream
       interface's own copy after it. The plan now says so.
     - ``tb/unit/stream`` (resets with pixel beats in flight: abort beat,
       then reset status, nothing stale); bench ``test=core_reset``
   * - R20
     - If a filter program could hold once started, a read issued a cycle
       ahead of its program cycle would land while that program cycle waits,
       and the filter would load another client's data.
     - none in the design
     - A program never holds: emits are posted in the states after it. The
       plan now says so.
     - bench ``test=backpressure`` at LANES = 2, 4 and 8 (``make
       bench-lanes``), with the pixel port stalled
   * - R21
     - At LANES = 3 the filter runs two passes, about 195 cycles per MB
       against a budget of 171, and at LANES = 6 and 7 the filter and the
       tile store's 84 accesses per MB exceed 85 and 73 cycles.
     - serious at those lane counts (not introduced by this change)
     - None in this change. Measured and listed as misses beside LANES = 8
       (README, What is open).
     - ``make bench-lanes LANES=3``, ``LANES=5``, ``LANES=6``, ``LANES=7``
   * - R22
     - The tile store had no reset copy of its own in the plan, so its
       enables would be gated by ``rst`` a cycle before its clients, and a
       request granted in that cycle would be dropped.
     - minor
     - The tile store has its own copy, at the clients' depth.
     - ``tb/unit/tile`` (reset in mid-write, first access after reset)
   * - R23
     - Input ``tready`` can stay high for up to three fabric cycles after a
       core reset, while the request crosses.
     - none in the design
     - The interface already states that the beats taken in those cycles
       are lost with the frame.
     - ``tb/unit/stream``; bench ``test=core_reset``
   * - R24
     - "In the second pass of its program cycle" could be read as one
       program cycle late at two passes.
     - minor (wording)
     - The plan now says that the read goes in the second pass of its own
       program cycle, one clock cycle before where it went before, and
       lands at the same program edge.
     - ``tb/unit/filter`` frame bench at two passes; bench at LANES = 2
