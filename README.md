# Harissa-IDEC

Harissa-IDEC is the WebP lossy decode engine of a browser-class application
processor. It decodes VP8 key frames (4:2:0, with an optional alpha plane) up
to 2,048 pixels wide, taking compressed data and filtered alpha on two
AXI4-Stream inputs and returning pixel packets on a third. It is one flat
block, `harissa_idec`, on ASAP7 at 800 MHz with ten SRAM macros; the line
buffers were rebanked onto pairs of 256x128 macros after the memory release
withdrew the 256x256 shape (`doc/rebanking.rst`).

![Routed layout of run 25 (9ae40b3): SRAMs green, standard cells beige under the M8 and M9 straps](runs/layout_routed.png)

**Release 1.0** is commit 2271c4e at LANES = 2 (`doc/release.rst`). Its
figures come from run 17, a `make signoff` of that commit from a clean
checkout (`runs/17-release-make-signoff.rst`).

**Release 1.1** is commit 782b251 at LANES = 2 (`doc/release.rst`). Run 23,
`make signoff SIGNOFF_JOBS=12 HANDOFF_RUN=23 FLOW_THREADS=14` from a clean
checkout of that commit with an empty build folder, on a 15-core AMD EPYC
machine with 47 GB, ran from synthesis to the own checks in one command in
2 h 21 min and gave **SIGNOFF PASS** (28 passed); `make release-check`
(`signoff run --release`, alone) on the same build then gave **SIGNOFF
PASS** (29 passed) (`runs/23-release-1.1.rst`). Run 22 (37317f8, whose flow
inputs differ from 782b251 only in a comment) had given SIGNOFF PASS from
`make signoff` on a 15-core Intel Xeon (`runs/22-release-1.1-run.rst`).

**Since 1.1.** 9ae40b3 makes each ECO pass's route keep the wires of the
nets that the pass leaves alone: the end of the pass's incremental global
route had removed every wire in the block, and the extraction at the start
of a pass had reordered them, so every ECO route up to run 24 drew the
whole design again (`runs/24-eco-wires.rst`). Run 25, `make signoff` of
9ae40b3 on run 24's route (the same flow inputs before the ECO, the same
15-core AMD EPYC machine, 14 flow threads), gave SIGNOFF PASS (28 passed) with +30.6 ps
of setup at SS, +9.5 ps of hold at FF and 46.7 ps of port skew against
62.5; its second ECO pass, with 54 nets routed, lost nothing from its
estimate to its route. The head differs from 9ae40b3 in records and
comments only. Release 1.1 stays on 782b251 with run 23's figures, which
the table below gives.

**Status of run 23: signed off by `signoff` in both runs; the own clock
tree check is open.** Setup (+8.9 ps at SS), hold (+3.4 ps at FF), port
skew (59.7 ps against 62.5), clock-pin slew (36.6 ps against 60), DRC, LVS,
equivalence and the RTL comparison pass; these end margins are thin on this
machine (What is open). Of the own checks, five pass and the clock tree
check fails on its aims (332.2 to 480.5 ps of insertion and 148.3 ps of
skew at SS, against 450 and 100), so the block is not signed off on the
project's own checks; that item and the rate at LANES = 8 are listed in
`signoff/pending` with their causes.

**What changed since 1.0.** Each ECO pass first routes again the nets
whose guides miss a pin and runs pin access before its own route ends, so
the second pass runs to its end (`runs/20-eco-guides.rst`; in run 22 it
ran and closed setup); the ECO repairs setup to a 30 ps margin and moves a
leaf clock buffer whose flops' clock-pin slew is high to the centre of its
loads, and legalises any cell that it moved (37317f8); the clock tree
centres each gate's flops on the clock's mean (`runs/21-gate-group-trim.rst`);
the closure margins are in `doc/spec.rst`.

