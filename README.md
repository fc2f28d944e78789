# Anthem-WVE

Anthem-WVE is the write-verify BCH ECC engine of one MRAM channel, placed between the channel's DFI PHY and
its scheduler. It encodes each 64-byte line with a t = 4 BCH code over GF(2^10), writes it through a 1:2 DFI,
reads it back, compares it with the buffered codeword and rewrites only the failed 9-bit groups, at most
three times. Reads are decoded and corrected on the way back. The block is flat (one level, `anthem_wve`) in
ASAP7 at 1.2 GHz, with ten `fakeregfile_64x64` macros as a 64-line write buffer.

<img src="doc/images/final.png" alt="final layout" width="360">

The final layout of run 21, the revised RTL routed (`make picture-final` on the final database that its
trial took from the routed database without the ECO, runs/21-layer-shares.rst): standard cells in grey, the
ten macros in purple in two columns with the spine between them, and the clock trunks (nets that drive clock
buffers or gates; the leaf nets are left out) of clk_ck in green, clk_dfi in yellow and clk_fe in red. The
bands are named at the foot, with a ruler at each band edge. DFI and the clock entry are on the west edge,
the front end on the east, the pass-through rows along the north and south edges. doc/images/placed.png is
the revised RTL's placement (run 20); release 1.3's final layout is doc/images/final.png at tag 1.3.

## Toward release 2.0

