# Anthem-WVE

Anthem-WVE is the write-verify BCH ECC engine of one MRAM channel, placed between the channel's DFI PHY and
its scheduler. It encodes each 64-byte line with a t = 4 BCH code over GF(2^10), writes it through a 1:2 DFI,
reads it back, compares it with the buffered codeword and rewrites only the failed 9-bit groups, at most
three times. Reads are decoded and corrected on the way back. The block is flat (one level, `anthem_wve`) in
ASAP7 at 1.2 GHz, with ten `fakeregfile_64x64` macros as a 64-line write buffer.

<img src="doc/images/placed.png" alt="placed layout" width="360">

The placed layout (`make picture`, run 8's placement, which run 10 routed): the two macro columns of the
write buffer with the spine between them in the center-east band, the pass-through rows along the north and
south edges, DFI and the clock entry on the west edge, the front end on the east. The routed database of
run 10, as `make picture-final` draws it with all the viewer's layers and heat maps on, is
doc/images/final.png.

The block is **not signed off**. The last full `signoff run` is run 10's (runs/10-second-pass.rst):
`SIGNOFF FAIL`, with 24 checks passed (among them DRC, LVS, routing, IR drop, power, gatesim, equivalence
and crossings), failures in slack (setup at SS in the key-equation solver, hold at every corner), clocks and
electrical, and the all-modules mutant bar open. The third pass (run 11, runs/11-third-pass.rst) fixes the
solver's path in the RTL, times every repair session of the flow as sign-off does, and builds the clock trees
to target latencies; at its tree stage every clock target but two is met (clk_fe 3 ps over 420 ps at its
latest register, 7 of 20 macro clock pins outside their window), its global route has no overflow and one
setup miss of 31.9 ps (phy_sync's pin register). Its detailed route ran at about half of run 10's pace (first
pass 38 minutes, 76,685 violations) and was stopped, so run 11 has no routed database yet. Each miss is a row
of signoff/pending.

RTL freeze: the RTL (rtl/ and views/) was frozen at commit ebba4a6 (rst_ck and rst_dfi taken only at edges
that clk_fe does not share). The die is 129.20 x 167.96 um (core 124.85 x 163.62 um). One change followed,
for a reason from sign-off: commit 630da56 registers the key-equation solver's multiplier operand a cycle
ahead, since selecting it by update_phase in the same cycle left the discrepancy path 112 ps short of the
period at the slow corner on run 10's routed database (4 ps short already at placement with ideal clocks).
The solver still takes the same cycles, and reads stay at 16.0 clk_ck a line. Later RTL changes need a
reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained reads | at most 16 clk_ck a line | 16.0 | testbench `sustained_reads` (`make bench`) |
| 2:1 mix, 1% rewrites | at most 25 clk_ck a line | 23.8 | testbench `workload` (`make bench`) |
| verify turnaround | at most 8 clk_ck to the decision | 5 | `make verify-turnaround` |
| cells | about 50,000 (ceiling 100,000) | 68,077 after global route (4,364 hold buffers after the tree, 1,331 clock-tree cells, 566 clock gates with their clones) | run 11, global route |
| outline | 1.3:1, 54% starting utilization | 129.20 x 167.96 um die; cells and macros 64.8% of the core | run 11, global route, `make utilization` |
| clk_ck insertion, SS | at most 350 ps | 301 to 341 ps | run 11 tree stage, placement parasitics, `make clock-figures` |
| clk_dfi / clk_fe insertion, SS | at most 420 ps | 310 to 362 / 364 to 423 ps (clk_fe 3 ps over) | run 11 tree stage |
| skew within a domain, SS | at most 80 ps | 40 / 52 / 59 ps (clk_ck / clk_dfi / clk_fe, macro clock pins counted) | run 11 tree stage |
| skew at crossing registers, SS | at most 80 ps | clk_dfi with clk_ck -30 to 41 ps; clk_fe with clk_ck -77 to 78 ps | run 11 tree stage |
| clk_fe at the front-end port registers, SS | 380 +/- 40 ps | 370 to 396 ps, mean 383 (TT 272 to 292, mean 282) | run 11 tree stage |
| macro clock pins | up to 30 ps ahead of their registers | -32 to +18 ps, 13 of 20 within (missed) | run 11 tree stage |
| setup | 0 ps at every corner | func: SS -111.6 ps (29 endpoints, TNS -0.46 ns), TT +54.5, FF +72.6; shift: +797 ps at SS (run 10, `signoff run`); run 11 after its global route: SS -31.9 ps at one endpoint, the solver's paths met | runs 10 and 11 |
| hold | 0 ps at every corner | func: SS -6.6, TT -24.4, FF -43.7 ps (316 endpoints at FF, TNS -5.45 ns); shift: SS -24.0, TT -25.2, FF -43.7 ps | run 10, `signoff run` |
| routing and DRC | clean | 0 router markers; DRC 0 violations (45 of 221 windows); LVS pass | run 10, `signoff run` |
| static IR drop | at most 2% on each rail | 1.17% (8.2 mV), an estimate: the macro's power is its Liberty's | run 10, `signoff run` |
| scan shift | every chain | 16 of 16 chains shift on the final netlist, 14,331 flops, 2 lockup latches | run 10 final, `make scan-shift` |
| four-state reset | no control output unknown after reset | checked from clk_ck cycle 64: none unknown | synthesized netlist, `make reset-fourstate` |
| coverage | 90% of lines and branches | 99.7% lines, 99.8% branches | run 10, `signoff run` |
| mutants | 26 of 30 and 14 of 20 | 25 of 30 (missed, listed), 20 of 20 | run 11's RTL and bench, CI at 5b58b92 |
| Vt mix | SLVT at most 28% | 0% SLVT (LVT only) | run 10 final, `make vt-mix` |

The full sign-off run of run 10 (`make signoff`, the flow's scripts at commit 91196b3): `SIGNOFF FAIL`, with
slack, clocks and electrical failed and mutants open; its figures are in runs/signoff.csv and by class in
runs/10-second-pass.rst. The rows of run 11 are from its clock-tree stage (placement parasitics, slow corner
unless stated) and its global route; they are not yet measured on a routed database.

Timing rests on the macro's typical-only Liberty view with a 10% derate, so every figure that involves a
macro pin is an estimate.

## Using it

Required tools, all on the ASAP7 machine image: `signoff` (the project's sign-off command), Verilator 5,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Python 3, and rumur for the
protocol models.

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration, its parts side by side (`TEST_JOBS`, default 8): `signoff run --only lock,design,bench,mutants,coverage`, the codec and infrastructure unit benches, the flow through placement with its stage checks, the four-state reset simulation and its selftest once synthesis is done, then on the placed database `signoff run --early`, the floorplan check, the scan shift simulation and the selftests that show each own check failing on a bad input. It took 8 min 6 s on a clean clone of commit 7bf1531 by .ci/run (against 23 min 40 s for the same parts one after another at commit 78cbdd6); the longest chain is synthesis, floorplan, placement and then the early run or the scan shift build |
| `make bench` | the testbench, coverage and mutants through `signoff` |
| `make codec-test`, `make infra-test`, `make smoke` | unit benches |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages, each saving its database under build/flow/results and rerun only when the content of its inputs changes; `route` writes 5_3_fillcell.odb, `eco` the routed database after the ECO (5_route.odb), and `final` 6_final.odb and 6_final.gds |
| `make flow-status` | each flow stage, up to date or stale with the inputs that changed; it runs nothing |
| `make handoff` | the hand-off views in build/handoff: GDS, LEF abstract, netlist, the constraints of both modes, per corner the extracted SPEF and a Liberty timing model, and the pin order; `make abstract-check` compares the timing models with the flat block at ten ports (doc/integration.rst) |
| `make signoff` | the full `signoff run` on the final database (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), then the own checks: `scan-shift`, `reset-fourstate`, `clock-figures`, `crossing-report`, `vt-mix`, `utilization`, `verify-turnaround` (scripts/README.md, tests/gates/README.md) |
| `make congestion`, `make wall-wires` | the wires over each macro column, counted on a global route of the placed database and on the routed final database |
| `make delayed-clock` | every bench run with the clk_fe or clk_dfi root delayed 30 ps, compared line by line with the undelayed run (runs/11-delayed-clock.rst) |
| `make model` | the Murphi protocol models (outside CI, about 6.5 minutes) |
| `make picture`, `make picture-final` | the layout pictures, from the placed and the final database |

`build/` holds every result and can be a link to a cache folder. Runs 8 and 10 took 2 minutes for
synthesis and 8 for placement; run 10 took 5 for the clock trees and 5 for their hold repair, 11 for
global routing, 2 hours 28 minutes for detailed routing at 12 threads, 4 for the final database and GDS, and
24 for the full sign-off run at 6 cores.

A flow stage reruns only when the content of its inputs changes or a stage before it reruns. Each stage that
succeeds writes a stamp under build/flow/stamps with the digests of the RTL sources, design.json, its scripts
and settings files, its own rule in mk/flow.mk, the make variables that its recipe reads, the tool versions
and the stamp of the stage before it (scripts/flow_stamp.py). The sources' dates are not read, so a fresh
checkout beside a kept build/ reruns nothing. The database before a stage is still an ordinary prerequisite,
since recipes read it as `$<`, so build/ is copied with its dates (`cp -a`). Thread counts are left out,
except `ROUTE_THREADS`, which the routing rule fixes so that a rerun repeats.

Own checks stand in where `signoff` measures nothing: scan shift through every chain, a four-state reset
simulation, insertion delay, skew, clk_fe port latency, the macro clock offsets, the Vt mix, utilization,
the verify turnaround and the crossing report. Each is shown failing on a bad input by a selftest in
`make test`.

## Status

Closed: the specification, interface and review documents (doc/), the protocol models, the reference model
and its vectors, the whole RTL at full size (frozen), the self-checking testbench with twelve runs, the
constraints of both modes, scan insertion with 16 chains reordered after the clock tree, the floorplan, power
grid, placement, clock trees, hold repair one corner a session, routing with no router violation, GDS, and a
full sign-off run in both modes.

Open items are listed in signoff/pending, a row each with its figure. The main ones are setup at the slow
corner in the key-equation solver, hold at every corner (the ECO stage's incremental route), clock-pin and
signal slew, the clk_fe clock-tree targets (insertion, skew at its crossings, port latency) and the macro
clock offsets, and the all-modules mutant bar.

## Documents

- doc/specification.rst: the design, its floorplan and clocking, sizes and margins.
- doc/interface.rst: ports, registers, DFI timing and the outcome wherever requests meet.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: notes for the channel top and the scheduler.
- runs/README.rst: the table of runs and their records.
