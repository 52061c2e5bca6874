Harissa-IDEC specification
==========================

Harissa-IDEC decodes WebP lossy still images: VP8 key frames in 4:2:0, with an
optional alpha plane, up to 2,048 pixels wide. It is one flat block,
``harissa_idec``, on ASAP7 with ten SRAM macros. The core runs at 800 MHz and
the three streams at 500 MHz on a fabric clock that is asynchronous to it. The
VP8 Data Format and Decoding Guide governs every decoding rule. The WebP
Container Specification (section "Alpha") governs alpha unfiltering. Where An
Analysis of VP8 differs from the guide, the guide wins.

The host protocol, the ports and every packet are in the interface
specification (``interface.rst``). This document describes how the engine
works inside, the budgets it was sized to, and its floorplan and clocks.

Decode flow
-----------

The host hands the engine one frame at a time and the engine pulls the bytes
it needs. The first partition holds the modes of the whole frame ahead of all
token data, and the token partitions follow one another, so no fixed push
order could feed the mode parser and the token decoder without a frame-sized
buffer. The engine therefore issues data requests (offset, length, tag) as
status packets, and the host, a plain DMA, answers each with a data packet.

A frame goes through these steps:

1. The configuration packet gives the frame length and the alpha settings.
2. The input parser requests the first bytes of the frame, checks the frame
   tag, start code and sizes, and decodes the frame header with its own bool
   decoder. It writes the coefficient probabilities (defaults plus updates)
   into ``prob_lo`` and ``prob_hi``, reads the partition size table and
   computes the dequantisation factors and filter strengths of each segment.
3. The parser decodes the MB modes into a FIFO that runs ahead of the token
   decoder.
4. The token decoder requests its partitions and decodes the tokens of each MB
   at one bin per cycle into the sparse coefficient FIFO.
5. The transform turns coefficients into residual blocks, reconstruction
   predicts and adds them and writes the MB into the tile store, and the loop
   filter filters it there.
6. The output packer sends the pixels that have become final, together with
   the unfiltered alpha of the same MB.

MB row *y* takes its tokens from partition *y* mod *N*. The token decoder
holds two requests: the refill of the current partition and the first bytes
of the next row's partition, which it asks for when a row starts. At the end
of a row it saves the current partition's bool-decoder state and offset and
carries on from the prefetched buffer, so a row change costs no round trip as
long as the host answers within 100 ns.

Pipeline and throughput
-----------------------

Every stage works on one MB at a time with valid/ready handshakes between
stages. In steady state each stage must finish an MB within 512/LANES cycles
(128 at LANES = 4). The token decoder and the mode parser are the exceptions:
each runs at one bin per cycle, so an MB of more than 512/LANES bins takes one
cycle a bin there. A B_PRED MB has at most 119 mode bins, which fits the
budget up to LANES = 4.

A frame can mix MBs above and below the budget, so each MB is allowed the
larger of its token bins and 512/LANES cycles. The coefficient FIFO and the
queue of MB records let the token decoder run ahead over MBs of few bins
while the transform and reconstruction work through them at their own rate,
but a dense MB that follows a long run of such MBs waits once those buffers
are full. On ``tokens_256x64_alpha``, whose window holds MBs of 25 bins and
of about 2,700 bins, an MB takes 997.8 core cycles at LANES = 2 against
921.3 bins and 1,050.0 allowed MB by MB, and 933.1 at LANES = 8 against
941.2 allowed (``test=bin_rate`` in ``make bench-lanes`` at 5e0bee0).

The sign-off figure is ``mb_cycles`` x ``lanes`` of at most 512 on the
sustained workload with alpha.

.. list-table:: Stage budget at LANES = 4 (cycles per MB)
   :header-rows: 1

   * - Stage
     - Work per MB
     - Cycles
   * - mode parser
     - up to 119 bins for a B_PRED MB (segment 2, skip 1, luma 1, sub-blocks
       16 x 7, chroma 3), one bin a cycle with no set-up cycle, the record
       handed off during the next MB's first bin
     - bins, at most 119
   * - token decoder
     - one bin a cycle
     - bins
   * - transform
     - 24 blocks (25 with Y2), column and row passes overlapped, 4 pixels a
       cycle
     - about 100
   * - reconstruction
     - 384 pixels at 4 a cycle, sub-blocks in order
     - about 100
   * - loop filter
     - a fixed program of 33 steps, LANES edge segments a cycle
     - 101
   * - output packer
     - 45 beats a step (5 headers, 40 rows) at 500 MHz, plus requests
     - 72 core cycles of port time
   * - alpha
     - 256 bytes at 4 bytes a fabric cycle
     - 102 core cycles of port time

The tile store serves about 84 accesses per MB on its single port, 44 of
them the loop filter's. Keeping the left MB's right columns in flops saves no
access, because the 64x256 macro has no write mask and the left words must be
read, modified and written back anyway. At LANES = 8 the
budget would be 64 cycles, below both the tile store and the alpha stream, so
LANES above 4 cannot raise the rate of images with alpha.

Bin loop
--------

The bin decoder is the block's critical loop. Each cycle it splits the range
with the current node's probability, compares the value with the split,
renormalises and selects the next node of the token tree. We build the compare
as one carry-save reduction: the bin is the sign of
256 x value - 1 - (range - 1) x p, computed beside split and range - split.
The leading-zero counts and shifts of both outcomes are computed before the
bin is known, and the two candidate probabilities of the next node are chosen
ahead from the current token's eleven probabilities, which are held in flops.
The bin then only steers final 2:1 multiplexers. The value window holds at
least 16 bits beyond the 8 under compare and is refilled a byte at a time
outside the loop, so a bin never waits for input.

