Line-buffer rebanking
=====================

The loop filter moves pixels on both sides of every horizontal MB edge, so
for each MB column it keeps the last four rows of the MB above until the MB
below has been filtered. These are the four pending deblocking lines: luma
rows 12 to 15 and chroma rows 4 to 7. The architecture placed them in two line
buffers, one for luma and one for chroma, each a 256x256 single-port macro
(``fakeram7_256x256``) whose 256-bit word held two rows of one MB column.

The memory release then withdrew the 256x256 shape. Every other listed shape
stays, and the build removes the withdrawn one from its run-time copy of the
platform, so an instance of it fails. We rebanked each buffer onto two
``fakeram_256x128`` macros that together have the planned depth and word
width, and kept the planned read latency.

Pairs
-----

Each buffer is now a pair of macros, and ``line_buffer_pair`` wraps one pair
inside the loop filter:

.. list-table::
   :header-rows: 1

   * - Role
     - Instance
     - Holds
   * - ``lb_y_lo``
     - ``u_filter/u_lb_y.u_lo.u_macro``
     - luma, even row of each row pair
   * - ``lb_y_hi``
     - ``u_filter/u_lb_y.u_hi.u_macro``
     - luma, odd row of each row pair
   * - ``lb_c_lo``
     - ``u_filter/u_lb_c.u_lo.u_macro``
     - chroma, even row of each row pair
   * - ``lb_c_hi``
     - ``u_filter/u_lb_c.u_hi.u_macro``
     - chroma, odd row of each row pair

Chip enable, write enable and address of both macros of a pair come from one
request register in ``line_buffer_pair``, so the pair behaves as one memory
with a 256-bit word. Write data is taken at the macros' sampling edge, one
cycle after the request.

Address and data mapping
~~~~~~~~~~~~~~~~~~~~~~~~

The word address is the MB column times 2 plus the row pair. The loop filter
forms it as ``{column, pair}``, with the column in bits [7:1] and the pair in
bit 0. A 2,048-pixel row has 128 MB columns, so two words for each column fill
the 256 words of a macro exactly. Within the 256-bit word, bits [127:0] go to
the ``lo`` macro and hold the even row of the pair, and bits [255:128] go to
the ``hi`` macro and hold the odd row. The two halves read back side by side
form the planned 256-bit word.

.. list-table::
   :header-rows: 1

   * - Luma row
     - Chroma row
     - Word
     - Macro
     - Bits of the 256-bit word
   * - 12
     - 4
     - 2 x column
     - ``lo``
     - [127:0]
   * - 13
     - 5
     - 2 x column
     - ``hi``
     - [255:128]
   * - 14
     - 6
     - 2 x column + 1
     - ``lo``
     - [127:0]
   * - 15
     - 7
     - 2 x column + 1
     - ``hi``
     - [255:128]

A chroma row holds U in the low eight bytes of its half and V in the high
eight. For example, luma row 15 of MB column 5 is in ``lb_y_hi`` at word 11.

Read path
---------

The bound is at most 3 cycles from address issue to registered data at the
loop filter. The filter issues a read in cycle *t*, and the data sits in the
filter's own register after the edge that ends cycle *t* + 3:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0 (end of cycle *t*)
     - the pair's address register takes the request
   * - 1
     - both macros of the pair sample the address
   * - 2
     - the register next to the pair takes the 256-bit word
   * - 3
     - the register at the loop filter takes the word

The register next to the pair lets the 256-bit bus start from a flop in the
pair's channel, so the wire from the macros to the filter gets a cycle of its
own. The architecture fixes the bound, so added pipelining cannot absorb a
slow path here.

Two checks hold the bound:

* An assertion in ``loop_filter`` requires that the filter's register loads
  line-buffer data (``lb_land``) exactly three cycles after every read issue
  and in no other cycle.
