Verification
============

The reference is the Python model in ``model/``, a bit-exact VP8 key-frame
decoder with alpha unfiltering that also gives the engine's pixel packets in
the order of the interface specification. ``make model-check`` compares it
with dwebp on every test image: Y, U, V and alpha must match byte for byte,
and every pixel must be sent exactly once. Frames that dwebp rejects (the
error cases and the short-partition cases) are judged against the model
alone. The test images are made by ``scripts/make_cases.py`` from synthetic
content, encoded with cwebp; token partitions are re-encoded by the model's
bool encoder, because cwebp has no option for them, and filtered alpha for the
horizontal, vertical and gradient methods is written by the generator, because
cwebp leaves raw alpha unfiltered. Four frames are written bin by bin with the
bool encoder instead: ``mode_bins_256x64`` and the three ``rate_`` frames of
``test=bin_rate``, whose tokens are written with the decoder's own contexts
over four partitions. The generator decodes each with the model and stops
unless every MB has the modes, token positions and token bins that it wrote.

Top-level bench
---------------

``tb/harissa_idec_tb.sv`` was written from the interface specification and
this specification only. It models the host, answers every request after a
random delay, applies back-pressure, and compares every kept pixel byte,
``tkeep``, ``tuser`` and ``tlast`` with the vectors; status packets are
checked apart. Sign-off runs it once per entry of ``design.json``. Sign-off
allows twelve runs, so an entry may chain tests
(``+test=late_answer,token_requests``), each with its own settings and cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - What it shows
   * - ``test=workload``
     - 256 x 64 with alpha
     - sustained rate, ``FIGURE mb_cycles`` and ``FIGURE lanes``, a status
       query in mid-frame
   * - ``test=modes``
     - four frames back to back, then 16 x 48 and 32 x 32
     - every luma, chroma and sub-block mode, both filters, skipped MBs,
       images one and two MBs wide (R13)
   * - ``test=partitions``
     - 8 partitions, one MB wide and 256 wide; dropped answers
     - answers at the slowest specified time (R2)
   * - ``test=wide``
     - 2,048 x 32 and 2,045 x 24, B_PRED in the last column
     - the right edge (R1)
   * - ``test=alpha_methods``
     - one frame per method
     - alpha unfiltering and its edge rules
   * - ``test=alpha_recovery``
     - a bad frame with alpha then a good one; a misplaced ``tlast``; a
       truncated two-MB frame with alpha; a core reset before the first
       alpha beat, with the old plane sent before and after the next
       configuration
     - alpha drain, error 4 and the owed-plane count (R5, R16)
   * - ``test=late_answer``
     - answers withheld across a core reset, an error and a normal frame
       end (a token refill and a prefetch the last MBs do not need), sent
       late with the old frame number, then the next frame
     - stale answers are dropped and the next frame decodes exactly (R15)
   * - ``test=token_requests``
     - 2, 4 and 8 partitions answered 0 to 200 fabric cycles late while the
       pixel port stops for 100 to 600 cycles; a two-row frame of skipped
       MBs sent again and again, answers 128 cycles late, ``tready`` high one
       cycle in ten (run after ``late_answer``)
     - no token tag is requested again before the last beat of its answer
   * - ``test=token_rate``
     - ``tokens_256x64_alpha``, about 632 token bins an MB, answers at once,
       ``tready`` always high (run after ``partitions``)
     - one bin a cycle above the budget: at least 0.98 bins in each decoding
       cycle that the transform does not hold, counted by a probe in the
       token decoder (``make bench-lanes`` builds only); without the probe,
       at most 25% more cycles an MB than bins
   * - ``test=bin_rate``
     - ``rate_i16_512x64`` (16 x 16 MBs, one to six tokens of DCT_0 to DCT_4
       in each of the 25 blocks, about 313 token bins an MB),
       ``rate_sparse_512x64`` (one token of +-1 in every block, 125 bins),
       ``rate_mixed_256x64`` (30% B_PRED, tokens of every category, about
       619 bins) and ``tokens_256x64_alpha`` (about 921 bins in the window,
       632 over the frame), all with alpha; answers 2 to 20 fabric cycles late, ``tready`` always high, no
       input gaps (run after ``alpha_methods``)
     - one core cycle a bin above the stage budget: the core cycles
       between the alpha packets of MB *mb_cols* and MB *mb_count* - 5 are
       at most 3% over the sum, over the MBs of that window, of each MB's
       token bins in the model or 512/LANES where that is higher. The
       window leaves out the first MB row, which has no above row, and the
       last four MBs.
   * - ``test=mode_bins``
     - 256 x 64 with alpha, every MB B_PRED with sixteen B_HU_PRED
       sub-blocks: 119 mode bins per MB
     - the mode parser's rate, against 512/LANES cycles per MB (R17)
   * - ``test=header_errors``
     - errors 1 to 3, each followed by a good frame; short partitions
     - error codes, the warning bit, unknown packets
   * - ``test=core_reset``
     - resets during an answer and during a stalled packet, a pulse of the
       shortest legal width
     - held beat, abort beat, reset status, first-cycle access (R3, R4)
   * - ``test=fabric_reset``
     - the same with the fabric reset; a fabric reset with a pixel packet
       open, and a core reset falling 1, 3 and 5 edges after
       ``rst_fabric_n`` rises, while the ports are still closed
     - streams stop, no frame done for the aborted frame (R4); no abort
       beat for a packet that the fabric reset has closed, and one reset
       status that reports both resets
   * - ``test=short_core_reset``
     - core reset pulses of the shortest legal width (4 ns), after a frame
       and in mid-frame, with the next configuration offered in the first
       fabric cycle after the pin rises
     - the beat waits for the FIFO clear and its frame decodes
   * - ``test=config_ahead``
     - trains of three frames (4 partitions, error 1 with alpha, alpha), each
       next configuration sent as soon as the host owes no answer; a status
       query and an unknown packet behind the first one; a core reset with a
       configuration parked
     - answers pass a parked configuration, one configuration ahead, the
       parked frame's cycle count, the alpha drain stopping at a parked
       frame's plane, two planes owed at a reset
   * - ``test=backpressure``
     - 75% ``tready`` low, slow answers, gappy input
     - flow control
   * - ``test=tall``
     - 16 x 16,383, flat: one MB column of 1,024 rows
     - the largest height, with 8,192 chroma rows
   * - ``test=first_warning``
     - first partition sizes in the frame tag set to 3, 0, 111 (the header
       and modes shift exactly 8 x 110 bits) and 98 (one bit short of
       8 x 97), with a clean frame after the first; 16 in a frame whose
       partition size table is bad
     - the warning bit for the first partition, at and just below its
       limit, and its absence after error 3
   * - ``test=one_byte``
     - one-byte first partitions, and one-byte token partitions used by
       several rows with two and four partitions, and as the last partition
     - partitions under two bytes decode from zeros, also after a row switch

