# Harissa-IDEC

Harissa-IDEC is the WebP lossy decode engine of a browser-class application
processor. It decodes VP8 key frames (4:2:0, with an optional alpha plane) up
to 2,048 pixels wide, taking compressed data and filtered alpha on two
AXI4-Stream inputs and returning pixel packets on a third. It is one flat
block, `harissa_idec`, on ASAP7 at 800 MHz with ten SRAM macros; the line
buffers were rebanked onto pairs of 256x128 macros after the memory release
withdrew the 256x256 shape (`doc/rebanking.rst`).

![Routed layout of run 15 (21dc231): SRAMs green, standard cells beige under the M8 and M9 straps](runs/layout_routed.png)

**Status: not signed off.** The latest `make signoff`, run 15 (21dc231,
from a clean checkout, with the stages before the scan stitch taken from
run 14's build under equal content stamps), gave **SIGNOFF FAIL**: 26
checks pass, slack failed only on a row of `signoff/pending` that had gone
stale because hold now passes, and clocks is open on the listed port skew.
The core clock's port registers sit up to 104.9 ps after the mean clock
arrival of all its registers at SS, against 62.5. Setup (+10.8 ps at SS),
hold (+8.3 ps at FF), slew and capacitance pass. The stale row has been
removed since. Of the own checks, the clock tree check fails on the aims
for insertion and skew, and the scan shift check, as it stood at 21dc231,
failed two chains on a race of its own simulation; changed at 9495b7d, it
passes all 16 chains of run 15's netlist. `runs/15-ungated-chain-starts.rst` has the run, and
`runs/runs.rst` the table of runs. The cause of the port skew is known: the
tree builder clocks every port register of the core clock, all ungated
stream-unit flops, through a chain of ten delay buffers. Since 54b4741 the
clock tree stage shortens that chain to centre those flops on the mean, and
gates whose sinks lie far apart get copies by location; neither change has
been through a full run (run 16, started on 54b4741, was routed and
stopped in its first ECO pass when the session ended). Release 1.0 is not declared, since no run is signed off.

What is closed: setup, hold, slew and capacitance, clock-pin slew, routing
(0 violations), DRC, LVS, equivalence, sign-off's RTL-to-netlist
comparison, crossings, gate-level simulation, static IR drop, power, the
SDC checks, mutants and coverage, the rate at LANES = 2 and 4, the cell
count, the outline, the hold-buffer count (2,978 against the aim of 3,000),
and the absence of the withdrawn shape. What is open: port skew, the clock
tree's insertion and skew (own check and aim), and the rate at LANES = 8.

## Targets and measured results

Figures from run 15's `make signoff` (21dc231) unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | decodes VP8 key frames with alpha bit-exactly | 16 of 16 bench items pass against the model; the model matches dwebp byte for byte on 33 images and gives the expected error or warning on 14 error and short-partition frames | sign-off bench, run 15; `make model-check` at 1208029 |
| Throughput, `mb_cycles` x `lanes`, LANES = 2 as built | at most 512 | 440 (220 x 2) on the workload; 454 (227 x 2) on 119 mode bins per MB | sign-off bench, run 15; `make bench-lanes LANES=2` at a649676 |
| Throughput at LANES = 4 | at most 512 | 492 (123 x 4) on the workload; 504 (126 x 4) on 119 mode bins per MB | `make bench-lanes4` at c341b99; workload, mode bins and back-pressure again at a649676 (123) |
| Throughput at LANES = 8 | at most 512 | 864 (108 x 8) on the workload; 120 cycles for 119 mode bins per MB; a listed miss, since above four lanes the tile-store buffer round trip and the alpha stream set the rate, as the specification says | `make bench-lanes8` at c341b99 |
| Setup at SS | no violation | +10.8 ps (met; +14.4 ps in run 14) | sign-off slack |
| Hold at SS, TT and FF | no violation | +27.7 ps at SS, +16.9 ps at TT, +8.3 ps at FF, in both modes (met; -8.9 ps at SS in run 14) | sign-off slack |
| Slew and capacitance | Liberty's and the SDC's | no violation (13 of 13 items) | sign-off electrical |
| Clock-pin slew at TT | at most 60 ps | 58.0 ps at worst (met) | sign-off clocks |
| Port skew | registers on port paths within 5% of the period of the mean clock arrival | core clock 104.9 ps after the mean at SS (18 of 30 over), 85.4 at TT, 73.5 at FF, against 62.5: every core port register is an ungated flop behind the builder's chain of delay buffers (a listed miss; 93.9 ps in run 14) | sign-off clocks |
| Clock tree | insertion under 450 ps and skew under 100 ps at SS, fewer than 3,000 hold buffers | 323.0 to 538.0 ps, skew 215.0 ps at SS, 137.4 ps at FF (a listed miss; 325.6 to 548.9 and 223.2 in run 14); 2,978 hold buffers in all (2,363 after the tree, 503 at global route, 81 and 31 in the two ECO passes), under the aim | own check and the stages' logs |
| Global route overflow, M2 to M7 | none | 0 (855,449 um of wire) | run 15 |
| Detailed route | no violation | 0 at the route (37 minutes on 8 threads); the first ECO route left one M2 spacing marker at a tile-store SRAM pin, the second 0 (38 and 35 minutes) | run 15; sign-off routing |
| DRC, LVS | sign-off's | pass (the kit has no LVS deck, so metal and vias are traced to the cells' pins) | sign-off drc and lvs |
| RTL against the netlist | sign-off's | pass | sign-off rtl |
| Equivalence, crossings, structure, gate-level simulation | sign-off's | pass | sign-off |
| Static IR drop | at most 2% per rail | 1.07% (7.5 mV), with the SRAM loads of the specification, so an estimate | sign-off ir |
| Power | reported | 50.7 mW on the workload, 35.3 mW of it the SRAMs' specified loads | sign-off power |
| Cells | about 85,000 at synthesis (corrected at RTL freeze from 50,000) | 85,626 at synthesis and 87,437 placed (+2.9%, own check met) | own check |
| Utilisation (cells and taps over core less macros) | 56% | 54.8% at the floorplan (run 12, the same stage); 71.3% of the core less macros after routing, with buffers | sign-off figures |
| Outline | die area at most 35,310 um2 | core 200.016 x 168.480 um, die 204.336 x 172.800 um (35,309 um2); sign-off goals pass | `flow/settings.mk`; sign-off goals |
| SLVT share | at most 28% of cells | 8.3% at synthesis | run 12, the same synthesis |
| Line-buffer read latency and slack | at most 3 cycles; no violation | 3 cycles on every one of 552 reads; worst +286.7 ps at SS on the line-buffer paths (`make line-buffer-slack`) | own check; run 15's final database |
| Four-state reset, scan shift | no unknown control output; every chain shifts | four-state pass (690 samples, none unknown); scan shift passes all 16 chains of run 15's final database with the check at 9495b7d, which gives every flop model a 1 ps clock-to-output delay; the check as it stood at 21dc231, which run 15's `make signoff` ran, failed chains 7 and 8 one flop short, a race of its zero-delay simulation shown by a probe of run 14's netlist | own checks; `runs/15-ungated-chain-starts.rst` |
| Withdrawn 256x256 shape | no instance | none in 18 inputs: netlists, databases, the run-time platform | own check |
| Mutants | sign-off's bars | pass; the two survivors (93, 100) change no port and fail the clock-gate checks of `tb/unit/gating` | sign-off mutants |
| Coverage | 90% of lines and branches | 96.9% of lines, 95.3% of branches | sign-off coverage |

