# Anthem-WVE

Anthem-WVE is the write-verify BCH ECC engine of one MRAM channel, placed between the channel's DFI PHY and
its scheduler. It encodes each 64-byte line with a t = 4 BCH code over GF(2^10), writes it through a 1:2 DFI,
reads it back, compares it with the buffered codeword and rewrites only the failed 9-bit groups, at most
three times. Reads are decoded and corrected on the way back. The block is flat (one level, `anthem_wve`) in
ASAP7 at 1.2 GHz, with ten `fakeregfile_64x64` macros as a 64-line write buffer.

<img src="doc/images/placed.png" alt="placed layout" width="360">

The placed layout (`make picture`): the two macro columns of the write buffer with the spine between
them in the center-east band, the pass-through rows along the north and south edges, DFI and the clock entry
on the west edge, the front end on the east.

The block is **not signed off**. This is the first full pass: clock trees, global routing and detailed
routing on M2 to M7 (run 8). The detailed route of run 8 was still clearing its last four violations, in
its thirteenth iteration, when this was written (runs/08-route.rst), so the GDS and the full `signoff run` in both modes have not been
made from it yet; the logic checks of `signoff` (structure, crossings, equiv, rtl, gatesim) pass on its
clock-tree database.

RTL freeze: the RTL (rtl/ and views/) is frozen at commit ebba4a6, the last RTL change (rst_ck and rst_dfi
taken only at edges that clk_fe does not share). The die is 129.20 x 167.96 um (core 124.85 x 163.62 um).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained reads | at most 16 clk_ck a line | 16.0 | testbench `sustained_reads` (`make bench`) |
| 2:1 mix, 1% rewrites | at most 25 clk_ck a line | 23.8 | testbench `workload` (`make bench`) |
| verify turnaround | at most 8 clk_ck to the decision | 5 | `make verify-turnaround` |
| cells | about 50,000 (ceiling 100,000) | 73,509 standard cells after the clock tree (taps excluded), of which 10,050 hold buffers; 61,132 placed | run 8 |
| outline | 1.3:1, 54% starting utilization | 129.20 x 167.96 um die; cells and macros 60.5% of the core placed, 66.6% after the clock tree | run 8, `make utilization` |
| clk_ck insertion, SS | at most 350 ps | 290 to 330 ps | run 8 after the tree, `make clock-figures` |
| clk_dfi / clk_fe insertion, SS | at most 420 ps | 347 to 407 / 471 to 536 ps (clk_fe missed) | run 8 after the tree |
| skew within a domain, SS | at most 80 ps | 41 / 60 / 66 ps (clk_ck / clk_dfi / clk_fe) | run 8 after the tree |
| skew at crossing registers, SS | at most 80 ps | 48 to 264 ps (missed; clk_fe about 200 ps after clk_ck) | run 8 global route, `make crossing-report` |
| clk_fe at the front-end port registers, SS | 380 +/- 40 ps | 490 to 523 ps (missed) | run 8 after the tree |
| macro clock pins | up to 30 ps ahead of their registers | read clocks 33 to 148 ps behind at FF after global route (missed) | run 8 global route |
| setup, SS | 0 ps | +8.8 ps after the tree (one corner, placement parasitics); -47.3 ps with a 10 ps margin after global route (3 endpoints) | run 8 |
| hold | 0 ps | 8 endpoints after the tree, worst -18.8 ps at SS (7 shift paths), one corner a session | run 8 |
| global-route overflow | none | 0 | run 8 |
| scan shift | every chain | 16 of 16 chains shift, 14,331 flops, 2 lockup latches | run 8 after the tree, `make scan-shift` |
| four-state reset | no control output unknown after reset | checked from clk_ck cycle 64: none unknown (all known by cycle 40) | synthesized netlist, `make reset-fourstate` |
| coverage | 90% of lines and branches | 99.7% lines, 99.8% branches | `make bench` |
| mutants | 26 of 30 and 14 of 20 | 25 of 30 (missed, listed), 20 of 20 | `make bench` |
| Vt mix | SLVT at most 28% | 0% SLVT (LVT only) | run 8, `make vt-mix` |
| static IR drop | at most 2% per rail | not measured yet | |

Timing rests on the macro's typical-only Liberty view with a 10% derate, so every figure that involves a
macro pin is an estimate.

## Using it

Required tools, all on the ASAP7 machine image: `signoff` (the project's sign-off command), Verilator 5,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Python 3, and rumur for the
protocol models.

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration (about 35 minutes): `signoff run --only lock,design,bench,mutants,coverage`, the codec and infrastructure unit benches, the flow through placement with its stage checks, `signoff run --early` on the placed database, the floorplan check, and the project's own checks that need no routed database (scan shift and four-state reset simulations, and the selftests that show each own check failing on a bad input) |
| `make bench` | the testbench, coverage and mutants through `signoff` |
| `make codec-test`, `make infra-test`, `make smoke` | unit benches |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages, each saving its database under build/flow/results; `final` writes 6_final.odb and 6_final.gds |
| `make eco` | a hold and setup ECO of the routed database, beside the flow (its result is not read by `final` yet) |
| `make signoff` | the full `signoff run` on the final database, then the own checks: `scan-shift`, `reset-fourstate`, `clock-figures`, `crossing-report`, `vt-mix`, `utilization`, `verify-turnaround` (scripts/README.md, tests/gates/README.md) |
| `make congestion` | a global route of the placed database with the wires over each macro column counted |
| `make model` | the Murphi protocol models (outside CI, about 7 minutes) |
| `make picture`, `make picture-final` | the layout pictures, from the placed and the final database |

`build/` holds every result and can be a link to a cache folder. Run 8 took 2 minutes for synthesis, 8 for placement, 4.5 for the
clock trees, 11.5 for global routing and over four hours for detailed routing at 8 threads (not ended).

Own checks stand in where `signoff` measures nothing: scan shift through every chain, a four-state reset
simulation, insertion delay, skew, clk_fe port latency, the macro clock offsets, the Vt mix, utilization,
the verify turnaround and the crossing report. Each is shown failing on a bad input by a selftest in
`make test`.

## Status

Closed: the specification, interface and review documents (doc/), the protocol models, the reference model
and its vectors, the whole RTL at full size (frozen), the self-checking testbench with twelve runs, the
constraints of both modes, scan insertion with 16 chains reordered after the clock tree, the floorplan, power
grid, placement, clock trees, routing and GDS.

Open items are listed in signoff/pending, a row each with its figure. The main ones are the clock-tree targets that run 8 misses (clk_fe insertion, skew at the crossings, clk_fe port latency, macro clock offsets), the detailed route, GDS and full sign-off run, and the all-modules mutant bar.

## Documents

- doc/specification.rst: the design, its floorplan and clocking, sizes and margins.
- doc/interface.rst: ports, registers, DFI timing and the outcome wherever requests meet.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: notes for the channel top and the scheduler.
- runs/README.rst: the table of runs and their records.
