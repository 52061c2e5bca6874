# Harissa-IDEC

Harissa-IDEC is the WebP lossy decode engine of a browser-class application
processor. It decodes VP8 key frames (4:2:0, with an optional alpha plane) up
to 2,048 pixels wide, taking compressed data and filtered alpha on two
AXI4-Stream inputs and returning pixel packets on a third. It is one flat
block, `harissa_idec`, on ASAP7 at 800 MHz with ten SRAM macros; the line
buffers were rebanked onto pairs of 256x128 macros after the memory release
withdrew the 256x256 shape.

![Routed layout of run 08: SRAMs green, standard cells beige under the M8 and M9 straps](runs/layout_routed.png)

**Status: not signed off.** The RTL is frozen at commit 1208029. `make
signoff` has run from a clean checkout of c673774 (run 08, the RTL before
the second review's fixes) to GDS, the hand-off views and sign-off. Its final
stage had to be continued with two fixes that are now committed (fillers of
every threshold flavour, and a Tcl error removed), and the own checks were
then run by hand, because that commit's `make signoff` stopped when
sign-off failed. Sign-off misses on setup (-86.5 ps) and hold (-12.1 ps),
on slew, on clock-pin slew, on one routing violation and on its RTL-to-netlist
register matching; each miss is listed in `signoff/pending` and described in
`runs/08-make-signoff.rst`. Each figure below names the run that made it;
`runs/runs.rst` has the table of runs.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | decodes VP8 key frames with alpha bit-exactly | 12 of 12 bench runs pass against the model; the model matches dwebp byte for byte on 33 images and gives the expected error or warning on 14 error and short-partition frames | sign-off bench and `make model-check` at 1208029 |
| Function of the routed netlist | as the RTL | the bench of c673774 passes on the routed netlist (22 of 22 items) | sign-off gatesim, run 08 |
| Throughput, `mb_cycles` x `lanes` | at most 512 | 440 (220 x LANES 2) on the workload; 454 (227 x 2) on 119 mode bins per MB | bench `test=workload`, `test=mode_bins` at 1208029 |
| Throughput at the planned LANES = 4 | at most 512 | 508 (127 x 4) on the workload; 532 (133 x 4) on 119 mode bins per MB, a listed miss | `make bench-lanes4` at 1208029 |
| Setup at SS, routed, extracted, 5% OCV | no violation | -86.5 ps, 260 endpoints, TNS -4.32 ns (a listed miss) | sign-off slack, run 08 |
| Hold at SS, TT and FF | no violation | met at SS; -12.1 ps at FF (20 endpoints), -7.9 ps at TT (1 endpoint), a listed miss | sign-off slack, run 08 |
| Port budgets and skew at port registers | sign-off's | met; 42 ps of port skew | sign-off clocks, run 08 |
| Clock-pin slew at TT | at most 60 ps | 111.8 ps on 56 of 16,367 clock pins (a listed miss) | sign-off clocks, run 08 |
| Core clock insertion and skew at SS | within the flow's targets, 650 and 240 ps | up to 667.2 ps insertion (a listed miss), 187.9 ps skew; sign-off's mean arrival 568 ps and skew 115 ps | own check and sign-off clocks, run 08 |
| Slew and capacitance | Liberty's and the SDC's | 159 pins over 320 ps at SS, 10 at TT, 6 at FF (a listed miss) | sign-off electrical, run 08 |
| Global route overflow, M2 to M7 | none | 0 | runs/08 |
| Detailed route | no violation | 1 (M4 spacing at the seam of the stacked probability SRAMs; the gap is now in the floorplan) | sign-off routing, run 08 |
| DRC | no class of error beyond a stock block's | no violation judged; the deck ran on 76 of 378 windows, and 45,675 markers in 19 rules that stock blocks also break were not judged | sign-off drc, run 08 |
| LVS | sign-off's | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | sign-off lvs, run 08 |
| Equivalence, crossings, structure | sign-off's | pass (crossings and structure with the configuration of 44159fe) | run 08 |
| RTL against the routed netlist | sign-off's | 5,825 of 15,878 registers' next states differ after 795 registers found no partner by name (a listed miss) | sign-off rtl, run 08 |
| Static IR drop | at most 2% per rail | 1.08% (7.5 mV) static at TT, supplies ideal at the M9 pins; SRAM loads from the specification, so an estimate | sign-off ir, run 08 |
| Cells | about 50,000 | 84,649 at synthesis of the frozen RTL; 86,843 placed in run 08 (+73.7%, a listed miss), 101,773 with tree and repair buffers | synthesis at 1208029, own check and sign-off size in run 08 |
| Utilisation (cells and taps over core less macros) | 56% | 55.8% placed | CI flow at 866dc0d |
| Outline at RTL freeze | 56% by the specification's formula, 1.2:1 | core 200.016 x 168.480 um, die 204.336 x 172.800 um | `flow/settings.mk` |
| SLVT share | at most 28% of cells | 8.5% at synthesis | synthesis at 1208029 |
| Line-buffer read latency | at most 3 cycles | 3 cycles on every one of 552 reads | own check, run 08 |
| Four-state reset, scan shift | no unknown control output; every chain shifts | pass on the routed netlist and database; 16 chains of 1,019 to 1,061 flops | own checks, run 08 |
| Withdrawn 256x256 shape | no instance | none in 13 inputs: netlists, every database, the run-time platform | own check, run 08 |
| Mutants | sign-off's bars | pass, 93% of all and 90% of control mutants at 1208029; its fourth survivor is caught at 866dc0d, and the other three are traced in `doc/verification.rst` | sign-off mutants at 1208029 and 866dc0d |
| Coverage | 90% of lines and branches | 96.9% of lines, 95.2% of branches | sign-off coverage at 1208029 |

## RTL freeze

The RTL is frozen at commit 1208029. Its netlist has 84,649 cells and
11,183 um2 of standard cells (12,606 um2 with every flop counted as its scan
flop), 10,354 um2 of macros and 8.5% SLVT cells. By the specification's
formula at 56% and 1.2:1 this gives a core of 33,247 um2, which the row and
track grids round up to 200.016 x 168.480 um; `flow/settings.mk` now fixes
it. Coverage runs in CI from the freeze on. A later RTL change needs a reason
from a report, a review finding or a failing test.

## What is open

- Timing: setup misses by 86.5 ps at SS and hold by 12.1 ps at FF after
  detailed routing (run 08), and 159 pins break the slew limit at SS. No
  repair has yet run on the routed database; an ECO stage for it is the next
  step.
- The clock tree balances the branches below 119 clock gates coarsely (187
  ps of skew, 11,707 hold buffers). Run 06 found the cause: nested gates and
  unit-wide gates make the tree builder pad every other branch. Giving the
  nested gates the root clock and cloning the unit gates cut the hold TNS
  after the tree by a third in trials; the first belongs in the RTL's
  clock-gate instances and the second in a flow stage. Half the hold misses
  after the tree are scan inputs stitched across gates, so the chains should
  also follow the clock gates.
- Clock-pin slew at TT exceeds sign-off's ASAP7 limit of 60 ps.
- Sign-off's RTL check matches registers of the RTL and the routed netlist
  by name, and 795 find no partner (state registers among them), so 5,825
  next states differ. Equivalence of the synthesis and routed netlists
  passes, so synthesis has to keep state encodings and register names.
- `runs/signoff.csv` does not exist yet; the next `make signoff` writes it.
- The cell count is 69% over the planned 50,000 (`signoff/pending`). LANES
  moves it by only 2% a step, so LANES is 2, the setting nearest the plan.
- At LANES = 4 the design takes 133 cycles per MB on a frame of 119 mode bins
  per MB, over the 128 of that setting; the mode parser itself takes 119.
  The design is built at LANES = 2, where the frame meets its 256 cycles.
- Run 08 is of c673774, the RTL before the second review's fixes (frame
  numbers on data packets, the owed alpha planes, the mode parser at one bin
  a cycle). The frozen RTL has been through synthesis, placement and the CI
  checks, not yet through the clock tree and routing.
- The routed picture is drawn by `flow/layout_image.py` from run 08's GDS and
  reduced to 32 colours with ImageMagick's `convert`.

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
| `make unit` | the unit benches under `tb/unit` |
| `make bench-lanes4` | the workload and mode-bin bench runs at LANES = 4 |
| `make place` | the flow through placement |
| `make route`, `make gds`, `make handoff` | the flow after placement: clock tree, routing, GDS, hand-off views |
| `make signoff` | the whole flow, then `signoff run` on every check and `make own-checks` (about five hours on 8 threads) |
| `make own-checks` | the project's own sign-off scripts |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/macro_models/` the SRAM models |
| `model/` | Python reference model |
| `tb/` | top-level bench, vectors, unit benches, four-state and scan benches |
| `tests/cases/` | the project's own test images and their generator options |
| `flow/` | constraints and the OpenROAD flow stages |
| `signoff/` | sign-off configuration, locked limits, pending list, own checks |
| `scripts/` | generators and own checks |
| `runs/` | run table, run records, layout pictures |