The loop must close in 1,250 ps less 38 ps of uncertainty and 5% of derate at
the slow corner, which leaves 1,154 ps of path. The placed target is 1,050 ps
register to register at SS.

.. list-table:: Bin loop stage budget at SS (ps)
   :header-rows: 1

   * - Stage
     - Budget
   * - clock to output of the state flops
     - 50
   * - partial products and carry-save reduction of (range - 1) x p
     - 250
   * - split and compare sign (carry propagation)
     - 200
   * - both outcomes normalised (subtract, leading zeros, shift)
     - 300
   * - bin steering and next-node select
     - 100
   * - setup of the state flops
     - 40
   * - wire
     - 110
   * - total
     - 1,050

If the placed loop misses its target after the RTL has been restructured, the
fallback is to speculate one bin ahead with a product for each outcome.

The mode parser closes a loop of the same kind with the first partition's
bool decoder (``partition_bool_decoder``), which computes the bin as the token
loop does. The parser holds the symbol, node, sub-block and probability under
decode in flops, and for both outcomes of the bin it forms the next node and
probability ahead. An inner node takes its probability from the current
symbol's row, which for a sub-block mode is read from the mode probability ROM
at an address held in flops. A leaf takes the first probability of the next
symbol. At the end of a B_PRED sub-block that is column 0 of the next
sub-block's row, read for both candidate left modes: the leaf for a 0 and, at
nodes 10 and 16, the leaf for a 1. The bin then only steers final 2:1
multiplexers, and no symbol or sub-block boundary costs a cycle. The mode loop
has its own budget on the same terms as the token loop: 1,154 ps of path at
the slow corner, and a placed target of 1,050 ps register to register with
the parser's next-state select in the last 100 ps.

Both loops are named in ``flow/bin_loops.tcl`` by their registers, which
the flow and the loop report share. A name that matches no flop stops both.

.. list-table:: Bin loop registers
   :header-rows: 1

   * - Loop
     - Registers
   * - token
     - the bin decoder's probability (``u_bin_decoder.prob``), value window,
       range - 1 and bit count (``bool_window``, ``bool_range_m1``,
       ``bool_count``); the walk's node, position, category, extra-bit index,
       magnitude, first-token flag, block, block address and plane type; the
       left and above flags; the current set and its tag
   * - mode
     - every flop of ``partition_bool_decoder`` (range - 1, value, filled
       bits); ``mode_prob``; the parser's node, symbol, sub-block, running
       and hand-off flags, left modes and above modes

Every cell on a path from a loop register to a loop register's data input,
the registers included, is swapped to its SLVT twin after the scan swap
(stage ``bin-loops``). This covers the mode probability ROMs, whose
addresses come from the sub-block and the left and above modes. Repair
swaps flavours and adds buffers, so the swap runs again after placement's
electrical repair and after the setup repair of the clock tree, global
route and ECO stages. Hold buffers keep their flavour. The rest of the
block is mapped from all three flavours by delay. The loops are not fenced:
the placer keeps each one together beside its memories and its wire is a
small part of the path (``runs/28-bin-loops.rst``).

``make bin-loop-reports`` reports each loop's longest register-to-register
path at SS, as data arrival less the launch clock's arrival with the SDC's
derates, and the loop's worst setup slack. It is written for the placed
database and for the final one with its extraction, and ``make signoff``
runs it. The target is reported, not enforced, and both loops miss it. On
run 30's final extraction the token loop reads 1,138.6 ps and the mode loop
1,069.9 ps, with 22.8 and 19.2 ps of wire, so the miss is in the logic, and
both meet the clock (+31.3 and +89.6 ps of setup). The plan's fallback of one
bin of speculation is not built. The miss stands in ``signoff/pending``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Users
   * - ``prob_lo``, ``prob_hi``
     - fakeram7_128x64
     - one context per word (type x 24 + band x 3 + context, 96 words);
       ``prob_lo`` holds probabilities 0 to 7, ``prob_hi`` 8 to 10; words
       96 to 103 hold each partition's saved bool-decoder state and offset
       between MB rows
     - parser writes, token decoder reads
   * - ``above_ctx``
     - fakeram7_256x32
     - words 0 to 127: above nonzero flags of each MB column; words 128 to
       255: bottom sub-block modes of each MB column
     - token decoder and mode parser through one arbiter
   * - ``intra_row``
     - fakeram_256x128
     - unfiltered bottom row of each MB column: word 2x luma, word 2x + 1 U
       and V
     - reconstruction
   * - ``lb_y_lo``, ``lb_y_hi``, ``lb_c_lo``, ``lb_c_hi``
     - fakeram_256x128
     - the four pending deblocking lines, see below
     - loop filter
   * - ``alpha_row``
     - fakeram_256x64
     - previous alpha row, 8 bytes a word
     - alpha unfilter
   * - ``tile_store``
     - fakeram7_64x256
     - MB buffers, strips and alpha MBs as 4x4 tiles
     - reconstruction, loop filter, alpha unfilter, output packer

Every macro sits behind a wrapper (``sram_DEPTHxWIDTH``) with its own
behavioural model, since the kit ships empty stubs for some shapes. The
models read the old word on a write and hold their output while idle. No
design logic relies on the held output.

Line-buffer rebanking
~~~~~~~~~~~~~~~~~~~~~

The memory release withdrew the 256x256 shape on which the two deblocking line
buffers were planned. Each buffer is now a pair of 256x128 macros that forms
the same 256-bit word: the word at column x times 2 plus the row pair holds
the even row of the pair in the ``lo`` macro and the odd row in the ``hi``
macro. Luma keeps rows 12 to 15 of each MB of the row above, chroma rows 4 to
7 with U in the low eight bytes of each half and V in the high eight.
Address, write enable and chip enable of a pair come from one register, so
the pair behaves as one memory.

