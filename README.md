# Harissa-IDEC

Harissa-IDEC is the WebP lossy decode engine of a browser-class application
processor. It decodes VP8 key frames (4:2:0, with an optional alpha plane) up
to 2,048 pixels wide, taking compressed data and filtered alpha on two
AXI4-Stream inputs and returning pixel packets on a third. It is one flat
block, `harissa_idec`, on ASAP7 at 800 MHz with ten SRAM macros; the line
buffers were rebanked onto pairs of 256x128 macros after the memory release
withdrew the 256x256 shape (`doc/rebanking.rst`).

![Routed layout of run 30 (5e0bee0): SRAMs green, standard cells beige under the M8 and M9 straps](runs/layout_routed.png)

**Release 1.0** is commit 2271c4e at LANES = 2 (`doc/release.rst`). Its
figures come from run 17, a `make signoff` of that commit from a clean
checkout (`runs/17-release-make-signoff.rst`).

**Release 1.1** is commit 782b251 at LANES = 2 (`doc/release.rst`). Run 23,
`make signoff SIGNOFF_JOBS=12 HANDOFF_RUN=23 FLOW_THREADS=14` from a clean
checkout of that commit with an empty build folder, on a 15-core AMD EPYC
machine with 47 GB, ran from synthesis to the own checks in one command in
2 h 21 min and gave **SIGNOFF PASS** (28 passed); `make release-check`
(`signoff run --release`, alone) on the same build then gave **SIGNOFF
PASS** (29 passed) (`runs/23-release-1.1.rst`). A clean rebuild of 782b251
on the same kind of machine also gave SIGNOFF PASS from both, with +5.5 ps
of setup and 62.45 ps of port skew against 62.5 (`doc/release.rst`).

**No release after 1.1.** The head is signed off by run 30 but not
declared a release: `make release-check` was not run on its build.

**Status of the head: SIGNOFF PASS on run 30, not signed off on the
project's own checks.** Run 30, `make signoff HANDOFF_RUN=30` at the
Makefile's defaults (14 flow threads, 12 sign-off jobs) from a clean
checkout of 5e0bee0 on a 15-core AMD EPYC (family 25, model 1, no AVX-512),
gave **SIGNOFF PASS** (28 passed) in 3 h 17 min; later commits change
records and documents only (`runs/30-bin-rate.rst`). Setup is +31.1 ps at
SS and hold +10.0 ps at FF, the core clock's port registers sit 28.1 ps
from its mean at SS and clock-pin slew reads 49.7 ps at TT. Of the own
checks six pass and the clock tree check fails on its aims: the core clock
reads 357.3 to 541.9 ps of insertion and 184.7 ps of skew at SS, against
450 and 100, and the fabric clock 101.9 ps of skew at SS. Both bin loops
miss their placed target of 1,050 ps (1,138.6 and 1,069.9 ps on the final
extraction). These, the rate of a frame that mixes dense MBs with runs of
MBs of few bins at LANES = 2, and the rate at lane counts other than 2 and
4 stand in `signoff/pending` with their causes.

**Changes in run 30's design.** Above the stage budget the token decoder
now decodes one bin a cycle across block ends and MB starts (b667cda,
5e0bee0; `doc/spec.rst`, Token decoder):

- The twelve probability sets that can start a block are held in flops,
  written with the probability memories, so a block end or an MB start
  needs no read. Most block ends had cost a cycle waiting for the set of
  the block after.
- An MB starts one cycle after the previous MB's last bin (three before).
- MB records go through a queue of four, and a row of empty blocks of one
  MB takes one entry of the coefficient FIFO.

The bench's `bin_rate` test holds four frames to one core cycle a bin, or
to 512/LANES for an MB of fewer bins, within 3% over the MBs of a steady
window, measured at the ports. It fails on the RTL before the change at
LANES = 2 and 8 and passes after it (`make bench-lanes` at 5e0bee0):