Release 2.0 is a new pass of the whole flow on a revised RTL. It is not yet signed off or tagged, so the
figures further below are release 1.3's. Run 20 (runs/20-revised-rtl.rst) took the revised RTL from an empty
build folder by `make signoff SIGNOFF_FLAGS=--record` up to the global route; its detailed route, from a
global route that held back 10% of every layer, cleared too little a pass and was stopped. Run 21
(runs/21-layer-shares.rst) routes run 20's tree-stage database again with shares set by layer (20% on M2
and M3), and its detailed route ran to its cap of thirteen passes in 3 h 51 min, leaving 256 violations. Its ECO
was not run. A trial took that routed database as it is to a final database and a full sign-off run, which
ended SIGNOFF FAIL: setup at SS -18.3 ps on one endpoint, hold missed at every corner (worst -98.7 ps at FF,
no hold repair after the tree's), the route's leftovers (205 router violations, 25 shorts, 2 DRC markers),
171 pins over the slew limit at SS, one clock pin's slew at TT, 16 clock figures and a register-pairing
failure of the RTL check in the ready queue's slot array (runs/21-layer-shares.rst). Equivalence, the bench
(17 of 17), the gate-level runs (24 of 24), coverage, power and IR drop passed on it. The global route's
shares put clk_fe's registers about 70 ps later than the 10% route, 45 ps of it on one unbuffered net from
clk_fe's root at the west edge across the west macro column to its tree's top; a trunk of repeaters on that
net (trial t12) did not help, since the segment across the column still took the long way. Its ECO, resumed
later, placed 2,876 hold buffers and was stopped in its route's third pass for run 22, so run 21
has no final database after an ECO.

Run 22 (runs/22-empty-build.rst) takes the revised RTL from an empty build folder again, with synthesis keeping
the ready queue's slot array as one register per entry, which the rtl check on the synthesized netlist alone
then passes, and four clk_ck delay stages in place of two. On its global route (no overflow, setup at SS
+75.5 ps) three of the four crossings meet, clk_ck's latest register is at 343 ps, and 15 clock figures miss
(clk_fe's latest register at 461 ps and its skew of 125 ps, clk_ck to clk_fe by 15 ps, 12 macro clock pins).
Its detailed route, a two-round ECO, the final database and the sign-off run follow in one `make signoff`
chain. The detailed route cleared every violation in 1 h 18 min (run 21: 256 left after 3 h 51 min). The
ECO's first round, whose crossing stages now stop at each clock's own late figure, ended with 8 router
violations, setup at SS -5.5 ps and hold at FF -21.5 ps before the second round, which sized for setup,
placed 1,023 hold buffers and left 37 router violations. No final database or sign-off run of run 22 is in
this commit.

What has changed so far:

- The locked limits give phy_sync 333 ps outside the block, 40% of clk_ck's period, the share that the DFI
  ports have of clk_dfi's. The earlier 667 ps, the DFI figure, left 166 ps of clk_ck's 833 ps period and no
  buffer chain that met setup at SS and hold at FF (the miss of -31.7 ps below was measured under it). The
  specification's port budgets and the integration notes carry the derivation, and the integration notes
  state the budget as an obligation on the PHY.
- The write buffer's flow control is revised after RTL freeze (the freeze note below), so that every one of
  its 64 slots can be live (review rows DR-17 to DR-25 and DR-30, doc/design_review.rst). The specification,
  the interface document, the reference model (`model/wve_ref.py flow`) and both Murphi models (`make
  model`) were brought to the new rules before the RTL. The bench has four new runs for it (`full_buffer`,
  `write_stream`, `blocked_youngest`, `held_on_verify`), which check the interface's latency bounds for 64
  live lines and its 16 clk_dfi for a ready write while a held write's line is in verify. The check of that
  last figure allows 18 clk_dfi, two cycles for the closing rule's register and the command register, and
  the RTL takes 18 in all eight cases. Every earlier run now checks the revised bounds wherever their
  conditions hold, with the figures for READ_PASS_LIMIT 1 and 0 and the rows for a write held behind a read
  and a read behind two or three waiting reads, and meets them (resets run: write 544 of 1,796 clk_dfi, read
  228 of 238, a read behind a waiting read 308 of 581). Its longest reads, 314 and 318 clk_dfi, were accepted
  while a write was held in staging, a case for which the interface gives no bound.
- On the revised RTL (`make test` by .ci/run on a clean clone of commit 12fc249, 897 s) the bench passes 17
  of 17 items, with reads at 16.0 and the 2:1 mix at 23.78 clk_ck a line, and coverage is 99.7% of lines and
  99.8% of branches. Mutants are caught 23 of 30 (26 needed, pending row) and 17 of 20 in control logic
  (signoff's mutant check on commit 1a7cfc7). Two of the survivors sit in logic that no case reaches: the
  ready queue never holds more than 55 lines and the scheduler never has a fourth verify read in flight
  (review row DR-31), so ready entries 56 to 63 and the fourth verify entry serve nothing. That is a
  weakness of the revised RTL, not fixed in this pass. `make delayed-clock` gives 24 of 24 delayed runs
  equal to their reference (commit 450c3a0), and the four-state reset simulation of the synthesized netlist
  passes. Equivalence needs the final database and has not been run on the revised RTL.
- The revised RTL synthesizes to 67,984 cells and 11,991 um2 in run 20 (release 1.3: 59,605 cells,
  10,969 um2). The die stays at 129.20 x 167.96 um, so the starting utilization is 58.7% against 54%
  (pending row `starting_utilization`); 54% would need a die of about 134.8 x 175.2 um.
- The tree stage estimates clock wires from the layers that the routed trees lie on, and the clock gates'
  trees are built finer (runs/18-tree-stage.rst). On run 20's placement the tree stage misses 11 of the
  clock figures, and a trial with clk_ck two stages later meets nearly every crossing there but loses it
  all on the global route, which puts clk_fe 72 ps later (runs/20-revised-rtl.rst). The hold repair after
  the tree inserted 4,652 buffers, mostly for the pass-through inputs, scan paths within clk_fe and clk_ck,
  the crossing from clk_ck to clk_fe, the macros' inputs and the front-end inputs. No cause was fixed at
  the clock.
- The global route holds back 20% of M2 and M3, 15% of M5 and 10% of M4, M6 and M7, and goes on past any
  edge still over capacity: the revised netlist left 61 edges over at 20% on every layer and 30 at 15%, all
  at the north end of the west macro column and mostly on M4 and M6, and 10% on every layer left the
  detailed route too little room (run 20). The ECO stage takes one round, hold buffers and slew drivers only.
- The ECO's last round sizes drivers only for pins over 320 ps, and gives no drive buffer weaker than its
  driver. Its rounds run in one pass of make and route incrementally past congestion.
- Synthesis maps the ready queue's slot array (`logic [5:0] ready_slot [READY_DEPTH]`) to registers ahead of
  its coarse passes (flow/synth_canonicalize.tcl), which had merged its write ports into two 192-bit words
  whose bits the rtl check paired with the wrong RTL registers.
- The clk_ck tree takes four BUFx12f delay stages after its root (two up to run 21), and the ECO takes two
  rounds again, the first with clock-driver twins for the clock-pin slew bar and delay stages for the
  crossings, the second hold buffers and slew drivers only.

## Releases

Each release is a git tag on the last commit of its documents: 1.0 at 3c5bce3, 1.1 at 0663de0, 1.2 at
606f86d and 1.3 at a66f75c. Every commit from a release's sign-off run to its tag changes documents and
records only, so the tag rebuilds the release's database.

## Release 1.3: not signed off

Release 1.3 is the git tag `1.3`, made from run 17's database (runs/17-eco-clock-twin.rst): release 1.2's
two ECO rounds and, after them, a clock-twin step that gives the one register over the clock-pin slew bar a
twin of its clock driver beside it (commit dbb928a). Its sign-off run is `make signoff` on a clean checkout
of commit fbf72dc, with every flow stage up to date by content, which gave

    SIGNOFF OPEN anthem_wve (not signed off): 26 passed; open: mutants, slack

so the block is **not signed off**, and `signoff run --release` was not run. The commits after fbf72dc up
to the tag change documents and records only. Every crossing-report group meets its targets, signal slew
and clock-pin slew are met, and the front-end port registers lie inside their window. What is open, each
in signoff/pending with its figure, cause and attempts:

- setup at SS, func: -31.7 ps at phy_sync's pin register alone, whose budget (0 to 667 ps on clk_ck's 833 ps
  period) no buffer chain fits at SS and FF together, nor a register clocked ahead of the mean within the
  specification's port-register bar. The requirements give 667 ps to DFI, a clk_dfi interface, and no figure
  for phy_sync, so the locked limits now give phy_sync the same share of its own clock's period, 333 ps
  (the specification, Port budgets). The miss above was measured under the earlier 667 ps;
- hold at FF: -2.5 ps on one endpoint in both modes, a scan input behind a clock gate on the leaf net that
  the twin joined; a third ECO round mended it but its slew sizing made new misses, and it was taken out;
- mutants: 25 of 30 caught, 26 needed;
- own targets: 10 clock-tree figures at SS (clk_ck's latest register at 376 ps behind three delay stages,
  clk_dfi's skew at 80.7 ps, clk_fe's insertion and skew, 6 of 20 macro clock pins).

Against release 1.2 it closes the clock-pin slew bar (63.5 ps on one pin, now 56.9 ps at worst) and opens
hold at FF on one endpoint (-2.5 ps).

## Release 1.2: not signed off

Release 1.2 is the git tag `1.2`, made from run 16's database (runs/16-eco-delay-stages.rst): run 12's
detailed route through the ECO stage of two rounds of commit e08bfa6. Its first round moves late clk_fe
leaves to nearer parents of their own clock and puts one to three BUFx12f stages ahead of crossing registers
that come early; its last round places hold buffers, sizes or buffers the slew drivers and times the hold of
every sized path again. Its sign-off run is `make signoff` on a clean checkout of commit f83b85c, with
every flow stage up to date by content, which gave

    SIGNOFF OPEN anthem_wve (not signed off): 25 passed; open: mutants, slack, clocks

so the block is **not signed off**, and `signoff run --release` was not run. The commits after f83b85c
up to the tag change documents and records only. Every crossing-report group meets its targets, hold is met
at every corner, signal slew is met, and the front-end port registers lie inside their window. What is open,
each in signoff/pending with its figure, cause and attempts:

- setup at SS, func: -30.8 ps at phy_sync's pin register alone, whose budget (0 to 667 ps on clk_ck's 833 ps
  period) no buffer chain fits at SS and FF together (row `phy_sync_budget`);
- clock-pin slew at TT: 63.5 ps against 60 on one register of 14,363, at the far end of a clock-gate twin's
  net (row `anthem_wve:clocks`);
- mutants: 25 of 30 caught, 26 needed;
- own targets: 10 clock-tree figures at SS (clk_ck's latest register at 376 ps behind three delay stages,
  clk_dfi's skew at 80.7 ps, clk_fe's insertion and skew, 6 of 20 macro clock pins).

Against release 1.1 it closes hold at FF (-5.8 ps on 7 endpoints), signal slew (7 pins at SS), and the
three crossing-report groups and the 25 port registers outside their window, and it opens the clock-pin slew
bar on one pin.

## Release 1.1: not signed off

Release 1.1 is the git tag `1.1`, made from run 14's database (runs/14-eco-leaves.rst): run 12's detailed
route through the ECO stage of two rounds of commit 8bc2016 (clock-driver twins at leaf stages, slew nets split
by buffers at their far load groups, a last round of hold buffers alone). Its sign-off run is `make signoff`
on a clean checkout of commit 82ce15e, with every flow stage up to date by content, which gave

    SIGNOFF OPEN anthem_wve (not signed off): 25 passed; open: mutants, slack, electrical

so the block is **not signed off**, and `signoff run --release` was not run. The commits after 82ce15e up to
the tag change documents and records only. What is open, each in signoff/pending with its figure, cause and
attempts:

- setup at SS, func: -29.2 ps at phy_sync's pin register alone, whose budget (0 to 667 ps on clk_ck's 833 ps
  period) no buffer chain fits at SS and FF together (row `phy_sync_budget`);