The read path keeps the planned latency of three cycles from address issue to
registered data at the loop filter:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - the loop filter's address register is loaded
   * - 1
     - both macros of the pair sample the address
   * - 2
     - the register beside the pair takes the 256-bit word
   * - 3
     - the register at the loop filter takes the word

An assertion in ``loop_filter`` and the line-buffer unit bench check this
bound cycle by cycle. The build removes the 256x256 shape from its run-time
copy of the platform, so an instance of it fails synthesis.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Setup uncertainty
   * - core
     - ``clk_core``
     - 1.25 ns
     - 10 ns
     - 38 ps
   * - fabric
     - ``clk_fabric``
     - 2.0 ns
     - 10 ns
     - 60 ps

Hold uncertainty is 8 ps on both clocks. Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF. The two modes are ``func`` and ``shift``,
selected by ``scan_en`` through case analysis.

Each domain has its own reset input, ``rst_core_n`` and ``rst_fabric_n``,
active low and asynchronous at the pin. Each is synchronised by two flops in
its own domain and used synchronously from there on. No flop has an
asynchronous reset, since the kit's scan flops have none.

The handshake's core reset ``rst`` and the fabric reset each load one
register per unit, and a unit takes its reset from its own copy only, for
its flops and for its clock gates' enables alike. The copies are clocked by
the ungated domain clock. The core has nine copies (the input parser, token
decoder, transform, reconstruction, loop filter, alpha unfilter, output
packer, tile store and the core half of the stream interface) and the
fabric three (compressed-stream framing, the alpha plane count and the
pixel egress). Every copy is one register after the handshake, so all units
of a domain enter and leave reset in the same cycle, one cycle after the
handshake's output. The core-side ports of the stream interface stay closed
until its copy has fallen, and the pixel port's ``tvalid`` also falls on the
synchronised fabric reset itself, a cycle before the egress copy, so no
beat of an old packet shows after a reset. A copy is placed with its unit,
so no select or data path depends on one register's net across the die.
Reset gates enables (requests, chip and write enables, clock-gate enables)
and never the write data of an SRAM.

The stream framing (packet position and the held output beat) is in the
fabric domain and only ``rst_fabric_n`` resets it. A reset of either domain
clears the three FIFOs through a request and acknowledge handshake: the side
that enters reset closes its ports and freezes its FIFO halves, the pointers
clear on both sides only once both have acknowledged, and the ports reopen
when both sides are out of reset. The held request also stretches a reset
pulse that is too short for the other clock to see. ``rst_core_n`` has a
second two-flop synchroniser in the fabric domain, which closes the fabric
ports and starts the exchange two fabric cycles after the pin falls, because
the core's request only crosses after a short core reset has ended.

.. list-table:: A reset of one domain alone, in mid-traffic
   :header-rows: 1

   * - Reset
     - Core
     - Streams
   * - core
     - every unit returns to idle; the frame is lost
     - input ``tready`` low during the reset; a pixel beat already presented
       stays until taken, then the open packet is closed by an abort beat;
       the rest of an open input packet is dropped once the core is out of
       reset; the reset status is the first packet after it
   * - fabric
     - every unit returns to idle through the handshake; the frame is aborted
       with no frame done status
     - every port stops at once; the reset status is the first packet after
       it

Every clock gate's enable includes its domain's reset, so gated registers see
the synchronous reset. The one exception is the storage of the three FIFOs:
each entry has its own gate, which opens on a write to the entry or on the
FIFO clear of the reset handshake, not on the domain reset. A domain reset
starts while the other side may still read a few entries, and loading them
then would corrupt those beats; the clear comes only once both sides are
frozen. The entries hold data only and have no reset. During a core reset
the core holds its acknowledge low, so the fabric side waits in its request
phase until the core is out of reset. Every crossing, Gray pointers and reset handshake
alike, is bounded by ``set_max_delay`` of 1.25 ns with
``-ignore_clock_latency``, and its hold check is cut.

Clock gates
~~~~~~~~~~~

A unit's gate is open in a cycle when the unit holds work or an input offers
it work, and while ``rst`` is high. In every other cycle it is closed. A
valid output that waits also holds its own unit's gate open, because the
receiver may take it in any cycle and the unit must see that handshake. Between
frames, from the time the frame done status leaves the engine until the next
configuration packet is taken, and with no reset running, the gates of the
token decoder, transform, reconstruction, loop filter and alpha unfilter are
therefore closed. The input parser and the output packer serve status queries
and late answers between frames, so their gates open for those. One case
differs. After a frame that ends with error 1, 2 or 3 the token decoder still
waits for that frame's configuration, and its gate stays open until the next
frame starts or a reset.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open when
   * - token decoder
     - the decoder is not idle, its coefficient FIFO holds an entry, an MB
       record or an answer beat waits, an above-context write, a
       dequantisation or a partition start is under way, or one of
       ``frame_start``, ``prob_wr_valid``, ``mode_valid``,
       ``tok_data_valid`` and ``tok_req_valid`` is high
   * - loop filter
     - the sequencer is not idle, an emit waits, or ``mb_done_valid`` or
       ``strip_free`` is high
   * - token buffer slot *k*
     - an answer beat for slot *k* arrives and the buffer keeps it

A token buffer that is stopped or restarted at the start of an MB row while
its answer is still on the way drops that answer. None of its beats opens a
slot gate, and the buffer sends no new request until the dropped answer's
last beat has arrived.

Scan
~~~~

Scan is full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``,
``scan_en``). The ports stand in the RTL with ``scan_out`` tied low, and the
flow stitches the chains by location. No chain crosses a clock domain, the
chains are balanced, and none ends on a synchroniser's first stage. Clock
gates are hand-instantiated wrappers around ``ICGx1_ASAP7_75t_R`` with
``SE = scan_en``, one per unit or large register group.

