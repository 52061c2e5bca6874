Harissa-IDEC integration notes
==============================

``harissa_idec`` is a flat hard block on ASAP7 with ten SRAM macros inside.
The chip sees it through three AXI4-Stream ports on the fabric clock, the core
and fabric clocks, one reset per clock domain and sixteen scan chains. Inside
the block, signals route on M1 to M7 and the power grid takes M8 and M9. The
supply pins are the block's M9 straps. The protocol at the ports is in the
interface specification (``interface.rst``), and the line-buffer rebanking is
recorded in ``rebanking.rst``.

``make handoff``, which ``make signoff`` also runs, writes the views into
``build/flow/handoff/`` from the final database:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``harissa_idec.gds``
     - layout, streamed from the final DEF with the kit's cell layouts
   * - ``harissa_idec.v``
     - routed netlist
   * - ``harissa_idec_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics of the routed netlist at each corner; ASAP7 has
       one extraction rule set, so the three are the same extraction
   * - ``harissa_idec.lef``
     - abstract, with every layer that the block uses covered by an
       obstruction
   * - ``harissa_idec_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at the slow, typical and fast corners
   * - ``harissa_idec.func.sdc``, ``harissa_idec.shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``harissa_idec_pins.csv``
     - every pin with its edge, position, layer and direction
   * - ``manifest.txt``
     - the commit and run that made the views, and the SHA-256 of each

Every text view starts with a comment line that names the commit and the run
that made it (``make handoff HANDOFF_RUN=NN``). The GDS carries no such line,
so the manifest names it by its hash.

Outline
-------

The die is 204.336 x 172.800 um and the core 200.016 x 168.480 um, with a
margin of 2.16 um on every side, so the core starts at (2.16, 2.16) um. The
outline was fixed at RTL freeze (1208029). Its core area of 33,247 um2
(``CORE_AREA_OVERRIDE_UM2`` in ``flow/settings.mk``) comes from the
specification's formula at 56% utilisation and 1.2:1. The floorplan script
rounds the width up to a multiple of eight sites and the height to a multiple
of eight rows, so the SRAM pins at the core edges land on tracks.

Pins
----

The floorplan script places the signal pins in four groups. Each group takes a
window of one edge, set by the macros beside it, and the pins keep at least
two tracks apart. Pins on the west edge are on M4 and pins on the north and
south edges are on M5. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Window
   * - west
     - M4
     - ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - from 1 um above the stacked probability SRAMs to 1 um below the
       north-west line-buffer pair
   * - south
     - M5
     - ``s_axis_cmp_*``
     - from 2 um east of ``above_ctx`` to 2 um west of the core centre
   * - south
     - M5
     - ``s_axis_alpha_*``
     - between ``intra_row`` and ``alpha_row``, 2 um clear of each
   * - north
     - M5
     - ``m_axis_pix_*``
     - between the two line-buffer pairs, 2 um clear of each, over the
       output packer

Every group is kept together in the order of its port list
(``set_io_pin_constraint -group -order``), but the exact slot of each pin is
chosen by ``place_pins``. The order that counts is therefore the one in
``harissa_idec_pins.csv``. ``flow/handoff.tcl`` writes it in its slow-corner
session from the pins of the final database, one line per pin shape, with the
columns ``edge``, ``position_um``, ``pin``, ``layer``, ``direction``,
``x_um`` and ``y_um``. Lines are sorted by edge and then by position along the
edge. The position is the y of the pin's centre on the west and east edges and
its x on the north and south edges, in um from the die origin. The top level
should take its pin order from this file or from the abstract, and never from
the port list.

Power
-----

The block's supply pins are its VDD and VSS straps on M9, which run north
to south across the core. The block has no supply pin on any other layer, so
the top level must meet these straps with M9 straps of the same width,
spacing, pitch and offset. Each pitch holds one VDD and one VSS strap, and
the abstract's pins tell which is which. Offsets are counted from the core's
west edge for vertical straps and from its south edge for horizontal ones.

