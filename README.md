# Harissa-IDEC

Harissa-IDEC is the WebP lossy decode engine of a browser-class application
processor. It decodes VP8 key frames (4:2:0, with an optional alpha plane) up
to 2,048 pixels wide, taking compressed data and filtered alpha on two
AXI4-Stream inputs and returning pixel packets on a third. It is one flat
block, `harissa_idec`, on ASAP7 at 800 MHz with ten SRAM macros; the line
buffers were rebanked onto pairs of 256x128 macros after the memory release
withdrew the 256x256 shape (`doc/rebanking.rst`).

![Routed layout of run 14 (098cda5): SRAMs green, standard cells beige under the M8 and M9 straps](runs/layout_routed.png)

**Status: not signed off.** The latest `make signoff`, run 14 (flow at
098cda5, with the stages before the scan stitch taken from run 13's build
under equal content stamps, and `signoff/pending` of b99cf55), gave
**SIGNOFF OPEN**: 26 checks pass, and slack and clocks are open on listed
items: hold misses by 8.9 ps at SS on one path, from port `scan_in[0]` to
the first register of scan chain 0, and the core clock's port registers are
93.9 ps apart at SS against 62.5. Setup (+14.4 ps at SS) and slew and
capacitance pass. Each open item is a row of `signoff/pending` with its
figure and cause; `runs/14-scan-ends-and-eco-parasitics.rst` has the run,
and `runs/runs.rst` the table of runs. The two causes are fixed in the flow
since run 14 (the ECO reads the SDC after its extraction; each core chain
begins as well as ends on an ungated flop), but neither fix has been through
a run. Release 1.0 is not declared, since no run is signed off.

What is closed: setup, slew and capacitance, clock-pin slew, routing (0
violations), DRC, LVS, equivalence, sign-off's RTL-to-netlist comparison,
crossings, gate-level simulation, static IR drop, power, the SDC checks,
mutants and coverage, the rate at LANES = 2 and 4, the cell count, the
outline, and the absence of the withdrawn shape. What is open: one hold
path, port skew, the clock tree's
insertion and skew and the hold-buffer count (own check and aim), and the
rate at LANES = 8.

## Targets and measured results