For every reset, power-up included, the bench also checks the closing edges
of the interface specification: from the second ``clk_fabric`` edge after a
reset pin falls, both inputs' ``tready`` (and for ``rst_fabric_n`` the pixel
``tvalid``) are low, and after a legal ``rst_core_n`` pulse they stay low for
six more edges after it rises. The simulation has no metastability, so the
one-edge-later case of the specification is not exercised.

Each check of the bench was seen to fail on a bad input (a corrupted,
missing or extra beat, a dropped ``tvalid``, a wrong status field, a missing
abort beat, ports open during a reset, a hang). The bench judges nothing
before both resets have acted, so it also runs from random and all-ones
starts.

Unit benches
------------

Outside sign-off, ``make unit`` runs one bench per unit against the model:
the bin decoder on three real partitions (every bin, one bin a cycle), the
token decoder on twelve frames, the input parser on every case with
back-pressure and mid-frame reset, the transform on random and extreme
blocks, reconstruction on every mode and edge case at LANES 2, 4 and 8, the
loop filter's lanes on 50,000 random segments and on whole frames with a
cycle-by-cycle monitor of the line-buffer read path, the stream interface
with each reset alone in mid-traffic and the owed alpha planes across core
resets, the packer, the alpha unfilter, and the mode parser with its bool
decoder (every record against the model, and at most 128 cycles for an MB of
119 mode bins when nothing stalls). The input parser's bench also sends late
and stray data answers with old frame numbers.

