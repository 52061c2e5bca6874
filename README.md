# Harissa-IDEC

Harissa-IDEC is the WebP lossy decode engine of a browser-class application
processor. It decodes VP8 key frames (4:2:0, with an optional alpha plane) up
to 2,048 pixels wide, taking compressed data and filtered alpha on two
AXI4-Stream inputs and returning pixel packets on a third. It is one flat
block, `harissa_idec`, on ASAP7 at 800 MHz with ten SRAM macros; the line
buffers were rebanked onto pairs of 256x128 macros after the memory release
withdrew the 256x256 shape (`doc/rebanking.rst`).

![Routed layout of run 22 (flow inputs of 37317f8): SRAMs green, standard cells beige under the M8 and M9 straps](runs/layout_routed.png)

**Release 1.0** is commit 2271c4e at LANES = 2 (`doc/release.rst`). Its
figures come from run 17, a `make signoff` of that commit from a clean
checkout (`runs/17-release-make-signoff.rst`).

**Release 1.1 is not declared.** Its candidate is commit 37317f8. Run 22,
`make signoff SIGNOFF_JOBS=10 HANDOFF_RUN=22 FLOW_THREADS=8` from a clean
checkout with an empty build folder on a 15-core Intel Xeon at 2.00 GHz,
ran to its end with **SIGNOFF PASS** (`runs/22-release-1.1-run.rst`). Its stages
through detailed route ran at 1d8272e and the rest at 37317f8, whose flow
inputs before the ECO are the same. `make release-check` (`signoff run
--release` in a run of its own) has not been run on run 22's build: the run
ended too late in the work session that ran it. 1.1 is declared once it
has.

**Status of run 22: SIGNOFF PASS from `make signoff`; the own clock tree
check is open; `--release` not yet run.** Sign-off at `harissa_idec`: 27
checks pass, and 7 have nothing to judge (lock, frozen, antenna, rebuilt,
levels, faults, record). The lock check had nothing to compare because the
run's checkout lay where the locked limits are not found; run alone on this
repository with the same `signoff/` folder it passes. Setup (+24.3 ps at
SS), hold (+7.85 ps at FF), port skew (45.8 ps against 62.5), clock-pin slew
(48.9 ps against 60), DRC, LVS, equivalence and the RTL comparison pass. Of
the own checks, five pass and the clock tree check fails on its aims
(320.6 to 482.6 ps of insertion and 162.0 ps of skew at SS, against 450 and
100), so the block is not signed off on the project's own checks; that item
and the rate at LANES = 8 are listed in `signoff/pending` with their causes
(What is open, below).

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

Figures from run 22's `make signoff` (flow inputs of 37317f8) unless a row
says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | decodes VP8 key frames with alpha bit-exactly | 16 of 16 bench items pass against the model; the model matches dwebp byte for byte on 33 images and gives the expected error or warning on 14 error and short-partition frames | sign-off bench, run 22; `make model-check` at 1208029 |
| Throughput, `mb_cycles` x `lanes`, LANES = 2 as built | at most 512 | 440 (220 x 2) on the workload; 454 (227 x 2) on 119 mode bins per MB | sign-off bench, run 22; `make bench-lanes LANES=2` at a649676 |
| Throughput at LANES = 4 | at most 512 | 492 (123 x 4) on the workload; 504 (126 x 4) on 119 mode bins per MB; all 12 bench tests pass | `make bench-lanes4` at 67e8c15 (the RTL of 37317f8) |
| Throughput at LANES = 8 | at most 512 | 864 (108 x 8) on the workload; 120 cycles for 119 mode bins per MB, so `mode_bins` fails; a listed miss, since an MB's 256 alpha bytes take 102.4 core cycles on the 32-bit alpha stream at 500 MHz | `make bench-lanes8` at 67e8c15 |
| Setup at SS | no violation | +24.3 ps (met; +9.4 ps in run 17); the worst path runs in the loop filter to lane 1's `s1_interior_ok` (`runs/22-worst-paths.txt`) | sign-off slack |
| Hold at SS, TT and FF | no violation | +24.3 ps at SS, +16.5 ps at TT, +7.85 ps at FF, in both modes (met) | sign-off slack |
| Slew and capacitance | Liberty's and the SDC's | no violation (13 of 13 items) | sign-off electrical |
| Clock-pin slew at TT | at most 60 ps | 48.9 ps at worst (met; 59.4 ps in run 17) | sign-off clocks |
| Port skew | registers on port paths within 5% of the period of the mean clock arrival | core clock 45.8 ps after the mean at SS, 40.7 at TT, 36.8 at FF, against 62.5, 0 of 30 over (met); fabric clock 39.8 ps against 100 | sign-off clocks |
| Clock tree | insertion under 450 ps and skew under 100 ps at SS, fewer than 3,000 hold buffers | 320.6 to 482.6 ps, skew 162.0 ps at SS, 106.9 ps at FF (a listed miss; 313.5 to 493.8 and 180.3 in run 17); 1,874 hold buffers inserted (1,819 after the tree, 1 at global route, 34 and 20 in the two ECO passes), under the aim | own check and the stages' logs |
| Global route overflow, M2 to M7 | none | 0 (857,515 um of wire) | run 22 |
| Detailed route | no violation | 0 at the route (62 minutes on 8 threads) and 0 after each ECO pass's route (70 and 62 minutes) | run 22; sign-off routing |
| DRC, LVS | sign-off's | pass (the kit has no LVS deck, so metal and vias are traced to the cells' pins) | sign-off drc and lvs |
| RTL against the netlist | sign-off's | pass: 152 of 152 outputs and 16,130 of 16,201 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles | sign-off rtl |
| Equivalence, crossings, structure, gate-level simulation | sign-off's | pass | sign-off |
| Static IR drop | at most 2% per rail | 1.07% (7.5 mV), with the SRAM loads of the specification, so an estimate | sign-off ir |
| Power | reported | 51.3 mW on the workload, 35.3 mW of it the SRAMs' specified loads | sign-off power |
| Cells | about 85,000 at synthesis (corrected at RTL freeze from 50,000) | 85,626 at synthesis and 87,459 placed (+2.9%, own check met); 91,702 after routing, with buffers | own check; sign-off figures |
| Utilisation (cells and taps over core less macros) | 56% | 54.8% at the floorplan (run 12, the same stage); 71.2% of the core less macros after routing, with buffers | sign-off figures |
| Outline | die area at most 35,310 um2 | core 200.016 x 168.480 um, die 204.336 x 172.800 um (35,309 um2); sign-off goals pass | `flow/settings.mk`; sign-off goals |
| SLVT share | at most 28% of cells | 8.3% at synthesis | run 17 (the same synthesis inputs) |
| Line-buffer read latency and slack | at most 3 cycles; no violation | 3 cycles on every one of 552 reads; worst +281.4 ps at SS on the line-buffer paths (`make line-buffer-slack`, run 17's final database; not run on run 22's) | own check; run 17 |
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