Figures from run 14's `make signoff` (flow at 098cda5) unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | decodes VP8 key frames with alpha bit-exactly | 16 of 16 bench items pass against the model; the model matches dwebp byte for byte on 33 images and gives the expected error or warning on 14 error and short-partition frames | sign-off bench, run 14; `make model-check` at 1208029 |
| Throughput, `mb_cycles` x `lanes`, LANES = 2 as built | at most 512 | 440 (220 x 2) on the workload; 454 (227 x 2) on 119 mode bins per MB | sign-off bench, run 14; `make bench-lanes LANES=2` at a649676 |
| Throughput at LANES = 4 | at most 512 | 492 (123 x 4) on the workload; 504 (126 x 4) on 119 mode bins per MB | `make bench-lanes4` at c341b99; workload, mode bins and back-pressure again at a649676 (123) |
| Throughput at LANES = 8 | at most 512 | 864 (108 x 8) on the workload; 120 cycles for 119 mode bins per MB; a listed miss, since above four lanes the tile-store buffer round trip and the alpha stream set the rate, as the specification says | `make bench-lanes8` at c341b99 |
| Setup at SS | no violation | +14.4 ps (met; -8.5 ps in run 13, +4.8 ps in run 12) | sign-off slack |
| Hold at SS, TT and FF | no violation | -8.9 ps at SS and -2.1 ps at TT on one path, port `scan_in[0]` to the first register of chain 0, in both modes; +1.5 ps at FF (a listed miss) | sign-off slack |
| Slew and capacitance | Liberty's and the SDC's | no violation (13 of 13 items; 4 pins in run 13, 6 in run 12) | sign-off electrical |
| Clock-pin slew at TT | at most 60 ps | 59.3 ps at worst (met) | sign-off clocks |
| Port skew | registers on port paths within 5% of the period | core clock 93.9 ps against 62.5 at SS, 76.7 at TT, 66.2 at FF: the chains end on late ungated flops and begin on early gated ones (a listed miss; 71.4 ps in run 13) | sign-off clocks |
| Clock tree | insertion under 450 ps and skew under 100 ps at SS, fewer than 3,000 hold buffers | 325.6 to 548.9 ps, skew 223.2 ps at SS, 147.3 ps at FF (a listed miss; 358.8 to 618.6 and 259.8 in run 13); 3,119 hold buffers in all (2,362 after the tree, 399 at global route, 340 and 18 in the two ECO passes), over the aim | own check and the stages' logs |
| Global route overflow, M2 to M7 | none | 0 (860,242 um of wire) | run 14 |
| Detailed route | no violation | 0 at the route (37 minutes on 8 threads), 0 after each of the two ECO routes (37 and 46 minutes) | run 14; sign-off routing |
| DRC, LVS | sign-off's | pass (the kit has no LVS deck, so metal and vias are traced to the cells' pins) | sign-off drc and lvs |
| RTL against the netlist | sign-off's | pass | sign-off rtl |
| Equivalence, crossings, structure, gate-level simulation | sign-off's | pass | sign-off |
| Static IR drop | at most 2% per rail | 1.07% (7.5 mV), with the SRAM loads of the specification, so an estimate | sign-off ir |
| Power | reported | 50.7 mW on the workload, 35.3 mW of it the SRAMs' specified loads | sign-off power |
| Cells | about 85,000 at synthesis (corrected at RTL freeze from 50,000) | 85,626 at synthesis and 87,428 placed (+2.9%, own check met) | own check |
| Utilisation (cells and taps over core less macros) | 56% | 54.8% at the floorplan (run 12, the same stage); 71.4% of the core less macros after routing, with buffers | sign-off figures |
| Outline | die area at most 35,310 um2 | core 200.016 x 168.480 um, die 204.336 x 172.800 um (35,309 um2); sign-off goals pass | `flow/settings.mk`; sign-off goals |
| SLVT share | at most 28% of cells | 8.3% at synthesis | run 12, the same synthesis |
| Line-buffer read latency and slack | at most 3 cycles; no violation | 3 cycles on every one of 552 reads; worst +275.5 ps at SS on the line-buffer paths (`make line-buffer-slack`) | own check; run 14's final database |
| Four-state reset, scan shift | no unknown control output; every chain shifts | four-state pass (690 samples, none unknown); scan shift: run 14's sign-off gave a miss on chains 7 and 8, a race of the check's zero-delay simulation, shown afterwards by a probe; with a 1 ps clock-to-output delay on every flop model the check passes all 16 chains of run 14's netlist | own checks; `scripts/check_scan_shift.py` after run 14 |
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

- Hold on one port path. Run 14 (098cda5) misses hold by 8.4 ps at SS and
  1.3 ps at TT from port `scan_in[0]` to the first register of chain 0. The
  ECO read the SDC, whose port budgets follow the registers' mean clock
  arrival when it is read, before its extraction, and so saw this path at
  +12.7 ps or better. The ECO now reads the SDC after the extraction; that
  change has not been through a run.
- Port skew. Run 14's chains end on the stream unit's ungated flops, but
  sign-off's port registers are the chains' first flops too, which still
  sit on gated trees: 70.9 ps before the mean to 68.8 ps after it against
  62.5, by a walk of run 14's extraction. The stitch now begins each core
  chain on an ungated flop as well, checked on the placed database only.
- Clock tree. The builder balances the gated branches against the ungated
  one coarsely: by gate, the core's flops arrive from 415 to 557 ps at SS
  (run 13), each gate's flops within a few ps. Insertion and skew stay over
  the aims of 450 and 100 ps (own check).
- LANES = 8 misses its rate, as the specification expects.
- Release 1.0 waits for a signed-off run. The hand-off views are built by
  every `make signoff` from its final database, and were compared by hand
  at a few pins and arcs (`doc/integration.rst`).

Closed in run 14: setup at SS (+14.4 ps on the final stage's extraction)
and slew (no pin over the limit), by an ECO that estimates the nets it
changes from their global routes under the extraction and runs twice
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