* The loop filter's frame bench (``tb/unit/filter/frame_tb.sv``, run by
  ``tb/unit/filter/run_frame.sh``) runs ten frame cases at LANES of 2, 3, 4
  and 8, with and without stalls. A monitor compares the order, address and
  write data of every line-buffer access with the reference model's access
  sequence. For every read it checks the macros' output after edge 1, the
  pair's register after edge 2, and the filter's register after edge 3,
  cycle by cycle.

``scripts/check_line_buffer_latency.sh`` runs that bench as one of the own
checks of ``make signoff``. It lists the reads and the latency of every case,
and it fails when the bench fails, when no read was checked, or when any
latency is over 3 cycles.

Floorplan
---------

The two pairs stand on the north side of the core, at both ends of the loop
filter, with the luma pair in the north-west corner and the chroma pair in the
north-east corner. The pixel pins are on the north edge between the pairs,
over the output packer. Each buffer's 256-bit
read and write buses thus reach the filter through a channel of their own,
rather than both converging on one side of it.

The kit's SRAMs have all their pins on one vertical edge (M4), the west edge
in R0. Mirroring a macro (MY) turns its pins east. Each pair therefore has one
macro mirrored and one not, so that both pin edges face the same channel
between them:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Place
   * - ``lb_y_lo``
     - MY
     - west core edge, pins east
   * - ``lb_y_hi``
     - R0
     - one channel east of ``lb_y_lo``, pins west
   * - ``lb_c_hi``
     - MY
     - one channel west of ``lb_c_lo``, pins east
   * - ``lb_c_lo``
     - R0
     - east core edge, pins west

Each channel is 8.64 um wide (``LINE_BUFFER_CHANNEL_UM``) and holds the pair's
request and read registers and the hold buffers of the macros' inputs. Both
pairs abut the north core edge, the outer macro's back abuts the west or east
core edge, and a 1.08 um keep-out is placed only on each pin edge. A soft
blockage at 50% density keeps unrelated logic out of the channel during
global placement. The four macros are 84 um tall and each
has a column of its own, since stacking two would wall the die off from south
to north. The shorter macros stand south of them.

Measured results
----------------

The figures come from run 17 (``runs/17-release-make-signoff.rst``), the
``make signoff`` of release 1.0 at commit 2271c4e, and the read path's slack
from its final database by ``make line-buffer-slack`` (the paths into each
macro's request, address and write-data pins, and from its read data to the
loop filter's registers, at SS on the extraction).

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
     - Result
     - Run
   * - latency of every line-buffer read in the own check
     - at most 3 cycles
     - 3 cycles on each of 552 reads in 10 cases
     - run 17, commit 2271c4e
   * - setup slack of the line-buffer paths at SS
     - no violation
     - worst +281.4 ps, into ``lb_c_hi``'s write data from
       ``lb_write_pair``; read data to the loop filter +824.2 ps at worst
       (``lb_c_lo``)
     - run 17, commit 2271c4e, ``make line-buffer-slack``
   * - instances of the withdrawn 256x256 shape
     - none
     - none in 17 inputs (the two netlists, the databases of the flow, the
       run-time platform)
     - run 17, commit 2271c4e

.. list-table:: Line-buffer slack at SS by macro, run 17 (ps)
   :header-rows: 1

   * - Macro
     - Into the macro
     - Read data to the loop filter
   * - ``lb_y_lo``
     - +318.4
     - +848.6
   * - ``lb_y_hi``
     - +318.7
     - +843.3
   * - ``lb_c_lo``
     - +295.5
     - +824.2
   * - ``lb_c_hi``
     - +281.4
     - +828.2

Earlier runs read the same paths within a few ps of these. Run 12
(2226625) read worst +295.6 ps into ``lb_c_hi``'s write data and +842.6 ps
on the read data, run 13 +284.1 and +853.9, run 14 (098cda5) +275.5 and
+822.9, and run 15 (21dc231) +286.7 and +860.0. The own checks of runs 08
(c673774), 12, 14 and 15 gave 3 cycles on the same 552 reads and found no
instance of the withdrawn shape.