- hold at FF: -5.8 ps on 7 endpoints in func (TNS -0.012 ns), six of them scan inputs, and on 4 in shift;
  SS and TT met;
- signal slew: 7 pins over 320 ps at SS (worst 459 ps, behind an INVx1 fed at 240 ps), 0 at TT, 1 at FF
  (320.2 ps);
- mutants: 25 of 30 caught, 26 needed;
- own targets: 12 clock-tree figures at SS (clk_ck's latest register, clk_fe insertion and skew, the
  crossings into and out of clk_fe, the latest front-end port registers, 6 of 20 macro clock pins), and 3 of
  8 crossing-report groups, by skew only.

An earlier sign-off run of the same database, on the stage's own commit before the pending row of the
clock-pin slew was removed, gave SIGNOFF FAIL for that row alone, since the bar was met.

## Release 1.0: not signed off

Release 1.0 is the git tag `1.0`, made from run 12's database. Its sign-off run is run 12's
release run (runs/12-fourth-pass.rst): `make signoff` on a clean checkout of commit 0a980c5 gave

    SIGNOFF OPEN anthem_wve (not signed off): 24 passed; open: mutants, slack, clocks, electrical

so it is **not signed off**, and `signoff run --release` was not run. Its misses were: setup
-30.8 ps at phy_sync and -1.2 ps at one more register; hold -2.7 ps at TT (3 endpoints) and -9.2 ps at FF
(58); clock-pin slew at TT 62.8 ps on 3 pins; 124 slew pins at SS; 13 clock-tree figures; 3 crossing-report
groups, one of them by hold at FF. Run 13 (runs/13-eco-rounds.rst, commit 07dfb63) tried an ECO of two rounds
between the two and was reverted for its hold (-47.3 ps at FF on 325 endpoints).