**Release 1.0's notes.** `signoff run --release` on run 17's build, in a
run of its own (run 19, `runs/19-release-alone.rst`): SIGNOFF PASS (29
passed). Run beside `make signoff`'s sign-off run, it had failed equiv and
rtl: it read the RTL a third way (optimised) at a lower proof effort, and
reported the registers that it could not pair as different. The netlist is
the same in all three runs and does not differ from the RTL; a release
verdict is taken from a run of its own (`make release-check`). A clean
rebuild of 1.0 (run 18, `make signoff` with the Makefile's defaults on a
clean clone of 5f238be, flow inputs equal to 2271c4e, on a 15-core AMD EPYC
machine with 47 GB) stopped after 2 h 47 min in the second ECO pass with no
GDS and no verdict (`runs/18-clean-rebuild-of-1.0.rst`):

```
eco2: repair: slow setup -6.5 ps
[ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_filter/lb_y_rdata\[137\]$_DFFE_PP_/QN' and net 'u_filter/_02315_' at grid (25365, 88065): found route to 2 pins, expected 3
Error: eco.tcl, 72 RSZ-0074
```

Its first ECO pass read -6.5 ps of setup at SS after its route, where run
17 read +9.4 ps: the figures differ from machine to machine from the clock
tree on. So a clean `make signoff` of release 1.0 does not give SIGNOFF PASS
on every machine. Release 1.0 stays declared as it was, with this note.

## Targets and measured results

