Harissa-IDEC interface
======================

Harissa-IDEC is seen from outside through three AXI4-Stream interfaces on the
fabric clock, two clocks, two resets and the scan ports. The host feeds one VP8
key frame at a time. It opens the frame with a configuration packet, then
answers the engine's data requests with data packets, and sends the filtered
alpha plane of the frame on the alpha stream. The engine returns pixel packets
and status packets on the pixel stream.

All multi-byte fields are little-endian. Bit 0 of a beat is bit 0 of
``tdata``, and byte *i* of a beat sits in ``tdata[8i+7:8i]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk_core``
     - 1
     - in
     - 
     - core clock, 800 MHz
   * - ``clk_fabric``
     - 1
     - in
     - 
     - fabric clock, 500 MHz, asynchronous to the core
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core domain reset, active low
   * - ``rst_fabric_n``
     - 1
     - in
     - async
     - fabric domain reset, active low
   * - ``s_axis_cmp_tdata``
     - 64
     - in
     - fabric
     - compressed stream data
   * - ``s_axis_cmp_tkeep``
     - 8
     - in
     - fabric
     - byte valid, contiguous from byte 0
   * - ``s_axis_cmp_tlast``
     - 1
     - in
     - fabric
     - last beat of a packet
   * - ``s_axis_cmp_tvalid``
     - 1
     - in
     - fabric
     - 
   * - ``s_axis_cmp_tready``
     - 1
     - out
     - fabric
     - 
   * - ``s_axis_alpha_tdata``
     - 32
     - in
     - fabric
     - filtered alpha bytes
   * - ``s_axis_alpha_tkeep``
     - 4
     - in
     - fabric
     - byte valid; every beat is full, the value is not used
   * - ``s_axis_alpha_tlast``
     - 1
     - in
     - fabric
     - last beat of a frame's alpha plane
   * - ``s_axis_alpha_tvalid``
     - 1
     - in
     - fabric
     - 
   * - ``s_axis_alpha_tready``
     - 1
     - out
     - fabric
     - 
   * - ``m_axis_pix_tdata``
     - 128
     - out
     - fabric
     - pixel and status packets
   * - ``m_axis_pix_tkeep``
     - 16
     - out
     - fabric
     - byte valid
   * - ``m_axis_pix_tuser``
     - 4
     - out
     - fabric
     - beat kind, see below
   * - ``m_axis_pix_tlast``
     - 1
     - out
     - fabric
     - last beat of a packet
   * - ``m_axis_pix_tvalid``
     - 1
     - out
     - fabric
     - 
   * - ``m_axis_pix_tready``
     - 1
     - in
     - fabric
     - 
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 16
     - in
     - 
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - 
     - scan chain outputs

Compressed stream packets
-------------------------

A packet starts with a header beat and ends with ``tlast``. The first byte of
the header beat is the packet type.

.. list-table:: Header beat of the compressed stream
   :header-rows: 1

   * - Type
     - Name
     - Bits
     - Field
   * - 0x01
     - configuration
     - [9:8]
     - alpha filtering method: 0 none, 1 horizontal, 2 vertical, 3 gradient
   * -
     -
     - [10]
     - alpha present: the frame's alpha plane follows on the alpha stream
   * -
     -
     - [23:11]
     - reserved, 0
   * -
     -
     - [31:24]
     - frame number, chosen by the host
   * -
     -
     - [63:32]
     - frame length in bytes (the payload of the ``VP8`` chunk)
   * - 0x02
     - data
     - [15:8]
     - tag of the request that this packet answers
   * -
     -
     - [23:16]
     - length in bytes, as requested
   * -
     -
     - [31:24]
     - frame number, as requested
   * -
     -
     - [63:32]
     - frame byte offset, as requested
   * - 0x03
     - status query
     - [63:8]
     - reserved, 0

A configuration packet and a status query are one beat long. A data packet
carries its payload after the header, eight bytes a beat, byte *i* of the
answer in byte *i* mod 8 of beat *i* / 8. The last beat has ``tlast`` and
``tkeep`` marks its bytes. Packets of an unknown type are dropped up to their
``tlast`` and counted in the frame done status.