.. list-table:: Power grid of the block (um)
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Spacing
     - Pitch
     - Offset
   * - M9
     - main straps, supply pins
     - 1.6
     - 0.4
     - 21.6
     - 2.0
   * - M8
     - main straps
     - 1.6
     - 0.4
     - 21.6
     - 2.0
   * - M7
     - link from M6 to M8, one pair for each M8 pair
     - 0.544
     - 0.2
     - 21.6
     - 2.0
   * - M6
     - straps
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M5
     - straps
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M5 over the SRAMs
     - reach the macros' M4 supply bars
     - 0.12
     - 0.072
     - 2.7
     - 1.0
   * - M1, M2
     - rails along the rows
     - 0.018
     -
     -
     -

Static IR drop
~~~~~~~~~~~~~~

The limit is 2% per rail, from the chip's supply to every cell of the block.
Sign-off measures the block's share with the supplies ideal at its M9 pins,
so the drop of the top-level grid down to those pins adds to it. The top level
must therefore hold its own drop at the block's pins to 2% less the block's
measured drop. Run 17 (``runs/17-release-make-signoff.rst``, the ``make
signoff`` of release 1.0) measured 1.07% (7.5 mV) static at TT, as runs 12
and 15 did, so the top level may lose at most 0.93% down to the block's
pins.

Sign-off's power figure adds the SRAM loads of the specification (2.0 mW for
each 256x128 and the 64x256, 1.2 mW for the 256x64, 0.8 mW for the 256x32
and each 128x64, 15.6 mW for the ten) to each macro's own power from its
Liberty model, which is abstract. Both parts are estimates. Run 25 (9ae40b3)
gave 51.3 mW at TT on the sustained workload:

.. list-table:: Power of run 25 on the workload (sign-off power report)
   :header-rows: 1

   * - Part
     - mW
   * - standard cells (internal, switching and leakage)
     - 16.0
   * - SRAM macros, their Liberty models
     - 19.7
   * - SRAM loads of the specification
     - 15.6
   * - total (sign-off ``power_mw``)
     - 51.3

