# Harissa-IDEC

Harissa-IDEC is the WebP lossy decode engine of a browser-class application
processor. It decodes VP8 key frames (4:2:0, with an optional alpha plane) up
to 2,048 pixels wide, taking compressed data and filtered alpha on two
AXI4-Stream inputs and returning pixel packets on a third. It is one flat
block, `harissa_idec`, on ASAP7 at 800 MHz with ten SRAM macros; the line
buffers were rebanked onto pairs of 256x128 macros after the memory release
withdrew the 256x256 shape (`doc/rebanking.rst`).

![Routed layout of run 17 (2271c4e): SRAMs green, standard cells beige under the M8 and M9 straps](runs/layout_routed.png)

**Release 1.0** is commit 2271c4e at LANES = 2 (`doc/release.rst`). Its
figures come from run 17, a `make signoff` of that commit from a clean
checkout (`runs/17-release-make-signoff.rst`).

**Status of 1.0: SIGNOFF PASS from `make signoff` and from `--release` run on its own; the own clock tree check is open.** Run 17's
`make signoff` gave **SIGNOFF PASS** at `harissa_idec`: 28 checks pass, and
6 have nothing to judge (frozen, antenna, rebuilt, levels, faults, record).
Setup (+9.4 ps at SS), hold (+6.8 ps at FF), port skew (54.5 ps against
62.5), clock-pin slew (59.4 ps against 60), DRC, LVS, equivalence and the
RTL comparison pass. Of the own checks, five pass and the clock tree check
fails on its aims (313.5 to 493.8 ps of insertion and 180.3 ps of skew at
SS, against 450 and 100), so the block is not signed off on the project's
own checks; that item and the rate at LANES = 8 are listed in
`signoff/pending` with their causes (What is open, below). `signoff run
--release` on run 17's build, in a run of its own (run 19,
`runs/19-release-alone.rst`): **SIGNOFF PASS** (29 passed). Run beside
`make signoff`'s sign-off run, it had failed equiv and rtl: it read the RTL
a third way (optimised) at a lower proof effort, and reported the registers
that it could not pair as different. The netlist is the same in all three
runs and does not differ from the RTL; a release verdict is taken from a run
of its own (`make release-check`).

**A clean rebuild of release 1.0 stopped (run 18).** `make signoff` with
the Makefile's defaults on a clean clone of 5f238be (flow inputs equal to
2271c4e), on a 15-core AMD EPYC machine with 47 GB, stopped after 2 h 47 min
in the second ECO pass with no GDS and no verdict
(`runs/18-clean-rebuild-of-1.0.rst`):

```
eco2: repair: slow setup -6.5 ps
[ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_filter/lb_y_rdata\[137\]$_DFFE_PP_/QN' and net 'u_filter/_02315_' at grid (25365, 88065): found route to 2 pins, expected 3
Error: eco.tcl, 72 RSZ-0074
```

Its first ECO pass read -6.5 ps of setup at SS after its route, where run
17 read +9.4 ps: the figures differ from machine to machine from the clock
tree on. So a clean `make signoff` of release 1.0 does not give SIGNOFF PASS
on every machine. Release 1.0 stays declared as it was, with this note.

**Release 1.1 is not yet declared.** Its changes are committed: each ECO
pass routes again the nets whose guides miss a pin and runs pin access before
its own route ends, so the second pass now runs to its end on the database
where it stopped (`runs/20-eco-guides.rst`); the ECO repairs setup to a
30 ps margin and moves a leaf clock buffer whose flops' clock-pin slew is
high; the clock tree centres each gate's flops on the clock's mean
(`runs/21-gate-group-trim.rst`); the closure margins are in `doc/spec.rst`.
Its `make signoff` from a clean checkout, run 22, had reached the first ECO pass's route
when this README was written, so none of the figures below is from it yet
(`runs/22-release-1.1-run.rst`).

## Targets and measured results