| Frame | Bins an MB | LANES = 2, before / after | LANES = 8, before / after |
|---|---|---|---|
| `rate_i16_512x64` | 313.0 | 340.4 / 314.4 | 340.4 / 314.4 |
| `rate_sparse_512x64` | 125.0 | 220.3 / 220.1 (256 allowed) | 152.0 / 126.4 |
| `rate_mixed_256x64` | 618.7 | 641.8 / 620.6 | 641.7 / 620.5 |
| `tokens_256x64_alpha` | 921.3 | 1,007.4 / 997.8 (1,050.0 allowed) | 954.8 / 933.1 (941.2 allowed) |

The change adds 4,762 cells at synthesis (91,568), most of them the
twelve sets and their lookups; the placed count is 8.6% over the plan of
85,000, inside the own check's 10%.

**Changes in run 29's design.** Each was found by a test at the ports and
has a bench case that fails on the RTL before it and passes after it at
LANES = 2 and 8 (`doc/verification.rst`):

- A configuration that arrives while a frame is open is parked in the
  packet decoder, so the open frame's answers pass it; the host may send
  one configuration ahead of the open frame (`config_ahead`).
- `rst_core_n` has a second synchroniser in the fabric domain, which closes
  the stream ports by the second fabric edge after the pin falls; the
  shortest legal `rst_core_n` pulse is two fabric cycles (`short_core_reset`;
  `doc/interface.rst`, Resets).
- A token buffer's waiting request keeps the token decoder's clock gate
  open, so it is taken once (`token_requests`).
- The packer's chroma height holds 14 bits, so a height of 16,383 sends its
  chroma packets (`tall`).
- The first partition's own bits are counted against its size, so reading
  past its end sets the frame done warning (`first_warning`), and a first
  partition under two bytes is decoded from zeros, as the format's decoder
  does (`one_byte`).
- The SLVT share is an own check on the final netlist (12.9% in run 30),
  and synthesis stops on it; every cell between the bin loops' registers is
  SLVT (`make bin-loop-reports`).

No ECO script or patch outside the flow exists: both ECO passes are flow
stages that `make` runs.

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