Sign-off's ``macro_power_mw`` of 35.3 mW is the sum of the last two rows, not
the specification's loads alone. The integrator's power budget should use the
signed-off total of the head, 52.4 mW in run 30 (below), which is also the
power behind the IR-drop figure above. It counts the SRAMs twice over (their models and the
specified loads), so it is an upper bound; a budget that takes the
specification's loads as the whole SRAM power would be 31.6 mW.
Run 27 (b48714f, the registered tile store and the reset copies) gave 51.5
mW: 16.2 mW of standard cells and the same 35.3 mW of SRAMs. Run 29
(582ea37, the bin loops in SLVT) gave 51.9 mW: 16.6 mW of standard cells,
1.5 mW of it leakage at TT, and the same 35.3 mW of SRAMs. Run 30 (5e0bee0,
the token decoder's block start sets and MB record queue) gave 52.4 mW:
17.1 mW of standard cells and the same 35.3 mW of SRAMs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - core
     - ``clk_core``
     - 1.25 ns (800 MHz)
     - 10 ns
     - 38 ps
     - 8 ps
   * - fabric
     - ``clk_fabric``
     - 2.0 ns (500 MHz)
     - 10 ns
     - 60 ps
     - 8 ps

The two clocks are asynchronous, and every signal between them crosses inside
the block through Gray-coded FIFO pointers or the reset handshake. The SDC
bounds each crossing by ``set_max_delay 1250 -ignore_clock_latency`` and cuts
its hold check. A top level that times the block from its netlist and SPEF
must keep these exceptions as the hand-off SDC gives them. An asynchronous
clock group in their place would drop the bound.

Each clock reaches its registers through the block's own tree. In run 17,
sign-off measured a mean arrival of 398.0 ps at SS on the core clock (292.6
ps at TT, 233.2 ps at FF) and 275.4 ps on the fabric clock, with 126.6 ps of
skew on the core clock. The own check reads 313.5 to 493.8 ps on the core
clock at SS, over the aims of 450 ps of insertion and 100 ps of skew (see
``signoff/pending``). The timing models include this insertion in their
arcs from the clock pins.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and asynchronous at the pin.
Each is synchronised by two flops in its own domain and used synchronously
from there, and ``rst_core_n`` also by two flops in the fabric domain, which
close the stream ports without waiting for the core. Both must be asserted at
power-up. ``rst_core_n`` must stay low for at least two ``clk_fabric`` cycles
(4 ns) and ``rst_fabric_n`` for at least one, since a shorter pulse may be
missed or may leave the ports open after the core has gone into reset. The
block stretches a pulse for as long as the other domain needs to see it, so
either reset may be asserted alone at any time. The interface's Resets
section gives the edge of ``clk_fabric`` by which each port closes. The SDC bounds the wire from
each reset pin to its synchroniser by 1,250 ps and cuts its hold check.

.. list-table:: A reset of one domain alone, in mid-traffic
   :header-rows: 1

   * - Reset
     - What the chip sees
   * - ``rst_core_n``
     - The frame in progress is lost. ``s_axis_cmp_tready`` and
       ``s_axis_alpha_tready`` stay low during the reset. A pixel beat that
       was already presented stays until it is taken, and the open packet is
       then closed by one abort beat (``tuser`` = 0b1000, ``tkeep`` = 0,
       ``tdata`` = 0, ``tlast`` = 1). When the core leaves reset, the rest of
       an open input packet is taken and dropped, the alpha planes still owed
       are dropped as they arrive, and the first packet out is the reset
       status.
   * - ``rst_fabric_n``
     - All three streams stop at once, with ``tvalid`` and ``tready`` low. The
       frame in progress is aborted and the core returns to idle. No frame
       done status is sent for it, and the first packet after the reset is
       the reset status.

After either reset, a beat offered in the first cycle after the reset ends is
not taken until both domains are out of reset and the FIFOs have been cleared.
``tready`` stays low until then. Beats inside the FIFOs when a core reset
arrives are lost.

Port budgets
------------

Each budget is the part of the period that the top level may use outside the
pin. It is counted from the clock as it arrives at a register of the block
near the mean arrival of that clock (sign-off's ``at_mean_arrival`` gives the
reference pin). A stream's budget applies to both directions of that
interface, because its interconnect is the same. The minimum input and output
delay is 0 on every port. The SDC drives every input with
``BUFx4_ASAP7_75t_L`` and loads every output with 10 fF.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Functional
     - Scan shift
   * - ``s_axis_cmp_tdata``, ``tkeep``, ``tlast``, ``tvalid``
     - in
     - ``clk_fabric``
     - 900
     - 4,000
   * - ``s_axis_cmp_tready``
     - out
     - ``clk_fabric``
     - 900
     - 4,000
   * - ``s_axis_alpha_tdata``, ``tkeep``, ``tlast``, ``tvalid``
     - in
     - ``clk_fabric``
     - 800
     - 4,000
   * - ``s_axis_alpha_tready``
     - out
     - ``clk_fabric``
     - 800
     - 4,000
   * - ``m_axis_pix_tdata``, ``tkeep``, ``tuser``, ``tlast``, ``tvalid``
     - out
     - ``clk_fabric``
     - 1,000
     - 4,000
   * - ``m_axis_pix_tready``
     - in
     - ``clk_fabric``
     - 1,000
     - 4,000
   * - ``scan_en``, ``scan_in[14:0]``
     - in
     - ``clk_core``
     - 500
     - 4,000
   * - ``scan_out[14:0]``
     - out
     - ``clk_core``
     - 500
     - 4,000
   * - ``scan_in[15]``
     - in
     - ``clk_fabric``
     - 800
     - 4,000
   * - ``scan_out[15]``
     - out
     - ``clk_fabric``
     - 800
     - 4,000
   * - ``rst_core_n``
     - in
     - ``clk_core``
     - input delay 0, at most 1,250 to the synchroniser
     - as functional
   * - ``rst_fabric_n``
     - in
     - ``clk_fabric``
     - input delay 0, at most 1,250 to the synchroniser
     - as functional

Sign-off measures the port registers against the mean clock arrival of all
the clock's registers, the same mean that the port budgets count from, and
holds them within 5% of the period. Every core chain begins and ends on an
ungated flop of the stream unit, and the clock tree stage trims the delay
chain ahead of those flops until they are centred on the clock's mean. In
run 17 the 30 port registers of the core clock lay within 54.5 ps of the
mean at SS (49.8 at TT, 46.0 at FF) against 62.5, and the 1,036 of the
fabric clock within 21.4 ps against 100; every port budget was met. Runs 12
to 15 missed on the core clock (up to 104.9 ps in run 15), before the chain
was trimmed.

Timing models
-------------

The flow writes one Liberty model per sign-off corner:
``harissa_idec_slow.lib`` from the SS cell libraries, ``harissa_idec_typical.lib``
from the TT ones and ``harissa_idec_fast.lib`` from the FF ones. Each is
written by ``write_timing_model`` in an OpenROAD session of its own, from the
routed database and its SPEF with propagated clocks and the functional SDC.
With several corners loaded in one session the fast model would take the slow
clock-to-output and hide hold misses at the top level. The top level should
likewise load one model per corner: the slow one for setup at SS, and the
typical and fast ones for hold at TT and FF. The models cover the functional
mode only, so scan shift is timed at the top level from the netlist, the SPEF
and the shift SDC.

The inputs are driven ideally while the model is written, because the SDC's
driving cell would otherwise be counted into every arc. The top level adds its
own drivers.

The kit gives its SRAMs one abstract view at the typical corner, and the same
view is read in all three sessions. The SDC derates the SRAMs' own delays by 10%
each way. Every arc that passes through an SRAM is therefore an estimate at
both corners.

Scan
----

Scan is full scan with 16 chains. The flow stitches them after global
placement, and no chain crosses a clock domain. The fabric domain holds about
a sixteenth of the flops, so it takes one chain and the core takes the other
fifteen:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Ports
     - Shift clock
   * - 0 to 14
     - core
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_core``
   * - 15
     - fabric
     - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_fabric``

The flops of each domain are split into chains of equal count, ordered by
clock gate and then by place. Each core chain ends on an ungated flop of the
stream unit whose value reset defines within eight edges of each clock, so
that ``scan_out`` is known during reset, and begins on another ungated flop
(both since run 15). Run 17 stitched chains of 975 to 1,065 flops, and the
scan shift check found every one shifting with its traced length and
polarity on run 17's final database.
The scan flops (SDFH) have only
a QN output, so every stage inverts and a chain of odd length returns its
input inverted. ``scan_en`` selects the scan inputs and opens every clock gate
(``SE`` of each ``ICGx1``). It is timed on ``clk_core`` in both modes and must
be held low in functional mode, as the functional SDC assumes.

Shift runs at 100 MHz on both clocks with ``scan_en`` held high
(``harissa_idec.shift.sdc``). Every scan port then has 40% of the 10 ns
period on the clock of its chain, and the stream ports have the same on the
fabric clock. The tester may run the two shift clocks apart, so the crossings
keep their functional bound of 1,250 ps in this mode too.

Each chain ends on a flop whose value reset defines, and never on a
synchroniser's first stage. That flop drives ``scan_out`` directly, so the
scan outputs toggle in functional mode and read a known value after reset.

Host answer time
----------------

The engine pulls its compressed data by issuing requests on the pixel stream,
and the host answers each with a data packet. For full rate the host must
answer within 100 ns of taking the request's beat. Slower answers are decoded
correctly at a lower rate. The host must also drain the pixel stream
independently of its answers, since a request can wait behind pixel packets
that the host has not yet taken.

Withdrawn SRAM shape
--------------------

The memory release withdrew the 256x256 single-port shape
(``fakeram7_256x256``), and the block contains no instance of it. The line
buffers that were planned on it now use pairs of 256x128 macros
(``rebanking.rst``). Three things keep the shape out:

* ``flow/platform.sh`` builds the flow's run-time copy of the ASAP7 platform
  (``build/platform``) and deletes every view of the shape from it, so an
  instance would fail at synthesis for want of a Liberty cell and at the
  floorplan for want of a LEF. The script fails if any file of the shape is
  left.
* The floorplan script stops on any macro whose master is not one of the five
  listed in ``MACRO_MASTERS``.
* ``scripts/check_withdrawn.py``, one of the own checks of ``make signoff``,
  searches the netlists, the masters and instances of every database and
  every file of the platform copy for the name.

In run 17 the own check found no instance in 17 inputs (the two netlists,
the databases of the flow and the run-time platform); runs 08, 12 and 15
found none either. The top level must not bring the shape back through its own
libraries.

Views compared by hand
----------------------

The views of run 17 (``make handoff HANDOFF_RUN=17`` inside its ``make
signoff``, headers naming commit 2271c4ec51ce) were read against each other
at a few pins and arcs, the GDS through KLayout's reader and the LEF and
Liberty as text. This is a reading of samples, not a full comparison.

.. list-table:: LEF abstract against the GDS
   :header-rows: 1

   * - Pin
     - LEF: layer, rectangle (um)
     - GDS: layer/purpose of the label and pin shape
   * - ``clk_core``
     - M4, 0 82.128 0.084 82.152
     - 40/2 label at 0.042 82.140; 40/251 box 0 82.128 0.084 82.152
   * - ``rst_core_n``
     - M4, 0 82.320 0.084 82.344
     - 40/2 label at 0.042 82.332; 40/251 box 0 82.320 0.084 82.344
   * - ``scan_in[0]``
     - M4, 0 84.048 0.084 84.072
     - 40/2 label at 0.042 84.060; 40/251 box 0 84.048 0.084 84.072
   * - ``scan_out[15]``
     - M4, 0 84.144 0.084 84.168
     - 40/2 label at 0.042 84.156; 40/251 box 0 84.144 0.084 84.168
   * - ``s_axis_cmp_tdata[0]``
     - M5, 96.336 0 96.360 0.084
     - 50/2 label at 96.348 0.042; 50/251 box 96.336 0 96.360 0.084
   * - ``m_axis_pix_tdata[0]``
     - M5, 117.744 172.716 117.768 172.800
     - 50/2 label at 117.756 172.758; 50/251 box 117.744 172.716 117.768 172.800
   * - ``VDD`` (strap at x = 5.36)
     - M9, 5.36 2.151 6.96 170.649 (one of ten rectangles)
     - 90/2 label at 6.160 86.400; 90/251 box 5.360 2.151 6.960 170.649

The LEF's size (204.336 by 172.8) is the die, and its 304 pins match the
pin list's 322 rows once the supply straps (20 rows for VDD and VSS) are
counted as the two pins they belong to. Each signal pin above has the same
edge, layer and centre in ``harissa_idec_pins.csv``.

.. list-table:: Slow Liberty model against the functional SDC (ps)
   :header-rows: 1

   * - Port
     - Liberty arc (slow), against the clock pin
     - SDC budget, against the registers' mean clock arrival
   * - ``s_axis_cmp_tvalid``
     - setup 254.1 (rise) and 215.4 (fall), hold 105.9 and 84.1, on
       ``clk_fabric``
     - input delay at most 900 and at least 0 of 2,000
   * - ``s_axis_cmp_tready``
     - clock to output 779.4 to 1,078.8 over the load table (1.44 to 92.16
       fF), 801.5 to 874.1 at 11.52 fF
     - output delay 900
   * - ``m_axis_pix_tvalid``
     - clock to output 615.3 to 847.0, 642.3 to 649.7 at 11.52 fF
     - output delay 1,000
   * - ``m_axis_pix_tready``
     - setup 452.1 and 505.5, hold 124.1 and 75.3
     - input delay at most 1,000 and at least 0

The model counts from the clock pin and the SDC from the registers' mean
arrival, 275.4 ps later at SS on the fabric clock (run 17's sign-off). On
that basis each arc sits inside its budget: an input that arrives 900 ps
after the mean arrival reaches the pin's setup time with 2,000 - 254.1 -
(900 + 275.4) = 570.5 ps to spare, an input held 0 ps after the mean
arrival is held 275.4 ps after the clock pin against 105.9 ps of hold, and
at the SDC's 10 fF load the outputs are valid by 874.1 ps
(``s_axis_cmp_tready``) and 649.7 ps (``m_axis_pix_tvalid``) after the
clock pin, against the 1,100 + 275.4 and 1,000 + 275.4 ps that their
output delays leave of the period.