``make bench-lanes LANES=N`` builds the top-level bench at another lane count,
with the options that sign-off gives Verilator, and runs every bench test
(``make bench-lanes4`` and ``make bench-lanes8`` for the two planned widths).
Each run's verdict, its rate and the units' cycles per MB (the ``stage`` lines
of ``BENCH_STAGE_COUNTS``) are gathered in ``rates.txt`` in the build
directory, which ``BENCH_LANES_ROOT`` or ``BENCH_LANES_DIR`` can move.

Above two lanes the rate is set by the round trip of the three MB buffers in
the tile store, not by the bin loops. The buffer of MB *n* comes back only
after reconstruction of MB *n*, the whole filter program of MB *n* + 1 (the
rows of its left MB are posted at the end), and the packer's two jobs: rows
12 to 15 of the MB above, then rows 0 to 11 of MB *n*. On ``mode_bins`` at
LANES = 4 this took 269 cycles for every two MBs: 114 in reconstruction
(16 x 5 + 8 x 4 for a B_PRED MB, plus the hand-over), 100 in the filter
program and its first post, and 55 in the packer's two jobs and the return of
the credit (8 of them waiting for the tile store). The mode parser decoded its 119 bins
per MB without a stall, and the frame ran at 133 cycles per MB. With four or
more pixels a cycle, reconstruction now starts an MB at once and holds only
its first tile word until the buffer is free, which takes about 15 cycles out
of the round trip. At LANES = 2 the MB start still takes the credit, and
reconstruction synthesised at LANES = 2 before and after the change was
proven equivalent with eqy.

.. list-table:: Cycles per MB before and after the change
   :header-rows: 1

   * - LANES
     - Budget
     - ``workload``
     - ``mode_bins``
   * - 2
     - 256
     - 220, unchanged
     - 227, unchanged
   * - 4
     - 128
     - 127, now 123
     - 133, now 126
   * - 8
     - 64
     - 111, now 108
     - 120, unchanged

No bench checks directly that reconstruction writes an MB buffer only after
the packer has freed it. At LANES 4 and 8 the change rests on the top-level
bench, which compares every pixel with the model, and on the reconstruction
unit bench, which passes at LANES 2, 4 and 8 but does not model the packer's
release. Every other bench test passes at LANES 4 and 8. LANES = 8 misses its 64
cycles, as the specification expects for LANES above 4: the filter program
and the packer keep the buffer round trip above 200 cycles for two MBs, and
``mode_bins`` runs at one bin per cycle, since its 119 bins exceed 64.
Both widths were run again at 67e8c15, whose RTL and bench are those of
release 1.0: at LANES = 4 all 12 bench tests pass at 123 and 126 cycles per
MB, and at LANES = 8 the workload runs at 108 and ``mode_bins`` fails at 120
against 64, the other 11 tests passing. At LANES = 8 the alpha stream alone
bounds the rate, since an MB's 256 alpha bytes arrive at 4 bytes per 2 ns
fabric cycle, 102.4 core cycles.

The tile store's request register (9b63164) moved every tile-store read
one cycle later at its client. The benches were run again on it with
``make bench-lanes`` and all pass at LANES 2 and 4; at LANES = 8 only
``mode_bins`` fails, as before:

.. list-table:: Cycles per MB at 9b63164, against 67e8c15
   :header-rows: 1

   * - LANES
     - ``workload``
     - ``mode_bins``
   * - 2
     - 219 (220)
     - 226 (227)
   * - 4
     - 121 (123)
     - 126 (126)
   * - 8
     - 108 (108)
     - 120 (120)