The host answers a request by copying bits [63:8] of the request beat into
the data packet's header. The engine takes a data packet only while a frame is
open and only when its frame number is that of the open frame. Any other data
packet is dropped up to its ``tlast`` and is not counted. An answer to a
request of a frame that was lost to a core reset or ended by an error is
therefore harmless, however late it comes. The host must give consecutive
frames different numbers, for example by counting modulo 256. A frame is open
from its configuration packet, or for a parked configuration from the previous
frame's frame done, until its frame done status has been queued, or until a
reset.

The configuration packet starts a frame. Its fields act as the frame's
configuration registers:

.. list-table:: Frame configuration
   :header-rows: 1

   * - Field
     - Reset value
     - Use
   * - frame length
     - 0
     - upper bound of every request; a partition that reaches past it ends
       the frame with error 3
   * - frame number
     - 0
     - copied into every data request of the frame; data packets with another
       number are dropped
   * - alpha present
     - 0
     - the engine reads one alpha plane from the alpha stream
   * - alpha method
     - 0
     - unfiltering applied to the alpha bytes

A configuration packet that arrives while a frame is open is taken and parked
inside the engine. Its frame opens two core cycles after the open frame's
frame done status has been queued. Data packets, status queries and packets
of unknown type pass a parked configuration, and an unknown packet counts for
the open frame. The host can therefore send the next configuration as soon as
it owes no answer, or earlier, while the open frame goes on making requests.
For example, the host sends the configuration of frame 2 in the cycle after
that of frame 1 has been taken. Frame 1 then requests and gets its bytes as
usual, and frame 2 makes its first request after the frame done status of
frame 1.

The engine parks one configuration. A configuration that arrives while
another is parked waits at the head of the input FIFO until the parked frame
opens, and every packet behind it waits too. If the open frame still needs
one of those answers, neither side can go on, so the host keeps at most one
configuration ahead of the open frame (see Host obligations). A core or fabric
reset loses a parked configuration together with the open frame. Its frame
never opens and sends no frame done status, so the host sends its
configuration again after the reset status.

Alpha stream
------------

The alpha plane of a frame arrives as filtered bytes (after the lossless
decompression that the WebP container defines, before unfiltering), one
macroblock (MB) at a time in MB raster order. Each MB is 16 rows of 16 bytes,
four beats a row, row 0 first. Bytes right of the image width and rows below
its height are padding; the engine unfilters them but masks them on output.
The last beat of the frame's alpha plane has ``tlast``. A ``tlast`` anywhere
else ends the frame with error 4.

The alpha stream carries no frame number, so the engine keeps count of the
alpha planes that it is still owed. The count goes up when a configuration
packet with alpha present is taken at the port and down when a beat with
``tlast`` is taken, and only a fabric reset clears it. After a core reset, the
engine takes and drops alpha beats until every plane that was owed when the
reset came has ended with its ``tlast``, and takes the next frame's plane
normally after that. Normally at most two planes are owed at a reset, those
of the open frame and of a parked configuration. More are owed when the host
sends new configurations right after a reset status while old planes are
still being dropped, and another core reset then comes. The count holds seven
planes, which leaves room for two such resets before the lost planes come. After an error, the frame done status waits for the frame's alpha
``tlast`` only if that ``tlast`` has not yet been taken. The alpha unfilter
reads ahead by up to two MBs, so a frame that fails near its end may have
taken its whole plane already, and frame done then follows without waiting.
An early ``tlast`` (error 4) ends the plane as well. The alpha packets of
the MBs after it carry 0.

Pixel stream packets
--------------------

``tuser`` tells the kind of each beat.

.. list-table:: ``m_axis_pix_tuser``
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - header beat, the first beat of a packet
   * - 1
     - status packet (one beat)
   * - 2
     - reserved, 0
   * - 3
     - abort beat: a packet closed early by a core reset