Figures from run 30's `make signoff` (sign-off of 5e0bee0) unless a row
says otherwise; release 1.1's figures (run 23) are in `doc/release.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | decodes VP8 key frames with alpha bit-exactly | 16 of 16 bench items pass against the model (twelve runs, some of chained tests); the model matches dwebp byte for byte on the images that dwebp decodes and gives the expected error or warning on the error and short-partition frames | sign-off bench, run 30; `make model-check` |
| Throughput, `mb_cycles` x `lanes`, LANES = 2 as built | at most 512 | 438 (219 x 2) on the workload; 452 (226 x 2) on 119 mode bins per MB | sign-off bench, run 30; `make bench-lanes LANES=2` at 6441078 |
| Throughput at LANES = 4 | at most 512 | 484 (121 x 4) on the workload; 504 (126 x 4) on 119 mode bins per MB; all 12 bench tests pass | `make bench-lanes LANES=4` at 9b63164 |
| Throughput at LANES = 8 | at most 512 | 864 (108 x 8) on the workload; 120 cycles for 119 mode bins per MB, so `mode_bins` fails; a listed miss, since an MB's 256 alpha bytes take 102.4 core cycles on the 32-bit alpha stream at 500 MHz | `make bench-lanes LANES=8` at 9b63164 |
| Token rate above the stage budget | one core cycle a bin | within 3% of each MB's bins (or 512/LANES) on four frames at LANES = 2 and 8 (`bin_rate`); 1.000 bins a decoding cycle in the token decoder | sign-off bench, run 30; `make bench-lanes` at 5e0bee0 |
| Throughput at LANES = 3, 5, 6, 7 | at most 512 | 606 (202 x 3), 540, 648 and 756 (108 x 5, 6, 7) on the workload; listed misses | `make bench-lanes` at 9b63164 |
| Setup at SS | no violation | +31.1 ps (met); worst path `u_transform/g_row[0].u_row.add_b_wide[2]` to `u_transform/assembly[121]` | sign-off slack |
| Hold at SS, TT and FF | no violation | +14.9 ps at SS, +14.9 ps at TT, +10.0 ps at FF (met) | sign-off slack |
| Slew and capacitance | Liberty's and the SDC's | no violation (13 of 13 items) | sign-off electrical |
| Clock-pin slew at TT | at most 60 ps | 49.7 ps (met; 40.8 ps in run 29) | sign-off clocks |
| Port skew | registers on port paths within 5% of the period of the mean clock arrival | core clock 28.1 ps at SS, 24.4 at TT, 21.8 at FF, 0 of 30 over (met; 17.6 ps in run 29); fabric clock 47.5 ps against 100 | sign-off clocks |
| Clock tree | insertion under 450 ps and skew under 100 ps at SS, fewer than 3,000 hold buffers | core clock 357.3 to 541.9 ps, skew 184.7 ps at SS, 87.5 ps at FF (a listed miss); fabric clock 101.9 ps at SS (a listed miss, 77.8 ps in run 29); 2,715 hold buffers (2,034 after the tree, 410 at global route, 259 and 12 in the ECO passes) | own check and the stages' logs |
| Global route overflow, M2 to M7 | none | 0 (935,116 um of wire) | run 30 |
| Detailed route | no violation | 0 at the route and after each ECO pass's route | run 30; sign-off routing |
| DRC, LVS | sign-off's | pass (the kit has no LVS deck, so metal and vias are traced to the cells' pins) | sign-off drc and lvs |
| RTL against the netlist | sign-off's | pass: 152 of 152 outputs and 18,014 of 18,050 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles | sign-off rtl |
| Equivalence, crossings, structure, gate-level simulation | sign-off's | pass | sign-off |
| Static IR drop | at most 2% per rail | 1.07% (7.5 mV), with the SRAM loads of the specification, so an estimate | sign-off ir |
| Power | reported | 52.4 mW on the workload at TT: 17.1 mW of standard cells and 35.3 mW of SRAMs, which is their Liberty models' 19.7 mW plus the specification's loads of 15.6 mW, which sign-off adds to each macro (its `macro_power_mw`); budget 52.4 mW (`doc/integration.rst`) | sign-off power |
| Cells | about 85,000 at synthesis (corrected at RTL freeze from 50,000) | 91,568 at synthesis and 92,292 placed (+8.6%, own check met; run 29: 86,806 and 87,589) | own check; sign-off figures |
| Utilisation (cells and taps over core less macros) | 56% at the start | 59.4% at the floorplan in run 30 (54.8% in run 12) and 60.9% placed in the CI flow, a listed miss; 74.3% of the core less macros after routing, with buffers | run 30; CI floorplan check; sign-off figures |
| Outline | die area at most 35,310 um2 | core 200.016 x 168.480 um, die 204.336 x 172.800 um (35,309 um2); sign-off goals pass | `flow/settings.mk`; sign-off goals |
| SLVT share | at most 28% of cells | 12.9% of the final netlist's 102,294 cells (8.0% at synthesis, 18.2% after the bin-loops stage) | own check `check-vt`, run 30 |
| Bin loops, placed target | 1,050 ps register to register at SS, in SLVT | token loop 1,138.6 ps, mode loop 1,069.9 ps on the final extraction, every cell between loop registers in SLVT (a listed miss; both meet the clock) | `make bin-loop-reports`, run 30 |
| Line-buffer read latency and slack | at most 3 cycles; no violation | 3 cycles on every one of 552 reads; +303.0 ps at SS on the line-buffer paths in run 27 (`make line-buffer-slack`, not run on runs 29 and 30) | own check; run 27 |
| Four-state reset, scan shift | no unknown control output; every chain shifts | four-state pass (690 samples, none unknown); scan shift passes all 16 chains (1,071 to 1,129 flops) | own checks |
| Withdrawn 256x256 shape | no instance | none in 21 inputs: netlists, databases, the run-time platform | own check |
| Mutants | sign-off's bars | pass: 29 of 30 caught over all modules (one proved equivalent), 18 of 20 in control logic (90%, bar 70%); survivors 5, 95 and 103, which no port shows at the default of two lanes (`doc/verification.rst`) | sign-off mutants |
| Coverage | 90% of lines and branches | 97.3% of lines, 95.9% of branches | sign-off coverage |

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
- the token decoder keeps the twelve block start sets in flops, starts an
  MB one cycle after the last, queues four MB records, and the coefficient
  FIFO shares one entry among an MB's empty blocks in a row (b667cda,
  5e0bee0; run 30). The reason is the bin rate above the stage budget,
  which most block ends and every MB start cut below one bin a cycle.