A first version in which the packer only waited the extra cycle for each
word gave 129 on ``mode_bins`` at LANES = 4, over its budget of 128 (the
test failed), and 113 on the workload at LANES = 8. The packer therefore reads a packet's
first word in its set-up cycle and the next group's first word with the
group's second or third row. A version that read the second word in the
header state released the MB buffer on every cycle that the header waited,
and the bench's ``modes`` test caught it (a luma packet of MB (0, 1) with
another MB's pixels).

``tb/unit/tile`` checks the tile store cycle by cycle against a model of the
specification (a write and a read of one word in adjacent cycles, by one and
by two clients, all four clients at once, resets in mid-write, and a random
run of 4,000 cycles on four seeds); a run that expects data one cycle after
the grant fails with 1,261 errors, as it must. The filter frame bench and the
packer's unit bench now expect data two cycles after the grant.

Five unit bench scripts printed FAIL and still exited 0, so ``make unit``
passed over a failing stream-interface bench while the reset copies were
being written (the pixel port's ``tvalid`` then fell a cycle after the
synchronised reset, and the bench saw old beats after a reset). They now
exit non-zero (70d9979).

Assertions in the RTL
---------------------

The copies of a request that select the tile store's write data, one per
64-bit row, are asserted equal to the request they stand for: the loop
filter's write and left-word selects in the filter sequencer (69ecb9e), and
reconstruction's and the alpha unfilter's write selects in those units and
again in the tile store (a649676). Only benches built with Verilator's
``--assert`` check them: the reconstruction and filter unit benches do;
sign-off's bench is built without it (its build command in run 11), so it
does not. Each was seen to fail on a bad input
at a649676, in a copy of the RTL changed by hand:

.. list-table::
   :header-rows: 1

   * - Change
     - Bench
     - Result
   * - reconstruction's row copies never cleared by a grant
     - reconstruction unit bench, LANES 2 and 4
     - assertion in ``reconstruction`` fails at 51 and 41 ns
   * - alpha unfilter's row copies never cleared by a grant
     - alpha unfilter unit bench, built with ``--assert`` for the probe
     - assertion in ``alpha_unfilter`` fails on all three seeds
   * - reconstruction's write select tied low at the tile store
     - filter frame bench
     - assertion in ``tile_store`` fails at 55 ns

The loop filter's assertion that an early tile read never shares a cycle
with a write (9b63164) was seen to fail in a copy of the RTL whose MB
program had a read added right after the write of word 7: it fails on the
eight frame bench cases at one pass (LANES 4 and 8) and cannot fire at two
passes, where reads and writes share the second pass.

The probe also showed that the reconstruction unit bench script prints
nothing when the simulation stops on an assertion (its result is taken by a
``grep`` that then finds no line); it still exits with a failure. The alpha
unfilter's unit bench is built without ``--assert``, so in ``make unit`` its
assertion is not checked; the top-level bench covers that unit.

Mutants
-------

Sign-off's mutant check passed at commit 11131f2 (with the reconstruction
fix of edaf20e applied). Four control mutants survived, and each was traced
to a difference that no port shows in any case the specification allows: an
extra write of above-context words that nothing reads before they are
rewritten, a clock gate that opens while the loop filter is idle, a branch of
the byte buffer that is only reached for a zero-byte partition whose first
bytes are always taken back to back, and a slot that also loads beats of a
dropped answer, which the next good beat overwrites before any is read.
While looking for tests for them, a real fault was found in the handling of
token partitions shorter than two bytes; its cases are in the
``header_errors`` run, and the fault is fixed.

The check at commit 728b3e8 passed again, with two new survivors. One let the
alpha unfilter hand an MB over while its last tile word still waited for the
tile store, so the packer could read a stale word; it was not caught because
the bench's alpha planes were flat where that word lies. The case
``alpha_ramp_256x128`` in the ``partitions`` run caught it then (on 14 of 16
bench seeds, since it depends on tile-store timing). At the current RTL it
catches it at LANES = 8 only (mutant 5 below). The other held the token decoder's clock gate open while idle; its
port outputs and the token decoder's own outputs were identical to the
unmutated design over 33 runs, so it was given no test. That is simulation
evidence, not a proof.