Figures from run 23's `make signoff` of 782b251 unless a row says
otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | decodes VP8 key frames with alpha bit-exactly | 16 of 16 bench items pass against the model; the model matches dwebp byte for byte on 33 images and gives the expected error or warning on 14 error and short-partition frames | sign-off bench, run 23; `make model-check` at 1208029 |
| Throughput, `mb_cycles` x `lanes`, LANES = 2 as built | at most 512 | 440 (220 x 2) on the workload; 454 (227 x 2) on 119 mode bins per MB | sign-off bench, run 23; `make bench-lanes LANES=2` at a649676 |
| Throughput at LANES = 4 | at most 512 | 492 (123 x 4) on the workload; 504 (126 x 4) on 119 mode bins per MB; all 12 bench tests pass | `make bench-lanes4` at 67e8c15 (the RTL of 37317f8) |
| Throughput at LANES = 8 | at most 512 | 864 (108 x 8) on the workload; 120 cycles for 119 mode bins per MB, so `mode_bins` fails; a listed miss, since an MB's 256 alpha bytes take 102.4 core cycles on the 32-bit alpha stream at 500 MHz | `make bench-lanes8` at 67e8c15 |
| Setup at SS | no violation | +8.9 ps (met; +24.3 ps in run 22, +9.4 ps in run 17); the worst path ends at the tile store SRAM's `wd_in[50]` through an ECO hold cell (`runs/23-worst-paths.txt`) | sign-off slack |
| Hold at SS, TT and FF | no violation | +24.8 ps at SS, +15.1 ps at TT, +3.4 ps at FF (met; +7.85 ps at FF in run 22) | sign-off slack; final stage |
| Slew and capacitance | Liberty's and the SDC's | no violation (13 of 13 items) | sign-off electrical |
| Clock-pin slew at TT | at most 60 ps | 36.6 ps at worst (met; 48.9 ps in run 22) | sign-off clocks |
| Port skew | registers on port paths within 5% of the period of the mean clock arrival | core clock 59.7 ps after the mean at SS, 54.7 at TT, 50.5 at FF, against 62.5, 0 of 30 over (met; 45.8 ps at SS in run 22); fabric clock 43.9 ps against 100 | sign-off clocks |
| Clock tree | insertion under 450 ps and skew under 100 ps at SS, fewer than 3,000 hold buffers | 332.2 to 480.5 ps, skew 148.3 ps at SS, 103.3 ps at FF (a listed miss; 320.6 to 482.6 and 162.0 in run 22); 2,301 hold buffers inserted (1,789 after the tree, 394 at global route, 102 and 16 in the two ECO passes), under the aim | own check and the stages' logs |
| Global route overflow, M2 to M7 | none | 0 (863,868 um of wire) | run 23 |
| Detailed route | no violation | 0 at the route (15.6 minutes on 14 threads) and 0 after each ECO pass's route (15.6 and 15.8 minutes) | run 23; sign-off routing |
| DRC, LVS | sign-off's | pass (the kit has no LVS deck, so metal and vias are traced to the cells' pins) | sign-off drc and lvs |
| RTL against the netlist | sign-off's | pass: 152 of 152 outputs and 16,130 of 16,201 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles | sign-off rtl |
| Equivalence, crossings, structure, gate-level simulation | sign-off's | pass | sign-off |
| Static IR drop | at most 2% per rail | 1.07% (7.5 mV), with the SRAM loads of the specification, so an estimate | sign-off ir |
| Power | reported | 51.3 mW on the workload at TT: 16.0 mW of standard cells, 19.7 mW from the SRAMs' Liberty models and 15.6 mW of the specification's SRAM loads, which sign-off adds to each macro (its `macro_power_mw` of 35.3 mW is those two together); budget 51.3 mW (`doc/integration.rst`) | sign-off power, run 25 (run 23: 51.3 mW) |
| Cells | about 85,000 at synthesis (corrected at RTL freeze from 50,000) | 85,626 at synthesis and 87,459 placed (+2.9%, own check met) | own check; sign-off figures |
| Utilisation (cells and taps over core less macros) | 56% | 54.8% at the floorplan (run 12, the same stage); 71.2% of the core less macros after routing, with buffers | sign-off figures |
| Outline | die area at most 35,310 um2 | core 200.016 x 168.480 um, die 204.336 x 172.800 um (35,309 um2); sign-off goals pass | `flow/settings.mk`; sign-off goals |
| SLVT share | at most 28% of cells | 8.3% at synthesis | run 17 (the same synthesis inputs) |
| Line-buffer read latency and slack | at most 3 cycles; no violation | 3 cycles on every one of 552 reads; worst +281.4 ps at SS on the line-buffer paths (`make line-buffer-slack`, run 17's final database; not run on runs 22 and 23) | own check; run 17 |
| Four-state reset, scan shift | no unknown control output; every chain shifts | four-state pass (690 samples, none unknown); scan shift passes all 16 chains (975 to 1,065 flops) | own checks |
| Withdrawn 256x256 shape | no instance | none in 20 inputs: netlists, databases, the run-time platform | own check |
| Mutants | sign-off's bars | pass: 30 of 30 caught over all modules, 18 of 20 in control logic (90%, bar 70%); the two survivors (93, 100, as in runs 15 and 17) change no port and fail the clock-gate checks of `tb/unit/gating` | sign-off mutants |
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
- the tile store registers the granted request (chip enable, write enable,
  address, write data) in flops beside its macro, so read data comes two
  cycles after the grant; the loop filter issues its reads so that they
  reach the memory in the same cycle as before, and the packer reads ahead
  to hide the extra cycle. Every unit takes its own registered copy of its
  domain's reset, and reset no longer reaches any SRAM's write data
  (9b63164). The reason is the worst setup path of run 23 and of a clean
  rebuild of release 1.1: the one core reset register drove the loop
  filter's write select across the die into the tile store's write-data
  multiplexer, ending behind a 200 ps hold cell at `wd_in[51]`
  (doc/design_review.rst, R18 to R24, for its review).

## What is open

- End margins. Release 1.1's run 23 closed with +8.9 ps of setup at SS,
  +3.4 ps of hold at FF and 59.7 ps of port skew against 62.5, within the
  spread seen between machines: its second ECO pass lost 21.6 ps of setup
  and 6.6 ps of hold from its estimate to its route, which drew every net
  anew (`runs/23-release-1.1.rst`). Since 9ae40b3 the ECO's route keeps the
  untouched nets' wires, and run 25 closed with +30.6 ps of setup and
  +9.5 ps of hold, its second pass ending where its estimate ended
  (`runs/24-eco-wires.rst`). Open: that has been shown on one route only
  (run 24's), not from a clean checkout of 9ae40b3 or on another machine;
  port skew comes from the clock tree and moves with it (45.8 ps in runs
  22 and 24, 46.7 ps in run 25, 59.7 ps in run 23); and the first pass still loses about 30
  ps at the tile store's write-data pins (next item), so two passes are
  needed.
- Clock tree. Insertion and skew stay over the aims of 450 and 100 ps (own
  check): 332.2 to 480.5 ps and 148.3 ps at SS in run 23 (run 22: 320.6 to
  482.6 ps, 162.0 ps; run 17: 313.5 to 493.8 ps, 180.3 ps). The fourth and last attempt
  (1d8272e) centres each clock gate's flops on the clock's mean
  (`runs/21-gate-group-trim.rst`). The check reads the earliest sink's
  early arrival against the latest sink's late arrival under the SDC's
  0.95/1.05 derates, which alone take about 45 ps of the 100 ps aim. No
  further attempt is made.
- LANES = 8 misses its rate. The alpha stream alone needs 102.4 core cycles
  per MB, so 64 is out of reach of the interface, and the bench's
  `mode_bins` test fails at 120 cycles. The other lane counts that the
  requirements accept were benched for the first time at 9b63164 (`make
  bench-lanes`, workload and `mode_bins` only): LANES = 3 gives 202 cycles
  per MB on both (606 against 512; the loop filter runs two passes at three
  lanes), and LANES = 5, 6 and 7 give 108 on the workload (540, 648 and 756)
  and 120 on 119 mode bins, for the same alpha-stream reason. Only LANES = 2
  (as built) and 4 meet the rate. These misses are older than 9b63164, which
  did not change them.
- The ECO's estimate of the nets that it adds at the tile store SRAM's
  write-data pins. Run 22's and run 24's first passes lost 33.3 ps of setup
  from their estimate to their route there, more than the 30 ps margin,
  and run 25's, with the untouched nets' wires kept, lost 29.5 ps; the
  second pass closes it. The pass's own estimate gives the new hold cells'
  nets 3.0 to 4.0 fF of wire, where the route's extraction reads 3.5 to
  5.7 fF (`runs/24-eco-wires.rst`; runs/22 had asked whether the estimate
  held any wire). Run 23's worst setup path ended the same way, at
  `wd_in[50]` behind a 203 ps hold cell. Not changed yet.

Closed in run 22: clock-pin slew at TT (59.4 ps against 60 in run 17; 48.9
ps in run 22), by the ECO's move of a leaf clock buffer whose flops read
over 54 ps at SS to the centre of its loads (1240b60, with 37317f8's
legalisation of the moved cell), and setup margin (+24.3 ps at SS against
+9.4 ps in run 17). The second ECO pass ran in a `make signoff` for the
first time and ran to its end.

Closed in run 23: release 1.1, declared on 782b251 with SIGNOFF PASS from
both `make signoff` and `make release-check`; the comment beside
`CLOCK_NET_SPAN_UM` in `flow/settings.mk` now says what runs 21 and 22 read.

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
| `make signoff` | the whole flow, then `signoff run` on every check and `make own-checks` (four to seven and a half hours on 8 threads: run 12 took 3 h 42 min, run 17 about 5 h 25 min on a slower machine, not counting its stopped second ECO pass, and run 22 about 7 h 20 min on that machine with both ECO passes: 2 h 30 min to detailed route, 3 h 40 min of ECO, 1 h 10 min of final stage, views, sign-off and own checks; run 23 took 2 h 21 min on a 15-core AMD EPYC at 14 flow threads and `SIGNOFF_JOBS=12`) |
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
