# Anthem-WVE

Anthem-WVE is the write-verify BCH ECC engine of one MRAM channel, placed between the channel's DFI PHY and
its scheduler. It encodes each 64-byte line with a t = 4 BCH code over GF(2^10), writes it through a 1:2 DFI,
reads it back, compares it with the buffered codeword and rewrites only the failed 9-bit groups, at most
three times. Reads are decoded and corrected on the way back. The block is flat (one level, `anthem_wve`) in
ASAP7 at 1.2 GHz, with ten `fakeregfile_64x64` macros as a 64-line write buffer.

<img src="doc/images/placed.png" alt="placed layout" width="300">

The placed layout: the macro columns of the write buffer with the spine between them in the center-east
band, the pass-through rows along the north and south edges, DFI on the west edge, front end on the east.

The block is **not signed off**. It has been taken through placement and a first global route; clock trees,
detailed routing, GDS and a full `signoff run` have not been made yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained reads | at most 16 clk_ck a line | 16.0 | testbench `sustained_reads` (`make bench`) |
| 2:1 mix, 1% rewrites | at most 25 clk_ck a line | 23.8 | testbench `workload` (`make bench`) |
| verify turnaround | at most 12 clk_ck | 5 measured to the decision register, at most 8 to its outputs | smoke bench (`make smoke`), commit 85f7240 |
| cells | about 50,000 (ceiling 100,000) | 59,521 synthesized, 61,060 placed (taps excluded) at CHIEN_POSITIONS = 36 | first synthesis; placement at commit 85f7240 |
| outline | 1.3:1, 54% starting utilization | 129.20 x 167.96 um die, 53.6% at floorplan, 61% placed | run 4, runs/README.rst |
| clk_ck setup, SS | 833 ps period, 3% uncertainty | +56.0 ps placed, +30.5 ps after global route | run 4 |
| clk_dfi / clk_fe setup, SS | 1,667 / 3,333 ps | +297.4 / +269.9 ps placed | run 4 |
| hold, FF | 8 ps uncertainty | -9.0 ps worst (clk_fe, before any hold repair) | run 4 |
| global-route overflow | none | 0 | run 4, runs/05-global-route.rst |
| insertion delay, skew, clk_fe port latency | 350 / 420 ps, 80 ps, 380 +/- 40 ps | not measured yet (no clock tree) | |
| Vt mix | SLVT at most 28% | 0% SLVT (LVT only) | run 4 |
| static IR drop | at most 2% per rail | not measured yet | |

Timing figures are from placement with ideal clocks and rest on the macro's typical-only Liberty view with a
10% derate, so they are estimates. The commit that made each figure is the one that added its run record; the placement of commit 85f7240
gave the same timing figures as run 4.

## Using it

Required tools, all on the ASAP7 machine image: `signoff` (the project's sign-off command), Verilator 5,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Python 3, and rumur for the
protocol models.

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration: `signoff run --only lock,design,bench,mutants`, the codec and infrastructure unit benches, the flow through placement with its stage checks, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | the testbench and mutants through `signoff` |
| `make codec-test`, `make infra-test`, `make smoke` | unit benches |
| `make synth`, `make floorplan`, `make place`, `make grt` | flow stages; each saves its database under build/flow/results |
| `make model` | the Murphi protocol models (outside CI, about 7 minutes) |
| `make picture` | the layout picture above, from the placed database |

`build/` holds every result and can be a link to a cache folder.

## Status

Closed: the specification, interface and review documents (doc/), the protocol models, the reference model
and its vectors, the whole RTL at full size, the self-checking testbench with eleven runs, the constraints of
both modes, scan insertion with 16 chains, the floorplan, power grid, placement and a first global route.

Open items are listed in signoff/pending, with their figures. The main ones are the mutant score, the clock
trees, routing, GDS and the full sign-off run in both modes, the crossing report, and the project's own
scripts for scan shift, four-state reset simulation, skew, insertion delay and clk_fe port latency.

## Documents

- doc/specification.rst: the design, its floorplan and clocking, sizes and margins.
- doc/interface.rst: ports, registers, DFI timing and the outcome wherever requests meet.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: notes for the channel top and the scheduler.
- runs/README.rst: the table of runs and their records.