At the frozen RTL (1208029) the check passed with 93% of all mutants and 90%
of control mutants caught. Of its four survivors, two are the clock-gate
enables seen before (the token decoder's ``busy`` term and the loop-filter
sequencer's ``busy``), and one is the byte buffer's dropping gate of the
first check. The fourth (29) let the rest of a compressed packet cut by a
core reset reach the core. The bench missed it because the rest of its
answer looked like packets of unknown types, which are dropped. The
``core_reset`` run now fills the rest of such an answer with status-query
beats. The mutant fails it on all ten seeds tried, and sign-off's mutant
check at 866dc0d catches it, leaving the other three survivors.

None of the three changes a port output. Each only clocks registers whose
new contents nothing reads: the token decoder's or the loop filter's gate
held open while the unit is idle, or a token-buffer slot loaded with a beat
of a dropped answer, which the next kept beat overwrites before any of its
bytes is read. The top-level bench sees only the ports, because sign-off also
runs it on netlists and its design check fails a bench that reaches inside
the design, and the mutant check's proof of them does not finish at this
size. We therefore wrote the gating rule into the specification (section
"Clock gates") and check it in ``tb/unit/gating/run.sh``, which ``make unit``
runs. It binds ``clock_gate_checks.sv`` into the top-level bench and runs
``modes``, ``header_errors``, ``late_answer``, ``alpha_recovery`` and
``partitions`` with ``+idle_gap=200``, so the host waits 200 fabric cycles
after every frame done. The checks are:

* the gates of the token decoder, transform, reconstruction, loop filter and
  alpha unfilter are closed from frame done until the next configuration is
  taken (the token decoder after error 1, 2 or 3 aside, as the specification
  says),
* the token decoder's gate is open outside its idle state, and the loop
  filter's while its sequencer runs or an emit waits,
* a kept answer beat opens exactly one slot gate of its token buffer, and a
  beat of an answer dropped at a restart or stop opens none.

On the unmutated RTL all five runs pass. They check 15,541 cycles in 53 gaps
between frames and 34 beats of dropped answers (32 of them in
``partitions``). Each mutant was then applied by hand to a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sign-off bench, 12 runs
     - Gate checks
   * - token decoder, ``busy`` term of ``unit_enable`` stuck at 1
     - pass
     - fail in all five runs (gate open between frames)
   * - loop filter sequencer, ``state != IDLE`` in ``busy`` stuck at 1
     - pass
     - fail in all five runs (gate open between frames)
   * - token buffer, ``dropping`` stuck at 0 in the slot gate's ``!dropping``
     - pass
     - fail in ``late_answer`` and ``partitions`` (slot gate opened by a
       dropped beat)

Sign-off's mutant check cannot count these checks, so its result is
unchanged. ``signoff run --only lock,design,bench,mutants`` on eb30a85 with
the uncommitted RTL changes to the unit clock gates, the tile-store write
selects and reconstruction gave 100% of all mutants (30 of 30, one more
proved equivalent) and 90% of control mutants (18 of 20). The survivors are
93 (the loop filter sequencer's ``busy``) and 100 (the byte buffer's
``!dropping``). The token decoder's ``busy`` term was not drawn in that
draw. With the per-row request copies of a649676, the check passed in the
CI dry run of 1934bab and in both ``make signoff`` runs 12 and 13, with the
same two survivors.

At commit 3f4cc43 the check catches 29 of 30 mutants over all modules (one
more proved equivalent) and 18 of 20 in control logic. Mutant 90 dropped the
fabric reset of the pixel egress's open-packet flag. The ``fabric_reset``
run catches it with a fabric reset that cuts a pixel packet, after which
``rst_core_n`` falls 1, 3 or 5 edges after ``rst_fabric_n`` rises, while the
ports are still closed. The core reset event then comes before any beat, and
the mutant sends an abort beat for the packet that the fabric reset has
already closed ("stream still active during a fabric reset").

Three survivors remain, and none of them shows at the ports with the default
of two lanes. The draw numbers 94 and 102 became 95 and 103 at 5e0bee0,
whose token decoder and coefficient FIFO changes add mutants ahead of them;
the mutated lines are the same (``signoff run --only
lock,design,bench,coverage,mutants`` at b709ff7):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - 95, loop filter sequencer, ``state != IDLE`` in ``busy`` stuck at 1
     - The gate held open while idle, as above; the gating checks fail on
       it in all five runs.
   * - 103, token buffer, ``dropping`` stuck at 0 in the gate of slot 0
     - Dropped beats load the slot, as above; the gating check fails on it
       in ``partitions``.
   * - 5, alpha unfilter, ``~write_pending_q`` stuck at 1 in ``hand_over``
     - The MB is handed over in the third cycle of ``ALPHA_MB_END`` although
       its last tile word still waits. With two lanes the loop filter asks
       for the tile store only in the second pass of a program cycle, so
       never in two cycles in a row, and reconstruction has a word at most
       every 16 cycles. The last alpha word is therefore granted by that
       third cycle, and the mutant hands over in the cycle of the grant, one
       cycle early, with the word written to its own buffer. From four lanes
       on the filter can hold the store longer, and at LANES = 8 the
       ``partitions`` run fails on the mutant (byte 8 of an alpha row is
       0xcc, expected 0xac).

For each of the three, the mutant bench gave the same handshakes, in the same
cycles and with the same data, at all three ports as the unmutated design in
``partitions``, where mutant 5 hands over early twice. For 95 and 103 this
also held in ``late_answer``, ``modes`` and ``core_reset``, and for 5 in
``alpha_methods`` and ``alpha_recovery``. Sign-off runs only the design's
default of two lanes, so it counts all three as survivors.

Coverage
--------

Sign-off's coverage check passes at the frozen RTL: 96.9% of lines and 95.2%
of branches over all bench runs. It is part of CI from the freeze on.

Own checks
----------

The checks that sign-off does not make are scripts under ``scripts/``, run by
``make own-checks``: a four-state reset simulation of the netlist in Icarus,
a scan shift through every chain, the placed cell count against the planned
85,000 (within 10%), the SLVT share of the final netlist's cells (at most
28%, ``flow/vt_share.py``), the absence of the withdrawn 256x256 shape,
clock-tree skew and insertion, and the line-buffer latency from the loop
filter's unit bench. Each was seen to fail on a bad input. The SLVT check
fails on a netlist of one SLVT and one RVT cell (50%) and on one with no kit
cell. Synthesis runs the same script on its netlist, and a share over the
limit stops the flow there.

The scan shift check simulates the netlist with the kit's cell models, which
carry no delays, while the netlist's clock tree is made of buffers. Without
a delay, a flop whose clock passes more cells than its predecessor's takes
the value that the predecessor takes at the same edge; run 14's chains 7 and
8 failed so, one flop short (``runs/14-scan-ends-and-eco-parasitics.rst``).
The check therefore gives every flip-flop model a clock-to-output delay of
1 ps. Hold in shift mode is sign-off's timing check, not this one. With the
delay the check passes run 14's netlist and fails it with the scan enable of
one flop of chain 7 tied low (157 of 157 bits wrong on that chain).

Flow checks
-----------

Two checks of the flow's own stop a stage rather than report: the ECO's
second pass runs when ``flow/eco_check.tcl`` finds a violation on the first
pass's extraction (it wrote "repair" on run 17's routed database before the
ECO, and "clean" after it), and each ECO pass stops when
``flow/guides.tcl`` still finds a pin outside its net's guides after routing
such nets again. That count found 116 pins on 115 nets on run 17's
first-pass database, its bad input, and 0 on the second pass's routed
database (``runs/20-eco-guides.rst``); the stop itself has not been reached
on any database.