## What is open

- Release 1.1 is not declared. Run 22 gave SIGNOFF PASS from `make
  signoff` (above); `make release-check` has not been run on its build,
  since the run ended too late in its work session for the release bars'
  hour. That run, on run 22's build, is the step left before 1.1 is
  declared on 37317f8.
- Clock tree. Insertion and skew stay over the aims of 450 and 100 ps (own
  check): 320.6 to 482.6 ps and 162.0 ps at SS in run 22, the best final
  figure (run 17: 313.5 to 493.8 ps, 180.3 ps). The fourth and last attempt
  (1d8272e) centres each clock gate's flops on the clock's mean
  (`runs/21-gate-group-trim.rst`). The check reads the earliest sink's
  early arrival against the latest sink's late arrival under the SDC's
  0.95/1.05 derates, which alone take about 45 ps of the 100 ps aim. No
  further attempt is made.
- LANES = 8 misses its rate. The alpha stream alone needs 102.4 core cycles
  per MB, so 64 is out of reach of the interface, and the bench's
  `mode_bins` test fails at 120 cycles.
- The ECO's estimate of the nets that it adds at the tile store SRAM's
  write-data pins. Run 22's first pass lost 33.3 ps of setup from its
  estimate to its route there, more than its 30 ps margin, and the second
  pass closed it; a session that reads the pass's estimate as the pass does
  loads those nets' new delay cells with the SRAM pin alone
  (`runs/22-release-1.1-run.rst`). Not changed yet.
- The comment beside `CLOCK_NET_SPAN_UM` in `flow/settings.mk` says that
  at 40 um the loop filter's lane-0 leaf net gets leaf buffers of its own;
  it does not, since that net spans just under 40 um between cell centres
  (`runs/21-gate-group-trim.rst`). The file enters every stage's content
  stamp, so the comment stays as run 22 read it until the next change to
  the flow's settings; the net's slew is taken up by the ECO (48.9 ps at TT
  in run 22).

Closed in run 22: clock-pin slew at TT (59.4 ps against 60 in run 17; 48.9
ps in run 22), by the ECO's move of a leaf clock buffer whose flops read
over 54 ps at SS to the centre of its loads (1240b60, with 37317f8's
legalisation of the moved cell), and setup margin (+24.3 ps at SS against
+9.4 ps in run 17). The second ECO pass ran in a `make signoff` for the
first time and ran to its end.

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
| `make signoff` | the whole flow, then `signoff run` on every check and `make own-checks` (four to seven and a half hours on 8 threads: run 12 took 3 h 42 min, run 17 about 5 h 25 min on a slower machine, not counting its stopped second ECO pass, and run 22 about 7 h 20 min on that machine with both ECO passes: 2 h 30 min to detailed route, 3 h 40 min of ECO, 1 h 10 min of final stage, views, sign-off and own checks) |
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