## What is open

- Bin loops. Both miss their placed target of 1,050 ps register to
  register at SS on run 30's final extraction: the token loop reads
  1,138.6 ps and the mode loop 1,069.9 ps, with every cell between their
  registers in SLVT and under 25 ps of wire, while both meet the clock
  (+31.3 and +89.6 ps). The plan's fallback, one bin of speculation, is an
  RTL change and is not built.
- Token rate of a mixed frame at LANES = 2. The token decoder decodes one
  bin a decoding cycle and every `bin_rate` frame meets its allowance, but
  `tokens_256x64_alpha`, whose window alternates runs of MBs of 25 bins
  with MBs of about 2,700, takes 997.8 core cycles an MB at LANES = 2
  against 921.3 bins (1,050.0 allowed MB by MB; 933.1 at LANES = 8). After
  a run of small MBs, which the transform and reconstruction take about
  230 cycles each for, the 64-entry coefficient FIFO fills with the next
  dense MB's coefficients and the decoder waits. A queue of eight records
  instead of four gave the same figure. The 0.98 check of `token_rate`
  runs only in `make bench-lanes` builds, because its probe reaches inside
  the design.
- Clock tree. Insertion and skew stay over the aims of 450 and 100 ps for
  the core clock (own check): 357.3 to 541.9 ps and 184.7 ps at SS in run
  30 (run 29: 332.3 to 512.3 ps, 180.0 ps). The check reads the earliest
  sink's early arrival against the latest sink's late arrival under the
  SDC's 0.95/1.05 derates, which alone take about 45 ps of the 100 ps aim.
  No further attempt is made on it. The fabric clock misses its aim by 1.9
  ps in run 30 (101.9 ps; 77.8 ps in run 29) with no change to the flow's
  clock steps; that was not traced. The core port registers sit 28.1 ps
  from the mean in run 30 (17.6 ps in run 29); nothing in the flow sets it
  by construction.
- Starting utilisation. The outline was fixed at the RTL freeze for 56% of
  the core less the macros, and the die area is a locked goal. With the
  token decoder's block start sets and record queue (4,762 cells at
  synthesis) the floorplan stage reads 59.4% in run 30 and the placed
  database of the CI flow 60.9%, outside the floorplan check's 56 +- 2.
  `scripts/check_floorplan.py` reports it as a listed miss
  (`floorplan_utilisation` in `signoff/pending`) and still fails on any
  other item, or on this one if the row is taken out. Run 30 routed with 0
  overflow at this utilisation.
- Hold repair after the clock tree inserted 2,034 buffers in run 30 (19 in
  run 29), 2,715 in all against the aim of 3,000; the cause was not traced.
- The first ECO pass closed at +7.5 ps after its route in run 30, under its
  aim of +25 ps; the second pass brought the final figure to +31.1 ps.
- The probability store's inputs. On run 27's final extraction a hold cell
  sits on a path with under 100 ps of setup slack only at `u_prob_lo`'s
  write data (+80.5 ps); its addresses read +33.4 ps. These are the set
  reads in front of the bin loop, which the architecture fixes, so they
  were not registered.