A pixel packet is a header beat followed by one beat per pixel row. Luma and
alpha rows carry 16 bytes, pixel *i* of the row in byte *i*. Chroma rows carry
eight U bytes in bytes 0 to 7 and eight V bytes in bytes 8 to 15. ``tkeep``
clears the bytes right of the image width (for chroma, right of half the width
rounded up, in both halves). Rows below the image height are not sent (for
chroma, below half the height rounded up, so a frame of the largest height,
16,383, has 8,192 chroma rows), and a packet that would hold no row is not
sent at all.

.. list-table:: Header beat of a pixel packet
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - type: 0x10 luma, 0x11 chroma, 0x12 alpha
   * - [15:8]
     - reserved, 0
   * - [31:16]
     - x of the first pixel column (chroma: in chroma pixels)
   * - [47:32]
     - y of the first row (chroma: in chroma rows)
   * - [55:48]
     - number of rows that follow
   * - [127:56]
     - reserved, 0

``tkeep`` is all ones on header beats and status beats.

.. list-table:: Status packets (one beat, ``tuser`` = 0b0011, ``tlast`` = 1)
   :header-rows: 1

   * - Type
     - Name
     - Bits
     - Field
   * - 0x20
     - data request
     - [15:8]
     - tag: 0 mode parser, 1 and 2 the token decoder's two buffers
   * -
     -
     - [23:16]
     - length in bytes, 1 to 64
   * -
     -
     - [31:24]
     - frame number of the open frame
   * -
     -
     - [63:32]
     - frame byte offset
   * - 0x21
     - frame done
     - [15:8]
     - error code
   * -
     -
     - [16]
     - warning: a partition was read past its end (zeros were used)
   * -
     -
     - [23:17]
     - reserved, 0
   * -
     -
     - [31:24]
     - packets of unknown type dropped during the frame (saturating)
   * -
     -
     - [63:32]
     - MBs decoded
   * -
     -
     - [95:64]
     - core cycles from the frame's start to frame done. A frame starts in
       the cycle after the engine reads its configuration packet from the
       input FIFO, or, for a parked configuration, two cycles after the
       previous frame's frame done. The FIFO crossings at both ends and any
       wait at the pixel port are not counted.
   * - 0x22
     - capability
     - [15:8]
     - LANES
   * -
     -
     - [31:16]
     - widest image, 2048
   * - 0x23
     - reset
     - [8]
     - the core domain was reset (set after power-up and after a core reset)
   * -
     -
     - [9]
     - the fabric domain was reset (set after power-up and after a fabric
       reset)

Reserved bits are 0. The data of bytes whose ``tkeep`` bit is low is
undefined and must not be compared.

The warning bit follows the format's reference decoder, which holds a
two-byte window and shifts in one byte for every eight bits of
renormalisation. A partition of *S* bytes sets the warning when its total
renormalisation shift reaches 8 x (*S* - 1) bits, or at once when *S* is
below 2. This holds for the first partition and the token partitions alike,
however far ahead the engine itself fetches. A partition under two bytes is
decoded from zeros only, because the reference decoder starts it from a value
of 0 and never reads its byte. A frame that ends with error 1, 2 or 3 has
warning 0, however far its header was read. A frame shorter than the
10 bytes of its frame tag and key frame header ends with error 3.

.. list-table:: Error codes of the frame done status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - none
   * - 1
     - not a key frame, or the start code is wrong
   * - 2
     - width or height is 0, or the width is over 2,048
   * - 3
     - a partition or the partition size table reaches past the frame length
   * - 4
     - alpha framing: ``tlast`` before the end of the alpha plane, or missing
       at its end

The colour space and clamping type bits are ignored: every frame is decoded
as colour space 0, with clamping.

Order of the pixel stream
-------------------------

The loop filter changes pixels of the MB above and of the MB to the left, so
pixels become final one MB step late. After the engine has filtered MB
(*x*, *y*) it sends, in this order:

1. if *y* > 0, luma rows 12 to 15 and chroma rows 4 to 7 of MB (*x*, *y* - 1);
2. if *x* > 0, luma rows 0 to 11 and chroma rows 0 to 3 of MB (*x* - 1, *y*);
3. if the frame has alpha, the 16 alpha rows of MB (*x*, *y*).