## RTL freeze

The RTL was frozen at commit 1208029 (84,649 cells, 11,183 um2 of standard
cells, 12,606 um2 with every flop counted as its scan flop). By the
specification's formula at 56% and 1.2:1 this gave a core of 33,247 um2,
which the row and track grids round up to 200.016 x 168.480 um; that outline
is now a locked goal. The planned size was corrected at the freeze from the
first estimate of about 50,000 cells to about 85,000 at LANES = 2, the
setting nearest the estimate (specification, Size). Later RTL changes, each
with its reason:

- clock gates clocked by another gate take the root clock and the AND of
  both enables (runs/06: the tree then has one gate level);
- the loop filter's tile-store write select and left-word select are copied
  once per 64-bit row (run 08's worst setup path);
- reconstruction takes an MB buffer's credit at its first tile write at
  LANES 4 and above (the failing `mode_bins` run at LANES = 4; LANES = 2
  proved unchanged by equivalence). Run 11 includes it; run 10 does not;
- reconstruction and the alpha unfilter give the tile store one registered
  copy of their request per 64-bit row (a649676; run 11's worst setup path).
  Runs 12 and 13 include it.

## What is open

- Port skew. Sign-off holds the port registers within 62.5 ps of the mean
  clock arrival of all the clock's registers. Since run 15 every port
  register of the core clock is an ungated stream-unit flop, and the tree
  builder clocks all 59 of those through a chain of ten delay buffers, so
  they arrive 37.5 to 106.7 ps after the mean by a walk of run 15's
  extraction. The clock tree stage now removes buffers from the end of that
  chain until those flops are centred on the mean (54b4741). Run 16, on
  that commit, was routed with 0 violations and stopped in its first ECO
  pass when the session ended. A walk of its routed extraction at SS puts
  the 30 port registers from 33.4 ps before to 43.0 ps after the mean; the
  same walk of run 15 gave up to 106.7 ps where sign-off read 104.9 ps.
- Clock tree. Insertion and skew stay over the aims of 450 and 100 ps (own
  check). The latest flops are the ungated ones above, and gates whose
  sinks span more than about 100 um spread their own flops by up to 95 ps.
  Gates over 110 um now get copies by location (54b4741). At global route
  run 16 read 354.5 to 485.1 ps on the placement estimate, against 372.4 to
  533.4 ps for run 15, with 870 fewer hold buffers (1,996 against 2,866).
- LANES = 8 misses its rate, as the specification expects.
- Release 1.0 waits for a signed-off run. The hand-off views are built by
  every `make signoff` from its final database, and were compared by hand
  at a few pins and arcs (`doc/integration.rst`).

Closed in run 15: hold (+8.3 ps at FF), by an ECO that reads the
constraints after its extraction, and the hold-buffer count. Closed in run
14: setup and slew, by an ECO that estimates the nets it changes from their
global routes under the extraction and runs twice
(`runs/14-scan-ends-and-eco-parasitics.rst`).

## Building

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts' ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3,
and Debian's `webp` package (cwebp and dwebp) for the test images.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make model-check` | the Python reference model against dwebp on every test image |
| `make cases`, `make vectors`, `make roms` | regenerate test images, bench vectors and ROM tables |
| `make unit` | the unit benches under `tb/unit`, with the clock-gate checks |
| `make bench-lanes LANES=N` | every bench test at another lane count, with the rates (`bench-lanes4`, `bench-lanes8`) |
| `make place` | the flow through placement |
| `make route`, `make eco`, `make eco2`, `make gds` | the flow after placement: clock tree, routing, the ECO on the routed database and its second pass, GDS |
| `make handoff HANDOFF_RUN=NN` | the hand-off views from the final database (`doc/integration.rst`) |
| `make signoff` | the whole flow, then `signoff run` on every check and `make own-checks` (about four hours on 8 threads: run 12 took 3 h 42 min) |
| `make own-checks` | the project's own sign-off scripts |
| `make line-buffer-slack` | setup slack at SS of the line-buffer paths on the final database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, rebanking record |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` the SRAM models |
| `model/` | Python reference model |
| `tb/` | top-level bench, vectors, unit benches, four-state and scan benches |
| `tests/cases/` | the project's own test images and their generator options |
| `flow/` | constraints and the OpenROAD flow stages |
| `signoff/` | sign-off configuration, locked limits, pending list, own checks |
| `scripts/` | generators and own checks |
| `runs/` | run table, run records, layout pictures |