Figures from run 17's `make signoff` (2271c4e) unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | decodes VP8 key frames with alpha bit-exactly | 16 of 16 bench items pass against the model; the model matches dwebp byte for byte on 33 images and gives the expected error or warning on 14 error and short-partition frames | sign-off bench, run 17; `make model-check` at 1208029 |
| Throughput, `mb_cycles` x `lanes`, LANES = 2 as built | at most 512 | 440 (220 x 2) on the workload; 454 (227 x 2) on 119 mode bins per MB | sign-off bench, run 17; `make bench-lanes LANES=2` at a649676 |
| Throughput at LANES = 4 | at most 512 | 492 (123 x 4) on the workload; 504 (126 x 4) on 119 mode bins per MB; all 12 bench tests pass | `make bench-lanes4` at 67e8c15 (the RTL of 2271c4e) |
| Throughput at LANES = 8 | at most 512 | 864 (108 x 8) on the workload; 120 cycles for 119 mode bins per MB, so `mode_bins` fails; a listed miss, since an MB's 256 alpha bytes take 102.4 core cycles on the 32-bit alpha stream at 500 MHz | `make bench-lanes8` at 67e8c15 |
| Setup at SS | no violation | +9.4 ps (met; +10.8 ps in run 15); the worst path ends at the mode parser's `mode_prob` (`runs/17-worst-paths.txt`) | sign-off slack |
| Hold at SS, TT and FF | no violation | +25.3 ps at SS, +14.9 ps at TT, +6.8 ps at FF, in both modes (met) | sign-off slack |
| Slew and capacitance | Liberty's and the SDC's | no violation (13 of 13 items) | sign-off electrical |
| Clock-pin slew at TT | at most 60 ps | 59.4 ps at worst (met) | sign-off clocks |
| Port skew | registers on port paths within 5% of the period of the mean clock arrival | core clock 54.5 ps after the mean at SS, 49.8 at TT, 46.0 at FF, against 62.5, 0 of 30 over (met; 104.9 ps in run 15); fabric clock 21.4 ps against 100 | sign-off clocks |
| Clock tree | insertion under 450 ps and skew under 100 ps at SS, fewer than 3,000 hold buffers | 313.5 to 493.8 ps, skew 180.3 ps at SS, 110.6 ps at FF (a listed miss; 323.0 to 538.0 and 215.0 in run 15); 2,014 hold buffers in all (1,657 after the tree, 335 at global route, 22 in the ECO), under the aim | own check and the stages' logs |
| Global route overflow, M2 to M7 | none | 0 (855,100 um of wire) | run 17 |
| Detailed route | no violation | 0 at the route (63 minutes on 8 threads) and 0 after the ECO's route (75 minutes) | run 17; sign-off routing |
| DRC, LVS | sign-off's | pass (the kit has no LVS deck, so metal and vias are traced to the cells' pins) | sign-off drc and lvs |
| RTL against the netlist | sign-off's | pass: 152 of 152 outputs and 16,130 of 16,201 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles | sign-off rtl |
| Equivalence, crossings, structure, gate-level simulation | sign-off's | pass | sign-off |
| Static IR drop | at most 2% per rail | 1.07% (7.5 mV), with the SRAM loads of the specification, so an estimate | sign-off ir |
| Power | reported | 51.3 mW on the workload, 35.3 mW of it the SRAMs' specified loads | sign-off power |
| Cells | about 85,000 at synthesis (corrected at RTL freeze from 50,000) | 85,626 at synthesis and 87,459 placed (+2.9%, own check met) | own check |
| Utilisation (cells and taps over core less macros) | 56% | 54.8% at the floorplan (run 12, the same stage); 71% of the core less macros after routing, with buffers | sign-off figures; final stage |
| Outline | die area at most 35,310 um2 | core 200.016 x 168.480 um, die 204.336 x 172.800 um (35,309 um2); sign-off goals pass | `flow/settings.mk`; sign-off goals |
| SLVT share | at most 28% of cells | 8.3% at synthesis | run 17 |
| Line-buffer read latency and slack | at most 3 cycles; no violation | 3 cycles on every one of 552 reads; worst +281.4 ps at SS on the line-buffer paths (`make line-buffer-slack`) | own check; run 17's final database |
| Four-state reset, scan shift | no unknown control output; every chain shifts | four-state pass (690 samples, none unknown); scan shift passes all 16 chains (975 to 1,065 flops) | own checks |
| Withdrawn 256x256 shape | no instance | none in 17 inputs: netlists, databases, the run-time platform | own check |
| Mutants | sign-off's bars | pass: 30 of 30 caught over all modules, 18 of 20 in control logic (90%, bar 70%); the two survivors (93, 100, as in run 15) change no port and fail the clock-gate checks of `tb/unit/gating` | sign-off mutants |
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