- Lane counts other than 2 and 4 miss the rate. At LANES = 8 the alpha
  stream alone needs 102.4 core cycles per MB, so 64 is out of reach of the
  interface, and the bench's `mode_bins` test fails at 120 cycles. The
  other lane counts that the requirements accept were benched for the first
  time at 9b63164 (`make bench-lanes`, workload and `mode_bins` only):
  LANES = 3 gives 202 cycles per MB on both (606 against 512; the loop
  filter runs two passes at three lanes), and LANES = 5, 6 and 7 give 108
  on the workload (540, 648 and 756) and 120 on 119 mode bins, for the same
  alpha-stream reason. These misses are older than 9b63164, which did not
  change them.
- Mutants 5, 95 and 103 survive sign-off's draw. Mutant 5 (the alpha
  unfilter's hand-over) is caught at LANES = 8 only; 95 and 103 only clock
  registers whose contents nothing reads, which the clock-gate checks of
  `make unit` catch (`doc/verification.rst`).
- Cases not reproduced or not tested: the LANES = 8 hang of the token
  request (the duplicate-request check catches its cause instead); a third
  configuration sent while one is parked (documented to wait at the head of
  the FIFO); a legal core reset pulse that starts inside another reset's
  exchange, whose request crosses after the fabric has left its cleared
  state, could leave the ports open for one cycle; a pulse shorter than
  legal that only the fabric synchroniser sees gives a reset status with
  neither bit set. The metastable one-edge-later figures of the reset
  closing are derived from the RTL, not simulated.
- One-byte token partitions decoded as the format's decoder does on the
  RTL before the repair too; only the first partition needed the change.
- A frame that ends with a header error (codes 1 to 3) has its warning bit
  at 0, also when its first partition was read past its end while the
  partition size table was checked.
- Repeatability beyond global route. Two builds matched every stage to
  global route (run 27b); the detailed route and the ECO were not run twice,
  and runs 29 and 30 were each built once.
- Not run on run 30's build: `make release-check`. The rates at LANES = 3
  to 7 were not measured again at 5e0bee0.

Closed in run 30: the token decoder's bin rate above the stage budget
(one bin a decoding cycle; `bin_rate` passes at LANES = 2 and 8).

Closed in run 29: port skew and clock-pin slew (17.6 and 40.8 ps against
62.5 and 60), and the setup margin (+30.7 ps at SS; the first ECO pass
closed at +25.4 ps after its route).

Closed after release 1.1: the tile store's write data behind hold cells on
the worst path (9b63164; 0 hold cells in front of its pins and +787.3 ps
at SS in run 27), builds that parted at the placement stage (50d5975), and
the fabric clock's skew (b48714f).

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
| `make signoff` | the whole flow, then `signoff run` on every check, `make own-checks`, `make bin-loop-reports` and `make stage-digests` (four to seven and a half hours on 8 threads: run 12 took 3 h 42 min, run 17 about 5 h 25 min on a slower machine, not counting its stopped second ECO pass, and run 22 about 7 h 20 min on that machine with both ECO passes: 2 h 30 min to detailed route, 3 h 40 min of ECO, 1 h 10 min of final stage, views, sign-off and own checks; run 23 took 2 h 21 min on a 15-core AMD EPYC at 14 flow threads and `SIGNOFF_JOBS=12`, and run 27 2 h 25 min at the defaults, which are now those: 14 flow threads and 12 sign-off jobs) |
| `make release-check` | `signoff run --release` on the build that `make signoff` left, into `build/signoff/release`; run it on its own, not beside another sign-off run |
| `make own-checks` | the project's own sign-off scripts, the SLVT share of the final netlist (`check-vt`) among them |
| `make bin-loop-reports` | each bin loop's longest register-to-register path at SS against the 1,050 ps target, on the placed and on the final database; `make signoff` runs it after the own checks |
| `make line-buffer-slack` | setup slack at SS of the line-buffer paths on the final database |
| `make stage-digests` | the machine (processor model, family, model, AVX-512) and the sha256 of the netlist and of a DEF written from each stage's database, into `build/flow/reports/stage_digests.txt`; `make signoff` runs it at its end |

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