RTL freeze: the RTL (rtl/ and views/) was frozen at commit ebba4a6 (rst_ck and rst_dfi taken only at edges
that clk_fe does not share). The die is 129.20 x 167.96 um (core 124.85 x 163.62 um). One change followed,
for a reason from sign-off: commit 630da56 registers the key-equation solver's multiplier operand a cycle
ahead, since selecting it by update_phase in the same cycle left the discrepancy path 112 ps short of the
period at the slow corner on run 10's routed database (4 ps short already at placement with ideal clocks).
The solver still takes the same cycles, and reads stay at 16.0 clk_ck a line. Later RTL changes need a
reason from a report, a review or a failing test. The second change, for release 2.0, is the write buffer's
flow control (commit 9c39b25, review row DR-17): allocation waited for room in a four-entry ready queue, so at most twelve of
the 64 slots were ever live. Allocation now waits only for a free slot and the encoder, ready lines wait in a
64-entry queue of slot numbers, and the high-water rule is back (the specification, Batching and ordering).
The die stays at 129.20 x 167.96 um, the locked die_area_um2 goal.

## Targets and results

Run 17's figures are from its sign-off run and the own checks of `make signoff` on the final database after
the two-round ECO and its clock-twin step (flow at commit dbb928a, extracted parasitics, release run at
commit fbf72dc); the bench figures from the same run.