- Release 1.1 is not declared. Its run, run 22 (`make signoff
  SIGNOFF_JOBS=10 HANDOFF_RUN=22 FLOW_THREADS=8` of 1d8272e from a clean
  checkout with an empty build folder, on a 15-core Intel Xeon), holds the
  ECO and clock tree changes below; it had reached the first ECO pass's route when this
  record was written, so it has no verdict yet (`runs/22-release-1.1-run.rst`).
- Clock tree. Insertion and skew stay over the aims of 450 and 100 ps (own
  check): 313.5 to 493.8 ps and 180.3 ps at SS in run 17, the best final
  figure. The fourth and last attempt (1d8272e) centres each clock gate's
  flops on the clock's mean; at global route on run 17's placement it
  narrowed the check's skew from 176.9 to 143.5 ps (`runs/21-gate-group-trim.rst`).
  The check reads the earliest sink's early arrival against the latest
  sink's late arrival under the SDC's 0.95/1.05 derates, which alone take
  about 45 ps of the 100 ps aim. Its final figure comes from run 22.
- LANES = 8 misses its rate. The alpha stream alone needs 102.4 core cycles
  per MB, so 64 is out of reach of the interface, and the bench's
  `mode_bins` test fails at 120 cycles.
- Clock-pin slew at TT (59.4 ps against 60 in run 17, on one leaf net).
  The tree stage's span rule at 40 um (1d8272e) did not reach that net (run
  22's global route still reads 56.7 ps there); the ECO now moves a leaf
  clock buffer whose flops read over 54 ps at SS to the centre of its loads
  (1240b60). Its figure comes from run 22 once resumed with that ECO.

Closed in run 20: the second ECO pass. It stopped in runs 17 and 18
(RSZ-0074) because the first pass kept a net's guides after it resized and
moved one of its cells. Each pass now starts by routing again every net whose
guides miss a pin, and runs pin access before its own incremental route
ends. On run 17's first-pass database, where it had stopped, the second pass
ran to its end: +30.2 ps of setup at SS on its estimate, +25.1 ps after its
route, hold +9.3 ps at FF, and 0 pins outside their guides after it (116
after run 17's first pass). The ECO's setup margin is now 30 ps, since its
route draws every net anew (`runs/20-eco-guides.rst`, and the closure
margins in `doc/spec.rst`).

Closed in run 19: the `--release` verdict. Alone on run 17's build it gives
SIGNOFF PASS with the same proofs as the ordinary run; its failures in run
17 came from sharing the machine with the ordinary run
(`runs/19-release-alone.rst`).

Closed in run 17: port skew (the core clock's port registers within 62.5 ps
of the mean), by trimming the ungated register tree's delay chain to the
clock's mean in the clock tree stage. Closed in run 15: hold (+8.3 ps at
FF), by an ECO that reads the constraints after its extraction, and the
hold-buffer count. Closed in run 14: setup and slew, by an ECO that
estimates the nets it changes from their global routes under the
extraction (`runs/14-scan-ends-and-eco-parasitics.rst`).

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
| `make route`, `make eco`, `make eco2`, `make gds` | the flow after placement: clock tree, routing, the ECO on the routed database and its second pass (run only when the first leaves a violation; `ECO2=always` forces it), GDS |
| `make handoff HANDOFF_RUN=NN` | the hand-off views from the final database (`doc/integration.rst`) |
| `make signoff` | the whole flow, then `signoff run` on every check and `make own-checks` (four to six hours on 8 threads: run 12 took 3 h 42 min, run 17 about 5 h 25 min on a slower machine, not counting its stopped second ECO pass) |
| `make release-check` | `signoff run --release` on the build that `make signoff` left, into `build/signoff/release`; run it on its own, not beside another sign-off run |
| `make own-checks` | the project's own sign-off scripts |
| `make line-buffer-slack` | setup slack at SS of the line-buffer paths on the final database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, rebanking record, release note |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` the SRAM models |
| `model/` | Python reference model |
| `tb/` | top-level bench, vectors, unit benches, four-state and scan benches |
| `tests/cases/` | the project's own test images and their generator options |
| `flow/` | constraints and the OpenROAD flow stages |
| `signoff/` | sign-off configuration, locked limits, pending list, own checks |
| `scripts/` | generators and own checks |
| `runs/` | run table, run records, layout pictures |