Each item is a luma packet followed by a chroma packet. After the last MB of a
row it sends luma rows 0 to 11 and chroma rows 0 to 3 of that MB. After the last
row it sends rows 12 to 15 (chroma 4 to 7) of every MB of the last row, from
left to right, and then the frame done status. For example, a 32 x 32 frame
without alpha gives these packets (MB coordinates, luma rows):
(0,0) none; then (1,0) rows 0-11 of MB (0,0); row end: rows 0-11 of MB (1,0);
(0,1) rows 12-15 of MB (0,0); (1,1) rows 12-15 of MB (1,0), rows 0-11 of
MB (0,1); row end: rows 0-11 of MB (1,1); frame end: rows 12-15 of MB (0,1)
and MB (1,1). Each luma packet is followed by its chroma packet.

Status packets are sent between packets, never inside one. A data request is
sent at the next packet boundary, ahead of pixel packets already queued, so
the order of requests against pixel packets is free and timing-dependent. The
capability status answers a status query in the same way. The reset status is
the first packet after a reset. The frame done status follows the frame's last
pixel packet.

Resets
------

Both resets must be asserted at power-up. Each reset input is asynchronous
at the pin and is synchronised by two flops in its own domain. ``rst_core_n``
also has a two-flop synchroniser of its own in the fabric domain, which closes
the fabric ports and starts the FIFO clear without waiting for the core's
request to cross. The first flop of a synchroniser can catch the pin in its
setup window and settle to the old value, and the next rising edge then
samples the pin cleanly. This sets the shortest pulse that acts:

.. list-table::
   :header-rows: 1

   * - Pin
     - Shortest low time
     - Reason
   * - ``rst_core_n``
     - two ``clk_fabric`` cycles (4 ns)
     - The fabric side must see every pulse that the core sees, so the pulse
       must cover two rising edges of ``clk_fabric``. This is also more than
       one ``clk_core`` cycle.
   * - ``rst_fabric_n``
     - one ``clk_fabric`` cycle (2 ns)
     - Only the fabric domain samples the pin. A pulse that its synchroniser
       misses has no effect at all.

A shorter ``rst_core_n`` pulse can reset the core without closing the fabric
ports in time, and an input beat offered in the first cycle after it can then
be taken and lost in the FIFO clear. The engine stretches a pulse as long as
the other domain needs to see it, so a pulse of the shortest width clears
both sides.

The ports close at a fixed rising edge of ``clk_fabric`` after the pin falls,
counting the first edge after the fall as edge 1. The signals in the table
are low from just after that edge, so a transfer can still complete on it,
and they stay low until the FIFOs have been cleared. Each figure is one edge
later when edge 1 catches the pin in its setup window.

.. list-table::
   :header-rows: 1

   * - Pin
     - Port
     - Closed from edge
   * - ``rst_core_n``
     - ``s_axis_cmp_tready`` and ``s_axis_alpha_tready`` low
     - 2
   * - ``rst_core_n``
     - ``m_axis_pix_tvalid``
     - 3: a beat can still be loaded on edge 2. A beat presented after that
       edge stays until it is taken, and an open packet is then closed by the
       abort beat.
   * - ``rst_fabric_n``
     - ``s_axis_cmp_tready``, ``s_axis_alpha_tready`` and
       ``m_axis_pix_tvalid`` low
     - 2

At power-up the pixel port's ``tvalid`` is undefined until edge 2 of
``clk_fabric``. Beats that are inside the FIFOs when a core reset arrives are
lost, and so are the few input beats taken in the two or three fabric cycles
before the fabric side learns of the reset, that is on edges 1 and 2 (or 3)
above. A frame in progress is lost anyway, and so is a parked configuration.
If a second reset arrives before the ports have reopened after a first one,
one reset status follows. It reports both resets, or the fabric reset alone
when the second is a fabric reset. A reset status that has not left the
pixel port when another reset arrives is lost, and the next one reports only
the resets after it. The abort beat is exactly ``tuser`` = 0b1000, ``tkeep``
= 0, ``tdata`` = 0 and ``tlast`` = 1.