Units and their interfaces
--------------------------

Every core unit except the tile store, the above-context memory and the
core half of the stream interface runs on ``clk_core`` through a clock gate
of its own (large register groups, such as each entry of the coefficient
FIFO, have a further gate below it)
(``clock_gate``, enable = work pending OR the unit's copy of ``rst``, test
enable ``scan_en``,
so every unit has a ``scan_en`` port), and takes its own registered copy
of ``rst``, the synchronous active-high core reset from the stream
interface. Every handshake
is valid/ready: a transfer happens in a cycle where both are high, and a
sender holds its payload while valid is high and ready is low. Records are the
packed structs of ``harissa_pkg``. MBs move through the pipeline in raster
order, each record carrying ``mb_x`` and ``mb_y``.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``harissa_idec``
     - top: ports, unit instances, the above-context and tile-store memories'
       arbiters
   * - ``stream_if``
     - three asynchronous FIFOs, fabric-side framing, the reset handshake,
       the core reset ``rst``
   * - ``input_parser``
     - compressed packet decode, answer routing by tag, request merge, frame
       and segment header, probability updates, quantiser and filter tables,
       mode partition
   * - ``token_decoder``
     - token partitions, probability memories, context prefetch, bin loop,
       dequantisation, sparse coefficient FIFO
   * - ``transform``
     - inverse WHT and 4x4 inverse DCT, residual blocks
   * - ``reconstruction``
     - intra prediction, residual add and clamp, intra row memory, tile store
       writes
   * - ``loop_filter``
     - normal and simple filter in the tile store, four line-buffer memories
   * - ``alpha_unfilter``
     - alpha unfiltering, alpha row memory, alpha MBs into the tile store
   * - ``output_packer``
     - pixel, request and status packets onto the pixel FIFO
   * - ``tile_store``
     - the 64x256 memory and its fixed-priority arbiter

Stream interface to the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``stream_if`` gives the core three FIFO ends:

* compressed words: ``cmp_valid``, ``cmp_ready``, ``cmp_data[63:0]``,
  ``cmp_keep[7:0]``, ``cmp_last``. The core sees whole packets only: a packet
  that was open when the core entered reset is dropped on the fabric side.
* alpha words: ``alpha_valid``, ``alpha_ready``, ``alpha_data[31:0]``,
  ``alpha_last``. The core sees only the planes of frames that no core reset
  has lost, see below.
* pixel beats from the core: ``pix_valid``, ``pix_ready``,
  ``pix_data[127:0]``, ``pix_keep[15:0]``, ``pix_user[3:0]``, ``pix_last``.
  The pixel FIFO stores ``pix_keep`` as one run length for each eight-byte
  half, so ``pix_keep`` must be a run of ones from byte 0 of each half, and
  it stores only ``pix_user[1:0]``; an assertion checks both at every push.
  The abort beat's ``tuser`` bit 3 is made on the fabric side.

``rst`` is high while either domain is in reset or the FIFO clear handshake is
running, so a fabric reset also returns every core unit to idle.
``reset_by_core`` and ``reset_by_fabric`` are stable while ``rst`` is high and
in the cycle it falls. They feed the reset status packet.

The alpha stream has no frame number, so the fabric side counts the planes
that the host still owes. Two three-bit registers in ``stream_if`` hold the
count, and both are cleared by the fabric reset only:

.. list-table::
   :header-rows: 1

   * - Register
     - Up
     - Down
   * - ``planes_owed_q``
     - a configuration packet with alpha present (type 0x01, bit 10 of its
       header beat) is taken at the compressed port
     - an alpha beat with ``tlast`` is taken at the alpha port
   * - ``planes_to_drop_q``
     - loaded with ``planes_owed_q`` when a core reset reaches the fabric
       side
     - an alpha beat with ``tlast`` is taken while it is not zero

A core reset loses every frame whose plane is still owed. That is the open
frame, and also a frame whose configuration was still in the FIFO or parked, so we drop
all owed planes and not just the one in progress. While
``planes_to_drop_q`` is not zero the alpha port takes every beat and drops it,
whether or not the FIFO has room. The host may send the next configuration
while the old planes are still being dropped, and its plane then counts in
``planes_owed_q`` only. For example, if the core is reset after the
configuration of frame A and before any of its alpha, and the host then sends
the configuration of frame B, the two counts are 2 and 1. Plane A is dropped
when it comes and plane B goes into the FIFO. In normal operation the host
owes at most two planes (the open frame's and one parked configuration's), so
a count of seven leaves room for several core resets before the lost planes
come. Both ports are closed in the cycle in which the reset reaches the
fabric side, so no beat is counted in the cycle of the load. The counts sit
wholly in the fabric domain and need no crossing.

Input parser
~~~~~~~~~~~~

``input_parser`` takes the compressed words. A configuration packet starts a
frame: ``frame_start`` pulses for one cycle and ``cfg`` (``frame_cfg_t``)
takes the alpha fields at once and the sizes when the header is read. The
packet decoder keeps the frame number from bits [31:24] of the configuration
and holds the frame open until ``frame_done``. It routes a data packet by its
tag only while the frame is open and when bits [31:24] of its header equal
that number. Every other data packet is dropped up to its ``tlast`` and is not
counted as unknown, so an answer to a request of a lost frame cannot reach
the next frame, however late it comes. The
parser requests the first partition with tag 0 (1 to 64 bytes a request, one
outstanding), reads the frame tag, start code, sizes and the frame header,
writes the probability memories through the token decoder's write port, reads
the partition size table, and raises ``cfg_valid`` when the tables are ready.
It then parses the MB modes into ``mode_valid``/``mode_ready``/``mode``
(``mb_mode_t``), through a FIFO of at least 4 records. The mode parser takes
one bin a cycle from the shared bool decoder with no set-up cycle between
symbols or sub-blocks, and it hands each record to the FIFO in the cycle in
which the next MB's first bin decodes. An MB of *n* mode bins thus takes *n*
cycles while the FIFO has room and the partition bytes keep up, and at most
119. While an MB decodes, the parser reads the next MB's above sub-block
modes, except for row 0 and a one-MB-wide image. The MB's chroma mode waits
for that read, and its record waits until the MB's bottom sub-block modes are
written.