| target | specification | measured | run |
|---|---|---|---|
| sustained reads | at most 16 clk_ck a line | 16.0 | run 17, `signoff run` (bench `sustained_reads`) |
| 2:1 mix, 1% rewrites | at most 25 clk_ck a line | 23.8 | run 17, `signoff run` (bench `workload`) |
| verify turnaround | at most 12 clk_ck from the last read-back beat to the rewrite decision (requirement); the specification's own bound is 8 | 5 | run 17, `make verify-turnaround` |
| cells | about 50,000 (ceiling 100,000) | 71,180 (7,341 hold buffers: 4,364 after the tree and 864 and 2,113 in the ECO's rounds; 129 slew buffers, 5 drive buffers, 49 delay stages and 27 clock twins of the ECO) | run 17 final, `make vt-mix` |
| outline | 1.3:1, 54% starting utilization | 129.20 x 167.96 um die; cells and macros 66.0% of the core | run 17 final, `make utilization` |
| clk_ck insertion, SS | at most 350 ps | 304 to 376 ps (missed, behind the ECO's delay stages) | run 17 final, `make clock-figures` |
| clk_dfi / clk_fe insertion, SS | at most 420 ps | 302 to 383 / 357 to 458 ps (clk_fe missed) | run 17 final |
| skew within a domain, SS | at most 80 ps | 72 / 80.7 / 101 ps (clk_ck / clk_dfi / clk_fe, clk_dfi and clk_fe missed) | run 17 final |
| skew at crossing registers, SS | at most 80 ps | clk_dfi with clk_ck -55.7 to 28.3 ps; clk_ck to clk_fe -73.5 to -10.7 ps; clk_fe to clk_ck 27.1 to 66.8 ps | run 17 final, doc/crossing_report.rst |
| crossing report | every group: slack at least 0 at SS and FF, skew within 80 ps | 8 of 8 groups met | run 17 final, `make crossing-report` |
| clk_fe at the front-end port registers, SS | 380 +/- 40 ps | 372 to 419 ps, mean 388, none of 1,083 outside (TT mean 287, FF 231) | run 17 final |
| macro clock pins | up to 30 ps ahead of their registers | 14 of 20 within -30 to +5 ps (missed) | run 17 final |
| setup | 0 ps at every corner | func SS -31.7 ps (phy_sync alone, TNS -0.032 ns), TT +16.6, FF +42.4 ps; shift met | run 17, `signoff run` |
| hold | 0 ps at every corner | func SS +10.0, TT +4.9, FF -2.5 ps (1 endpoint, missed); shift SS +15.7, TT +6.5, FF -2.5 ps (the same endpoint); output hold met | run 17, `signoff run` |
| clock-pin slew at TT | at most 60 ps | met, worst 56.9 ps | run 17, `signoff run` |
| signal slew | Liberty's 320 ps | met, worst 280.1 / 272.9 / 276.0 ps at SS / TT / FF | run 17, `signoff run` |
| routing and DRC | clean | 0 router violations; DRC 0 violations in the deck's 45 windows; LVS pass | run 17, `signoff run` |
| static IR drop | at most 2% on each rail | 1.16% (8.1 mV), an estimate: the macro's power is its Liberty's | run 17, `signoff run` |
| scan shift | every chain | 16 of 16 chains shift on the final netlist, 2 lockup latches | run 17 final, `make scan-shift` |
| four-state reset | no control output unknown after reset | none unknown from clk_ck cycle 64 | synthesized netlist, `make reset-fourstate` |
| coverage | 90% of lines and branches | 99.7% lines, 99.8% branches | run 17, `signoff run` |
| mutants | 26 of 30 and 14 of 20 | 25 of 30 (missed, listed), 20 of 20 | run 17, `signoff run` |
| Vt mix | SLVT at most 28% | 0% SLVT (LVT only) | run 17 final, `make vt-mix` |

runs/signoff.csv holds the main figures of run 17's sign-off run (`SIGNOFF_FLAGS=--record`), against which
later runs are compared. Timing rests on the macro's typical-only Liberty view with a 10% derate, so every
figure that involves a macro pin is an estimate.

## Using it

Required tools, all on the ASAP7 machine image: `signoff` (the project's sign-off command), Verilator 5,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Python 3, and rumur for the
protocol models.

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration, its parts side by side (`TEST_JOBS`, default 8): `signoff run --only lock,design,bench,mutants,coverage`, the codec and infrastructure unit benches, the flow through placement with its stage checks, the four-state reset simulation and its selftest once synthesis is done, then on the placed database `signoff run --early`, the floorplan check, the scan shift simulation and the selftests that show each own check failing on a bad input. It took 8 min 48 s on a clean clone of commit d0b7ab1 by .ci/run, 552 s within 9 min 12 s of .ci/run at commit e603122 (release 1.2), 584 s within 9 min 44 s at commit 39316d3 (release 1.3's documents), 918 s within 15 min 18 s at commit ab54660 and 792 s within 13 min 11 s at commit 450c3a0 (the revised RTL, beside other runs), and 11 min 39 s and 12 min 46 s for all of .ci/run at commits e58b007 and 0663de0, each beside other runs on the machine (10 min 53 s at commit 770664e beside an ECO run of the flow, against 23 min 40 s for the same parts one after another at commit 78cbdd6); the longest chain is synthesis, floorplan, placement and then the early run or the scan shift build |
| `make bench` | the testbench, coverage and mutants through `signoff` |
| `make codec-test`, `make infra-test`, `make smoke` | unit benches |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages, each saving its database under build/flow/results and rerun only when the content of its inputs changes; `route` writes 5_3_fillcell.odb, `eco` 5_route.odb, the routed database after the ECO (with `ECO_APPLY=0` the routed database unchanged), and `final` 6_final.odb and 6_final.gds |
| `make flow-status` | each flow stage, up to date or stale with the inputs that changed; it runs nothing |
| `make handoff` | the hand-off views in build/handoff: GDS, LEF abstract, netlist, the constraints of both modes, per corner (slow, typical and fast, a session each) the extracted SPEF and a Liberty timing model (with the DFI and front-end ports' arcs against clk_ck added by flow/model_arcs.tcl), and the pin order; `make abstract-check` compares the timing models with the flat block at ten ports (doc/integration.rst) |
| `make signoff` | the full `signoff run` on the final database (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), then the own checks (`make crossing-report-doc` then copies the crossing report's table to doc/crossing_report.rst): `scan-shift`, `reset-fourstate`, `clock-figures`, `crossing-report`, `vt-mix`, `utilization`, `verify-turnaround` (scripts/README.md, tests/gates/README.md) |
| `make hold-causes` | the hold misses of the database before the hold repair after the tree (4_1_setup.odb), by cause, one corner and mode a session, with the buffers that each repair session inserted (runs/18-tree-stage.rst) |
| `make congestion`, `make wall-wires` | the wires over each macro column, counted on a global route of the placed database and on the routed final database |
| `make delayed-clock` | every bench run with the clk_fe or clk_dfi root delayed 30 ps, compared line by line with the undelayed run (runs/11-delayed-clock.rst) |
| `make model` | the Murphi protocol models (outside CI, about 6.5 minutes) |
| `make picture`, `make picture-final` | the layout pictures, from the placed and the final database |

`build/` holds every result and can be a link to a cache folder. Runs 8 and 10 took 2 minutes for
synthesis and 8 for placement; run 10 took 5 for the clock trees and 5 for their hold repair. Run 12 took 11
minutes for global routing at 7 threads, 74 for detailed routing and fill at 13, 3 for the final database and
GDS, 55 for the ECO (its find sessions, a fix session that met DRT-1231 and the one that routed clean), and
16 for `make signoff` at 12 cores (`signoff run` 12 of them). Run 14's ECO of two rounds took 2 h 26 min
(38 minutes of it in two sessions that met DRT-1231), and its `make signoff` 19 minutes; run 15's ECO took
2 h 46 min (about an hour of it in three sessions that met DRT-1231), and its `make signoff` 18 minutes;
run 16's ECO took 2 h 4 min (24 minutes of it in a session that met DRT-1231, not counting a stopped
session and its restart with `ECO_FROM_ROUND=2`), and its `make signoff` 20 minutes. Run 17's clock-twin step
took 66 minutes, nearly all of it the detailed route over the whole block, and its `make signoff` 21 minutes.

A flow stage reruns only when the content of its inputs changes or a stage before it reruns. Each stage that
succeeds writes a stamp under build/flow/stamps with the digests of the RTL sources, design.json, its scripts
and settings files, its own rule in mk/flow.mk, the make variables that its recipe reads, the tool versions
and the stamp of the stage before it (scripts/flow_stamp.py). The sources' dates are not read, so a fresh
checkout beside a kept build/ reruns nothing. The database before a stage is still an ordinary prerequisite,
since recipes read it as `$<`, so build/ is copied with its dates (`cp -a`). Thread counts are left out,
except `ROUTE_THREADS`, which the routing rule fixes so that a rerun repeats.

The ECO's last step, after its two rounds, gives each register clock pin listed in
flow/eco_clock_twins.txt a twin of its clock driver beside it (flow/eco_twins.tcl); the list names the pin
and the sign-off figure that put it there.

Own checks stand in where `signoff` measures nothing: scan shift through every chain, a four-state reset
simulation, insertion delay, skew, clk_fe port latency, the macro clock offsets, the Vt mix, utilization,
the verify turnaround and the crossing report. Each is shown failing on a bad input by a selftest in
`make test`.

## Status

Closed: the specification, interface and review documents (doc/), the protocol models, the reference model
and its vectors, the whole RTL at full size (frozen, with the write buffer revised for release 2.0), the self-checking testbench with fifteen runs in twelve entries, the
constraints of both modes, scan insertion with 16 chains reordered after the clock tree, the floorplan, power
grid, placement, clock trees, hold repair after the tree one corner and mode a session, routing with no
router violation, GDS, the hand-off views (the timing models' DFI and front-end arcs added against clk_ck),
the crossing report and a full sign-off run in both modes, made from a clean checkout as the release run.

Release 2.0's revised RTL has been through synthesis, placement, the tree and the global route from an empty
build (run 20), and through the detailed route (run 21, 256 violations left at the cap). Its ECO has not
run, and the only sign-off run on it is run 21's trial on the routed database without the ECO (SIGNOFF FAIL).
Its clock figures miss 11 of the specification's targets at the tree stage and 16 on that final database,
clk_fe's insertion and its crossings most of all (runs/20-revised-rtl.rst, runs/21-layer-shares.rst).

Open, each a row of signoff/pending with its figure and the attempts made (the ECOs of runs 12 to 17 among
them): the starting utilization of the revised RTL, hold at FF on one scan input that run 17's clock twin moved
(-2.5 ps), the ECO's access-point restart, the clock-tree targets that are not crossings (clk_ck's insertion, clk_dfi's skew, clk_fe's
insertion and skew, the macro clock offsets), and the all-modules mutant bar (on the revised RTL slot 57's
survivor is gone, since every slot is allocated). Closed by run 14:
hold at SS and TT; by run 15: signal slew at FF; by run 16: hold at FF, signal slew, every crossing-report
group and the front-end port window; by run 17: the clock-pin slew at TT; in the hand-off views on run 15: the timing models' DFI and front-end
arcs, and the clock tree groups that a top read into every clk_ck arc a second time.

## Documents

- doc/specification.rst: the design, its floorplan and clocking, sizes and margins.
- doc/interface.rst: ports, registers, DFI timing and the outcome wherever requests meet.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: notes for the channel top and the scheduler.
- doc/crossing_report.rst: the crossing report of the final database (generated).
- doc/pin_order.csv: the pin order of the final database (generated by `make pin-order-doc`).
- runs/README.rst: the table of runs and their records.