Host obligations
----------------

* Answer every data request with one data packet of exactly the requested
  offset, length and frame number, in the order in which the requests were
  sent. The engine has reserved room for every answer, so an answer is never
  refused. Answers still owed when a frame ends may be sent or forgotten;
  the engine drops them. This happens after an error or a reset, and also
  at a normal end, when the token decoder has asked ahead for bytes that
  the last MBs do not need.
* Number each frame differently from the one before it.
* Send at most one configuration ahead of the open frame. Once the
  configuration of frame *n* + 1 has been sent, send that of frame *n* + 2
  only after the frame done status of frame *n*, or a reset status, has been
  received.
* Answer within 100 ns of taking the request's beat for full throughput.
  Slower answers are decoded correctly, at a lower rate.
* Drain the pixel stream independently of the answers: a request can wait
  behind pixel packets that the host has not yet taken.
* Send each frame's whole alpha plane, with ``tlast`` on its last beat, when
  the configuration says that alpha is present, also after an error.
* A frame's alpha plane must not start before its configuration packet has
  been taken.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The mode parser and the token decoder both need the above-context
       memory in one cycle
     - The token decoder goes first, the mode parser waits one cycle. They use
       separate halves of the memory, so neither sees the other's data.
   * - An MB reads an above-context or intra-row column that the MB before it
       has just written (images one or two MBs wide)
     - The written value is forwarded to the read. No read returns a stale
       word.
   * - Reconstruction, loop filter, alpha unfilter and output packer all
       request the tile store in one cycle
     - Fixed priority: loop filter, reconstruction, alpha unfilter, output
       packer. Each owns the words it uses at that time (see the
       specification's tile store map), so the order is free for data.
   * - A tile-store read granted in the cycle after a write to the same
       word
     - The memory performs accesses in grant order, one cycle after each
       grant, so the read returns the word just written. Its data is valid
       two cycles after its grant.
   * - Two requests outstanding (mode parser and token decoder, or both
       token buffers)
     - Each carries its own tag and the host answers in order. The engine
       routes each answer by its tag, so any interleaving of tags is valid.
   * - A request while pixel packets are queued
     - The request leaves at the next packet boundary, ahead of them.
   * - A status query while a frame is in progress
     - Answered at the next packet boundary; the frame goes on.
   * - A core reset while a pixel packet is open
     - A beat already presented stays until taken. The packet is then closed
       by one abort beat (``tuser`` bit 3, ``tlast``, ``tkeep`` = 0). If
       that beat has ``tlast``, it closes the packet and no abort beat
       follows. The reset status follows once the core is out of reset.
   * - A core reset while a compressed or alpha packet is open
     - ``tready`` is low during the reset. When the core leaves reset, the
       rest of the open packet is taken and dropped.
   * - A core reset while a frame's alpha plane is owed but none of it has
       been sent yet
     - The whole plane is taken and dropped when it comes, up to its
       ``tlast``. The next frame's plane is then taken normally.
   * - A configuration packet while a frame is open, with the open frame's
       answers behind it
     - The configuration is parked and the answers pass it. Its frame opens
       after the open frame's frame done status.
   * - A data packet that answers a request of an earlier frame
     - Dropped up to its ``tlast``, whether it comes before or after the next
       configuration packet. It does not disturb the answers of the open
       frame.
   * - An error near the end of a frame whose alpha ``tlast`` has already
       been taken
     - Frame done is sent without waiting for more alpha.
   * - A fabric reset at any time
     - All three streams stop at once (``tvalid`` and ``tready`` low). The
       frame in progress is aborted and the core returns to idle. The reset
       status is the first packet after the reset, and no frame done status
       is sent for the aborted frame. An open pixel packet ends at the
       reset without an abort beat, also when a core reset follows before
       the reset status.
   * - A beat offered in the first cycle after a reset ends
     - It is not taken until both domains are out of reset and the FIFOs
       have been cleared; ``tready`` stays low until then.