* Data answers with tag 1 or 2 go to the token decoder: ``tok_data_valid``,
  ``tok_data[63:0]``, ``tok_data_keep[7:0]``, ``tok_data_last``,
  ``tok_data_buffer`` (0 for tag 1, 1 for tag 2). The token decoder always
  accepts them (``tok_data_ready`` exists but is high whenever it has room
  reserved, which is always).
* Token decoder requests: ``tok_req_valid``, ``tok_req_ready``,
  ``tok_req_offset[31:0]``, ``tok_req_length[6:0]`` (1 to 64),
  ``tok_req_buffer``.
* Merged requests to the packer: ``req_valid``, ``req_ready``,
  ``req_tag[7:0]``, ``req_length[7:0]``, ``req_frame[7:0]`` (the open
  frame's number), ``req_offset[31:0]``. The merge slot takes a request only
  while the frame is open and not in its ``frame_start`` cycle, and empties
  at ``frame_done``. Outside a frame it accepts requests and drops them.
  Otherwise a request left from the last frame could leave after the next
  configuration and carry the new frame's number. Every source of requests
  starts clean at ``frame_start``, so it never waits for an answer that was
  dropped.
* A status query raises ``query_valid`` until the packer takes it
  (``query_ready``).
* ``hdr_error_valid`` pulses with ``hdr_error_code[7:0]`` (codes 1 to 3) when
  the header is bad. No MB follows, and ``cfg_valid`` stays low.
* ``unknown_packets[7:0]``: packets of unknown type dropped in this frame.
* ``first_warning``: the first partition was read past its end, as the
  frame done warning counts it. Cleared at the next frame's start.
* ``frame_done`` (input) pulses when the packer has queued the frame done
  status. A configuration packet that arrives earlier is taken into one
  parking register of the packet decoder, and data packets pass it. The
  parked frame opens in the cycle after ``frame_done`` (``frame_start`` one
  cycle later), as if its configuration had been read then. A second
  configuration waits at the head of the FIFO while one is parked.
* Requests are 32-byte pieces of the first partition, and 3-byte requests for
  the partition size table. They stop once all modes are parsed or the
  header has failed. An answer still owed when the frame ends is dropped by
  its frame number.
* A first partition under two bytes is not fetched at all, and the bool
  decoder gets zeros only. Every byte that reaches the bool decoder is marked
  as the partition's own or as zero fill past its end. The bool decoder
  counts the partition's own bits left in its window and raises
  ``first_warning`` once the fill has begun and no more than the compared
  byte is left.
* The checks run in this order: frame shorter than its tag (3), not a key
  frame (1), shorter than 10 bytes (3), start code (1), sizes (2), first
  partition past the frame length, that is 10 + its size over the frame
  length (3).
* Frame tables, stable while ``cfg_valid`` is high:
  ``part_offset[7:0][31:0]``, ``part_size[7:0][31:0]`` (partition *k* is used
  by MB rows *y* with *y* mod N = *k*), ``dequant[3:0]`` (``dequant_t`` by
  segment), ``fstrength[3:0][1:0]`` (``filter_strength_t`` by segment and
  by whether the MB is B_PRED).
* Above-context client (words 128 to 255, bottom sub-block modes of each MB
  column, sub-block 12 in bits [3:0] to 15 in [15:12]): ``actx_req``,
  ``actx_gnt``, ``actx_we``, ``actx_addr[7:0]``, ``actx_wdata[31:0]``, read
  data ``actx_rdata[31:0]`` in the cycle after the grant.

``above_ctx_arbiter`` gives the token decoder priority over the parser.

Token decoder
~~~~~~~~~~~~~

``token_decoder`` owns ``prob_lo`` and ``prob_hi`` (``sram_128x64``). The
parser writes one context at a time: ``prob_wr_valid``, ``prob_wr_addr[6:0]``
(type x 24 + band x 3 + context), ``prob_wr_data[87:0]`` (probability *k* in
bits [8k+7:8k]). Writes happen only while ``cfg_valid`` is low.

The probability set of the current token (eleven probabilities, 88 bits) is
held in flops. A bin advances only when the sets of both of its successors are
at hand. The twelve sets that can start a block (the first position of each
type, contexts 0 to 2) are also kept in flops, captured as the parser writes
them. When a block starts, the sets of the block after it, for either value
of its nonzero flag, are copied from there into two registers, so a block end
takes its set from a register and an MB start takes its first set straight
from the twelve. Every other set is found in the current set, in one of four
store entries, or on the memories' read port, which gives one set a cycle.
Each cycle the decoder lists this bin's successors that start a token inside
the block, then the one set that a successor of the next bin can need (for
example the next position's context 0 set at a token's first node). The
first listed set that is not at hand is read, and it lands in an entry that
holds no listed set. Since every node needs at most one new set for the bin
after, the decoder does not wait for a set except where a row switch takes
the memories' port.

Between two MBs the decoder spends one cycle in ``STATE_MB_WAIT``. The last
block of an MB waits while the previous MB's above flags are still being
written, which the context memory's arbiter makes rare.

It takes mode records, requests and buffers the token partitions (two buffers,
tags 1 and 2), and decodes the 25 blocks of each MB in the format's order: Y2
first if the MB is not B_PRED, then Y 0 to 15, U 0 to 3, V 0 to 3. Its
above-context client uses words 0 to 127 (one per MB column: bits [3:0] Y,
[5:4] U, [7:6] V, [8] Y2 nonzero flags). Both token buffers start clean at
every frame start, so an answer that the packet decoder drops after a frame
has ended leaves no buffer waiting.

Outputs:

* ``coef_valid``, ``coef_ready``, ``coef`` (``coef_t``): for each block in
  order, one entry per nonzero coefficient in decoding order, the last with
  ``block_end``; a block without nonzero coefficients gives one entry with
  ``has_value`` = 0 and ``block_end`` = 1. A skipped MB gives such an entry
  for each of its blocks (24, or 25 with Y2). The coefficient FIFO has 64
  entries. Inside it, empty blocks in a row of one MB share one entry, which
  the read side gives out again as one entry per block, so an MB without
  coefficients takes one entry while the stages behind are busy.
* ``info_valid``, ``info_ready``, ``info`` (``mb_info_t``): one record per MB,
  through a queue of four records. A record is sent as soon as its
  ``coded`` flag is final: at the MB's first token, or at the MB's end when
  no block has a token. The transform takes it when the MB's first Y block
  enters its output register, and the coefficient FIFO cannot hold every
  entry of a large MB, so a record held to the MB's end would deadlock the
  two units. ``coded`` is set when some
  block of the MB had a token before its end of block (the format's
  reference decoder sets bit 31 of its end-of-block mask for the same case).
* ``warning``: a partition was read past its end in this frame (zeros were
  fed, as the format's decoder does). Cleared by ``frame_start``.

Transform
~~~~~~~~~

``transform`` takes ``coef`` and ``info`` and gives one residual block at a
time to reconstruction in the order Y 0 to 15, U 0 to 3, V 0 to 3:
``res_valid``, ``res_ready``, ``res_block[4:0]``, ``res_pixels[159:0]``
(16 residuals in raster order, residual *i* in bits [10i+9:10i], two's
complement, saturated to -512..511, which leaves the clamped result exact),
``res_info`` (``mb_info_t``, valid with every block). The Y2 block's inverse
WHT gives the Y blocks' DC terms.

Reconstruction
~~~~~~~~~~~~~~

``reconstruction`` predicts and reconstructs each MB in sub-block order and
writes it into tile-store MB buffer *n* mod 3, where *n* counts MBs from the
frame start. It starts with three credits and gains one per ``buf_free``
pulse from the packer. At two pixels a cycle it may start MB *n* only when
that buffer is free. At four or more it starts the MB at once, and only the
MB's first tile-store word waits for the credit, which is taken when that
word is granted. The buffer's round trip through the loop filter and the
packer is otherwise longer than three MBs of the stage budget at LANES = 4. It
owns ``intra_row`` (``sram_256x128``: word 2x holds luma pixel *i* in byte
*i*, word 2x + 1 holds U in bytes 0 to 7 and V in bytes 8 to 15) and the left
column, and hands each
finished MB to the loop filter: ``mb_done_valid``, ``mb_done_ready``,
``mb_done_info`` (``mb_info_t``), ``mb_done_buffer[1:0]``. It only writes
the tile store, so its client has no read data. The buffer count restarts
after the MB marked ``last_in_frame``, which relies on the next frame
starting only after frame done. In images one or two MBs wide, the next MB's
reads of an intra-row column are issued after the current MB's writes to it,
which gives the same result as forwarding. LANES of 3, 5, 6 and 7 are
rounded up to 4 or 8 pixels a cycle here and to one or two rows a cycle in
the transform.

Loop filter
~~~~~~~~~~~

``loop_filter`` filters MB *n* in place in its buffer, with the right columns
of MB *n* - 1 and, through the line buffers (``lb_y_lo``, ``lb_y_hi``,
``lb_c_lo``, ``lb_c_hi``), rows 12 to 15 of the MB above. At each step it gives
the packer ``emit_valid``, ``emit_ready``, ``emit`` (``emit_t``):
``EMIT_ROWS_BOTTOM`` for the MB above (when *y* > 0, rows placed in strip
*s*, strips used in turn, two strip credits, one back per ``strip_free``
pulse), ``EMIT_ROWS_TOP`` for MB *n* - 1 (when *x* > 0), then
``EMIT_STEP_END``. At a row end it adds ``EMIT_ROWS_TOP`` for the row's last
MB after that step's ``EMIT_STEP_END``, and at the frame end ``EMIT_ROWS_BOTTOM`` for every MB of the last row
followed by ``EMIT_FRAME_END``. It issues ``EMIT_ROWS_TOP`` for a buffer only
after its own last access to that buffer, since the packer frees the buffer
for reconstruction once it has read it. It accepts an MB only while it holds
a strip credit, and queues up to four emits, so it can run one MB ahead of
the packer. LANES above 4 build four lanes, and LANES of 2 and 3 run each
step in two passes.

Alpha unfilter
~~~~~~~~~~~~~~

``alpha_unfilter`` takes the alpha words when ``cfg.alpha_on`` is set, unfilters
each MB with ``alpha_row`` (``sram_256x64``) and the left MB's right column,
writes it to alpha buffer *a* mod 2 (two credits, one back per
``alpha_free`` pulse), and hands it over with ``alpha_mb_valid``,
``alpha_mb_ready``, ``alpha_mb_buffer``, ``alpha_mb_x``, ``alpha_mb_y``. It
raises ``alpha_done`` once the frame's alpha plane has been read through its
``tlast`` (at once for a frame without alpha), and ``alpha_error`` on a
framing fault. The frame done status therefore waits for alpha only while
the frame's ``tlast`` has not been taken:

.. list-table::
   :header-rows: 1

   * - Case
     - ``alpha_done``
   * - header error
     - after the whole plane has been drained to its ``tlast``
   * - ``tlast`` before the last beat (error 4)
     - the plane has ended, so the MBs left get zero alpha and ``alpha_done``
       follows the last of them without another beat
   * - no ``tlast`` on the last beat (error 4)
     - after the beats up to the next ``tlast`` have been drained
   * - ``tlast`` on the last beat
     - after the last MB, whatever the packer still holds

The unit reads ahead by up to two MBs into its two buffers, so a frame can
have taken its ``tlast`` well before the packer sends its last alpha
packet.

Output packer
~~~~~~~~~~~~~

``output_packer`` turns emits into luma and chroma packets, and after
``EMIT_STEP_END`` the alpha MB of that step into an alpha packet. It inserts
requests, the capability status and the reset status at packet boundaries,
ahead of pixel packets, and sends frame done after ``EMIT_FRAME_END`` (or a
header error) once ``alpha_done`` is high. The warning bit of frame done is
the token decoder's ``warning`` OR the parser's ``first_warning``, which is
ignored after a header error because the header goes on decoding while the
partition size table is checked. A request beat carries
``req_tag``, ``req_length`` and ``req_frame`` in bits [15:8], [23:16] and
[31:24] and ``req_offset`` in [63:32], which is the header that the host
copies into its answer. The merge slot empties at frame done, so no request
follows its frame's frame done status. It pulses ``buf_free``,
``strip_free`` and ``alpha_free`` after its last read of each.

Tile store
~~~~~~~~~~

``tile_store`` holds ``sram_64x256`` and serves four clients, in fixed
priority: loop filter, reconstruction, alpha unfilter, output packer. The
packer only reads, so the top ties its write enable and data low. Each
client has ``req``, ``gnt``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, and
``gnt`` is combinational from the requests. The granted request (chip
enable, write enable, address and write data) is registered in flops beside
the macro, which drive its pins with no logic between, so the memory
performs each access in the cycle after its grant and the read data
``rdata[255:0]`` is valid two cycles after the grant. Accesses reach the
memory in the order of their grants, so a read granted in the cycle after a
write to the same word returns the written word. A reset gates the chip and
write enables of the register; an access granted in the cycle before a reset
is still performed, whole. A word holds four rows of eight pixels, pixel
(*r*, *c*) in bits [64r+8c+7:64r+8c].

The loop filter's tile reads reach the memory in the same cycle as they did
through an unregistered port, so their data lands at the same program edge.
With one pass a read is issued one clock cycle ahead of its program cycle,
from the control decoded a program cycle ahead. With two passes it is issued
in the second pass of its own program cycle, where the writes also go, one
clock cycle before the first pass of the next program cycle, where it went
before. The filter's writes reach the memory one cycle later than before. No
program has a write in the program cycle before a read, so an early read
never meets a write in one cycle, and a program runs to its end without a
hold once started (emits are posted in the states after it), so an early
read is never left waiting on a program cycle that has not come. The output
packer reads the first word of a packet in its set-up cycle and the next
group's first word with the second or third row of a group, so that the
extra cycle is hidden. Such an early word is dropped and read again if the
group's fourth row has not left when it lands.

.. list-table:: Tile store map
   :header-rows: 1

   * - Words
     - Contents
   * - 0-11, 12-23, 24-35
     - MB buffers 0 to 2: luma words 0 to 7 (word 2i + h holds rows 4i to
       4i+3, columns 8h to 8h+7), U words 8 and 9 (rows 0-3, 4-7), V words 10
       and 11
   * - 36-39, 40-43
     - strips 0 and 1: luma rows 12-15 columns 0-7 and 8-15, U rows 4-7,
       V rows 4-7
   * - 48-55, 56-63
     - alpha MBs 0 and 1, laid out as luma
   * - 44-47
     - unused

Floorplan
---------

Utilisation is the standard-cell area, taps included and fill and decap
excluded, over the core area less the macro area. Sign-off's own
``utilisation_pct`` also counts the macros, so the project measures this
figure itself on the placed database (``scripts/check_floorplan.py``).

The ten macros take 10,354 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 5
     - 7,022
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1
     - 1,556
   * - fakeram_256x64
     - 16.72 x 42.0
     - 1
     - 702
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 2
     - 722
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 1
     - 351

The core is then A_core = 10,354 + A_cells / 0.56, with width 1.2 times the
height. For example, 6,500 um2 of cells give a core of 21,961 um2, or
162.3 x 135.3 um. The outline is fixed at RTL freeze from the frozen netlist's
cell area by this formula.

Data flows from south to north. The compressed stream pins sit on the south
edge west of centre, the alpha pins on the south edge east of centre, and the
pixel pins on the north edge over the output packer. Clocks, resets and scan
are on the west edge. Every macro has its pins on one vertical edge (M4), and
each faces its logic with that edge, so facing macros share a channel.

The line-buffer pairs stand on the north side at both ends of the loop filter,
each pair facing one channel that holds its registers. The five 84 um macros
each get a column of their own; two of them stacked would need 130.8 um plus
halos in a core about 135 um high and would wall off the die. The tile store
sits in the centre with at least 35 um of logic south of it. The bin decoder
and the probability memories form one compact cluster in the south-west.
Halos are placed only on pin edges; edges without pins abut the core edge or
another macro's back. Channels at the mouths of macro pins get soft blockages
against unrelated logic and are sized for their registers and for hold fixing
at the SRAM inputs (the abstract model asks 50 ps of hold at every corner).

Signals route on M1 to M7. The grid has M1 and M2 rails, straps on M5 and M6
(M5 over the macros reaches their M4 supply pins), and the main straps on M8
and M9, with the block's supply pins on M9. The static drop limit is 2% per
rail, with the SRAM loads of the table below (abstract models, so the drop is
an estimate).

.. list-table::
   :header-rows: 1

   * - Macro
     - Power (mW)
   * - fakeram_256x128, fakeram7_64x256
     - 2.0 each
   * - fakeram_256x64
     - 1.2
   * - fakeram7_256x32, fakeram7_128x64
     - 0.8 each

Size
----

The first plan estimated about 50,000 cells at LANES = 4. That estimate was
wrong. The units' registers that the format needs (token contexts, the
coefficient FIFO, the filter's pixel windows) and the format's ROMs came to
far more logic than planned, and LANES moves the total only about 2% a step,
so no setting within 2 to 8 comes near 50,000. The design is built at
LANES = 2, the setting nearest the estimate, and the plan was corrected at
RTL freeze to the frozen netlist: about 85,000 cells at synthesis, with
nothing padded or cut. Run record 04 measured the units, and the frozen RTL
(1208029) gave 84,649 cells at synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate (LANES = 4)
     - Corrected plan (LANES = 2)
   * - stream interface and FIFOs
     - 6,000
     - 6,200
   * - input parser and ROMs
     - 11,000
     - 18,900
   * - token decoder and coefficient FIFO
     - 8,000
     - 14,400
   * - transform
     - 5,000
     - 10,800
   * - reconstruction
     - 6,000
     - 11,300
   * - loop filter
     - 9,000
     - 15,800
   * - alpha unfilter
     - 2,000
     - 3,900
   * - output and control
     - 3,000
     - 3,200
   * - total
     - about 50,000
     - about 85,000

The own cell-count check holds the placed design to the corrected plan
within 10%. Clock-tree and hold buffers come on top of the plan and are the
flow's to keep small. A scan flop costs 0.36 um2, so no stage buffer larger
than one 4x4 block is held in flops, except the coefficient FIFO and the
token decoder's four MB records.

Closure margins
---------------

Sign-off judges the final extraction against zero slack and its own limits.
The figures of a run differed from machine to machine from the clock tree on,
even at a fixed thread count (run 17 on a 15-core Intel Xeon and run 18 on a
15-core AMD EPYC read -42.7 and -59.9 ps of setup at SS before the ECO), and
two builds of one commit on one machine also parted: at the placement
stage, where ``optimize_mirroring`` takes nets of equal wire length in the
order of their addresses in memory, which the process's earlier commands
decide (four cells mirrored differently, 1.6 mm of wire apart at global
route; runs/26). Since 50d5975 the command runs first after ``read_db`` in
the next stage, where it gave one result in every trial; the later stages
repeated on equal input, up to global route (detailed route and the ECO
were not tried twice). Each ECO pass's route also moves the nets that the
pass adds or changes away from the pass's estimate of them, so the flow
closes each class with a margin that covers what its last step can move.
Since 9ae40b3 an ECO pass's route keeps the wires of every net that the
pass leaves alone; up to run 24 it drew every net anew (runs/24).

.. list-table::
   :header-rows: 1

   * - Class
     - Margin
     - Why
   * - setup at SS
     - the ECO repairs to +30 ps on its own estimate
     - the worst path lost 5.8 ps (run 17) and 17.6 ps (run 18) from the
       ECO's estimate to its route's extraction; its route changes the
       extracted capacitance of 14,299 of 32,418 untouched nets by more
       than 5% (runs/20). Run 22's first pass lost 33.3 ps, more than the
       margin, on the tile store SRAM's write-data pins, whose new hold
       delay cells 20 um from the pins read 9 to 11 fF extracted; a
       session that reads its estimate as the pass does loads them with
       the pin alone (runs/22). The second pass, which sees those nets
       extracted, closed it (+30.5 ps on its estimate, +24.3 ps routed).
       With the untouched nets' wires kept (run 25), the first pass still
       lost 29.5 ps there, where the pass's estimate gave the new hold
       cells' nets 3.0 to 4.0 fF of wire and the route 3.5 to 5.7, and the
       second pass, with 54 nets routed, lost none (+30.4 ps on its
       estimate and after its route) (runs/24). With the tile store's inputs on
       flops (run 27) no ECO net drives an SRAM pin; the first pass lost
       14.2 ps (+30.1 to +15.9 ps) on the token decoder's dequantiser and
       the second 6.3 ps (+30.1 to +23.8 ps) on 46 routed nets (runs/27)
   * - hold at TT and FF
     - the ECO repairs to +10 ps on its own estimate
     - hold lost 3.2 ps (run 17), 5.0 ps (run 18) and 6.6 ps (run 23's
       second pass) from the estimate to the route when the route drew
       every net anew, and 0.5 ps in run 25's second pass with the wires
       kept (runs/24); hold inside a block also reads a few ps worse once
       it sits in the chip
   * - a violation left by the first ECO pass
     - a second pass, started when the first pass's extraction shows one
     - each pass starts by routing again every net whose guides miss a pin
       (runs/20), so the second pass runs to its end
   * - clock-pin slew at TT
     - the ECO moves any leaf clock buffer whose flops read more than 54 ps
       at SS (about 51 ps at TT) to the centre of its loads
     - run 17 read 59.4 ps against sign-off's 60 ps (62.8 ps at SS) on the
       flops of one leaf net that spans 41.4 um, with its buffer at one end;
       every other flop's clock pin read under 54 ps at SS (runs/21)
