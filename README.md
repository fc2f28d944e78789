# Anthem-WVE

Anthem-WVE is the write-verify BCH ECC engine of one MRAM channel, placed between the channel's DFI PHY and
its scheduler. It encodes each 64-byte line with a t = 4 BCH code over GF(2^10), writes it through a 1:2 DFI,
reads it back, compares it with the buffered codeword and rewrites only the failed 9-bit groups, at most
three times. Reads are decoded and corrected on the way back. The block is flat (one level, `anthem_wve`) in
ASAP7 at 1.2 GHz, with ten `fakeregfile_64x64` macros as a 64-line write buffer.

<img src="doc/images/final.png" alt="final layout" width="360">

Release 2.0's final layout, run 22 after the ECO's three rounds (`make picture-final` on its final
database, runs/22-empty-build.rst): standard cells in grey, the ten macros in purple in two columns with the
spine between them, and the clock trunks (nets that drive clock buffers or gates; the leaf nets are left out)
of clk_ck in green, clk_dfi in yellow and clk_fe in red. The bands are named at the foot, with a ruler at
each band edge. DFI and the clock entry are on the west edge, the front end on the east, the pass-through
rows along the north and south edges. doc/images/placed.png is the revised RTL's placement (run 20); release
1.3's final layout is doc/images/final.png at tag 1.3.

## Release 2.0: not signed off

Release 2.0 is the git tag `2.0`, made from run 22's database (runs/22-empty-build.rst): the revised RTL
taken from an empty build folder through synthesis, the tree stage, the global and detailed routes and the
ECO's three rounds. Its release run is `make signoff SIGNOFF_FLAGS=--release` on that database at commit
881244d, which gave

    SIGNOFF FAIL anthem_wve (not signed off): 26 passed; failed: mutants, routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

so the block is **not signed off**: with --release an open item fails, and the three failed checks are the
pending rows below. The lock and the record (runs/signoff.csv, 17 of 17 figures) passed. Setup and hold
are met in both modes at SS, TT and FF (setup func SS +9.7 ps, hold FF +3.3 ps), and so are signal and
clock-pin slew, equivalence, the RTL check, the bench (17 of 17), the gate-level runs (24 of 24), coverage,
DRC, IR drop, every crossing and the front-end port window. What is open, each a row of signoff/pending with
its figure, cause and attempts:

- routing and LVS: one short on M2 between _037223_ and _039633_ at (115.93, 148.96) um, in a dense cluster
  of cells where the ECO's second round had left six of its 37 violations; the third round's reroute of those
  nets left this one, and a fourth round that also rerouted the nets of every cell within 1.5 um left 21 and
  was taken out;
- mutants: 23 of 30 caught, 26 needed (17 of 20 in control logic, met);
- own targets: 14 clock figures at SS (clk_fe's latest register at 472 ps and its skew of 139 ps, and 12 of
  20 macro clock pins outside -30 to +5 ps of their registers);
- the starting utilization: 58.9% on the frozen die, against 54%;
- the hand-off abstract check: the timing models have ahb_hreadyout 6.1 ps (SS) and 7.8 ps (FF) and
  ahb_hrdata[0] 5.8 ps (FF) earlier than the flat block, against a 5 ps tolerance (doc/integration.rst,
  Timing abstract).

`make handoff` on that database (commit 881244d) wrote the GDS, the LEF abstract, the scan netlist, both
modes' SDCs and, for SS, TT and FF each in a session of its own, the Liberty model and the SPEF; the pin order
is doc/pin_order.csv (`make pin-order-doc`, 1,548 ports, checked against the DEF and netlist), the crossing
report doc/crossing_report.rst (`make crossing-report-doc`, 8 of 8 groups met), and clk_fe's port latency at
SS, TT and FF is in doc/integration.rst (mean 382, 283 and 228 ps). `make abstract-check` fails, as above.

How the database was made, stage by stage, with where each resumed (runs/22-empty-build.rst): synthesis to
the global route ran from an empty build folder by `make grt` at commit 6c10b39 with two clk_ck stages, trial
t13 built the tree stage and the global route again on that placement with four stages; commit d97a222,
whose flow/cts.mk differs from t13's edit in comments alone, made them the flow's, and t13's build became run
22's with the stamps of those two stages written again. The detailed route and the
ECO's first two rounds ran in one `make signoff` chain at commit 823be42, and the ECO stage's stamp was
written by its own stamp line, since commits a63fb0f and 823be42 had been pulled during the detailed route.
The third round (commit 44a2e7f) ran by `ECO_FROM_ROUND=3 make signoff SIGNOFF_FLAGS=--record`, taking rounds 1
and 2 from their saved databases. A fourth round (commit 2bec66f) was tried and taken out (commit 34438a0);
the third round's database and the stage's stamp were put back, the final stage's 6_1_fill.odb, emptied when
the fourth round's chain was stopped, was written again by its ORFS step, and the final database is the one
that the third round's chain wrote. A build of the tag from an empty folder runs all three rounds with the
tag's scripts, whose rounds 1 and 2 then also free the cells of earlier rounds and reroute the nets of
earlier violations, so it gives a database close to this one but not the same.

Release 2.0's database was not kept, and the crossing report that now fails on any group that misses its
targets has not been run on it or on any final database of the tag. Runs 23 and 24 (runs/23-tag-rebuild.rst,
runs/24-tag-rebuild-second.rst) build the tag from an empty folder. Synthesis matches run 22's in both; the
hold repair after the tree inserts 4,465 and 4,469 buffers (run 22: 4,295), and the detailed route leaves 1
and 58 violations, all but one in the cluster of release 2.0's short. On each routed database, before the
ECO, the report fails: on clk_ck to clk_fe and clk_dfi to clk_fe in both, and on clk_fe to clk_ck in run 24
too. The ECO's first round, which is to mend these, did not end in either run, so whether a rebuilt final
database meets all eight groups is not known.

What changed against release 1.3:

- The locked limits give phy_sync 333 ps outside the block, 40% of clk_ck's period, the share that the DFI
  ports have of clk_dfi's. The earlier 667 ps, the DFI figure, left 166 ps of clk_ck's 833 ps period and no
  buffer chain that met setup at SS and hold at FF (the miss of -31.7 ps below was measured under it). The
  specification's port budgets and the integration notes carry the derivation, and the integration notes
  state the budget as an obligation on the PHY.
- The write buffer's flow control is revised after RTL freeze (the freeze note below), so that every one of
  its 64 slots can be live (review rows DR-17 to DR-25 and DR-30, doc/design_review.rst). The specification,
  the interface document, the reference model (`model/wve_ref.py flow`) and both Murphi models (`make model`)
  were brought to the new rules before the RTL. The bench has four new runs for it (`full_buffer`,
  `write_stream`, `blocked_youngest`, `held_on_verify`), which check the interface's latency bounds for 64
  live lines and its 18 clk_dfi for a ready write while a held write's line is in verify. The RTL takes 18 in
  all eight cases. Every earlier run now checks the revised bounds wherever their conditions hold, with the
  figures for READ_PASS_LIMIT 1 and 0 and the rows for a write held behind a read and a read behind two or
  three waiting reads, and meets them (resets run: write 544 of 1,796 clk_dfi, read 228 of 238, a read behind
  a waiting read 308 of 581). Its longest reads, 314 and 318 clk_dfi, were accepted while a write was held in
  staging, a case for which the interface gives no bound. The run `resets_spaced` adds channel resets of up to
  300 clk_ck among reads spaced 24 clk_dfi and meets every bound at READ_PASS_LIMIT 8, 1 and 0 (read 198, 206
  and 214 clk_dfi over 20 seeds), once two faults of the bench's own check were mended: reads lost to a reset
  were timed until the reset ended, and a reset left stale rows that kept later requests from being checked
  (runs/bench-resets-spaced.rst).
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
- The clk_ck tree takes four BUFx12f delay stages after its root (two up to run 21), and the ECO takes three
  rounds: the first with clock-driver twins for the clock-pin slew bar and delay stages for the crossings,
  bounded by each clock's own late figure, the second and third hold buffers (margins 8 and 3 ps) and slew
  drivers only. Each round also routes again the nets of the violations that the route before it left, frees
  the cells that the round before it met DRT-1231 on, and routes up to 16 passes. Run 22's rounds kept the
  wires of 96.9%, 97.5% and 99.9% of the nets (runs/22-empty-build.rst, Share of wires kept).

## Releases

Each release is a git tag on the last commit of its documents: 1.0 at 3c5bce3, 1.1 at 0663de0, 1.2 at
606f86d, 1.3 at a66f75c, and 2.0 on the commit that completes its documents. Every commit from a release's
sign-off run to its tag changes documents and records only, and for 2.0 also the abstract check's script
(scripts/abstract_check.tcl), which reads the hand-off views and changes no database. For 1.0 to 1.3 the tag rebuilds the release's
database; for 2.0 it rebuilds a database close to it but not the same, since its ECO resumed at round 3
after the scripts changed (above).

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

Release 2.0's figures are from run 22's sign-off run and the own checks of `make signoff` on its final
database after the ECO's three rounds (flow of commit 44a2e7f, extracted parasitics, runs/22-empty-build.rst);
the release run at commit 881244d judged the same database. Release 1.3's figures are in the README at tag 1.3.

| target | specification | measured | run |
|---|---|---|---|
| sustained reads | at most 16 clk_ck a line | 16.0 | run 22, `signoff run` (bench `sustained_reads`) |
| 2:1 mix, 1% rewrites | at most 25 clk_ck a line | 23.78 | run 22, `signoff run` (bench `workload`) |
| verify turnaround | at most 12 clk_ck from the last read-back beat to the rewrite decision (requirement); the specification's own bound is 8 | 5 | run 22, `make verify-turnaround` |
| cells | about 50,000 (ceiling 100,000) | 68,006 synthesized; 78,769 placed, 12,252 um2 (6,734 hold buffers: 4,295 after the tree and 1,413, 1,023 and 3 in the ECO's rounds, `make eco-hold-ends`) | run 22 final, `make vt-mix` |
| outline | 1.3:1, 54% starting utilization | 129.20 x 167.96 um die; 58.9% at the start (missed, listed); cells and macros 71.4% of the core at the end | run 22, `make check-floorplan`, `make utilization` |
| clk_ck insertion, SS | at most 350 ps | 293.3 to 348.5 ps | run 22 final, `make clock-figures` |
| clk_dfi / clk_fe insertion, SS | at most 420 ps | 300 to 368 / 333 to 472 ps (clk_fe missed) | run 22 final |
| skew within a domain, SS | at most 80 ps | 55.2 / 67.7 / 138.9 ps (clk_ck / clk_dfi / clk_fe, clk_fe missed) | run 22 final |
| skew at crossing registers, SS | at most 80 ps | clk_ck to clk_dfi -52.7 to -15.4, clk_dfi to clk_ck 28.2 to 52.5, clk_ck to clk_fe -69.4 to -15.4, clk_fe to clk_ck 29.3 to 73.9 ps | run 22 final, doc/crossing_report.rst |
| crossing report | every group: slack at least 0 at SS and FF, skew within 80 ps | 8 of 8 groups met | run 22 final, `make crossing-report` as it stood before commit 3717eda (the table's targets are the limit that the script now enforces; the script itself was not run again on that database) |
| clk_fe at the front-end port registers, SS | 380 +/- 40 ps | 361 to 409 ps, mean 382, none of 1,106 outside (TT mean 283, FF 228) | run 22 final |
| macro clock pins | up to 30 ps ahead of their registers | 8 of 20 within -30 to +5 ps (missed) | run 22 final |
| setup | 0 ps at every corner | func SS +9.7, TT +197.2, FF +249.8 ps; shift SS +1,054.2, TT +1,450.8, FF +1,664.9 ps; TNS 0 | run 22, `signoff run` |
| hold | 0 ps at every corner | func SS +17.4, TT +12.7, FF +3.3 ps; shift SS +11.7, TT +11.7, FF +3.3 ps; TNS 0 | run 22, `signoff run` |
| clock-pin slew at TT | at most 60 ps | met, worst 58.3 ps | run 22, `signoff run` |
| signal slew | Liberty's 320 ps | met, worst 319.9 / 273.6 / 277.9 ps at SS / TT / FF | release run, `signoff run` |
| routing and DRC | clean | 1 router violation, a short on M2 (missed, listed); DRC 0 in the deck's 45 windows; LVS: that short | run 22, `signoff run` |
| static IR drop | at most 2% on each rail | 1.16% (8.1 mV), an estimate: the macro's power is its Liberty's | run 22, `signoff run` |
| scan shift | every chain | 16 of 16 chains shift on the final netlist, 2 lockup latches | run 22 final, `make scan-shift` |
| four-state reset | no control output unknown after reset | none unknown from clk_ck cycle 64 | run 22 synthesized netlist, `make reset-fourstate` |
| coverage | 90% of lines and branches | 99.7% lines, 99.8% branches | run 22, `signoff run` |
| mutants | 26 of 30 and 14 of 20 | 23 of 30 (missed, listed), 17 of 20 | run 22, `signoff run` |
| Vt mix | SLVT at most 28% | 0% SLVT (LVT only) | run 22 final, `make vt-mix` |

runs/signoff.csv holds the main figures of run 22's sign-off run (`SIGNOFF_FLAGS=--record`), against which
later runs are compared. Timing rests on the macro's typical-only Liberty view with a 10% derate, so every
figure that involves a macro pin is an estimate.

## Using it

Required tools, all on the ASAP7 machine image: `signoff` (the project's sign-off command), Verilator 5,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, Python 3, and rumur for the
protocol models.

| command | what it does |
|---|---|
| `make test` | the test command of continuous integration, its parts side by side (`TEST_JOBS`, default 8): `signoff run --only lock,design,bench,mutants,coverage`, the codec and infrastructure unit benches, the flow through placement with its stage checks, the four-state reset simulation and its selftest once synthesis is done, then on the placed database `signoff run --early`, the floorplan check, the scan shift simulation and the selftests that show each own check failing on a bad input. It took 8 min 48 s on a clean clone of commit d0b7ab1 by .ci/run, 552 s within 9 min 12 s of .ci/run at commit e603122 (release 1.2), 584 s within 9 min 44 s at commit 39316d3 (release 1.3's documents), 575 s within 9 min 35 s at commit c29f396 (release 2.0's documents), 918 s within 15 min 18 s at commit ab54660 and 792 s within 13 min 11 s at commit 450c3a0 (the revised RTL, beside other runs), and 11 min 39 s and 12 min 46 s for all of .ci/run at commits e58b007 and 0663de0, each beside other runs on the machine (10 min 53 s at commit 770664e beside an ECO run of the flow, against 23 min 40 s for the same parts one after another at commit 78cbdd6); the longest chain is synthesis, floorplan, placement and then the early run or the scan shift build |
| `make bench` | the testbench, coverage and mutants through `signoff` |
| `make codec-test`, `make infra-test`, `make smoke` | unit benches |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages, each saving its database under build/flow/results and rerun only when the content of its inputs changes; `route` writes 5_3_fillcell.odb, `eco` 5_route.odb, the routed database after the ECO (with `ECO_APPLY=0` the routed database unchanged), and `final` 6_final.odb and 6_final.gds |
| `make flow-status` | each flow stage, up to date or stale with the inputs that changed; it runs nothing |
| `make handoff` | the hand-off views in build/handoff: GDS, LEF abstract, netlist, the constraints of both modes, per corner (slow, typical and fast, a session each) the extracted SPEF and a Liberty timing model (with the DFI and front-end ports' arcs against clk_ck added by flow/model_arcs.tcl), and the pin order; `make abstract-check` compares the timing models with the flat block at ten ports (doc/integration.rst) |
| `make signoff` | the full `signoff run` on the final database (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), then the own checks (`make crossing-report-doc` then copies the crossing report's table to doc/crossing_report.rst): `scan-shift`, `reset-fourstate`, `clock-figures`, `crossing-report`, `vt-mix`, `utilization`, `verify-turnaround` (scripts/README.md, tests/gates/README.md) |
| `make hold-causes` | the hold misses of the database before the hold repair after the tree (4_1_setup.odb), by cause, one corner and mode a session, with the buffers that each repair session inserted (runs/18-tree-stage.rst) |
| `make eco-hold-ends` | the ECO's hold buffers by round and by the end of their chains (macro input, scan input, a unit's register data input), from the ECO's database (scripts/README.md) |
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
Run 22's detailed route took 1 h 18 min at 13 threads (peak 31.6 GB); the last attempts of its ECO rounds'
routes took 50.5, 55.7 and 40.1 minutes (peak 34.0 GB), each round losing one or two earlier attempts to
DRT-1231; its third round took 61 minutes in all, and its `make signoff` about 25 minutes.

A flow stage reruns only when the content of its inputs changes or a stage before it reruns. Each stage that
succeeds writes a stamp under build/flow/stamps with the digests of the RTL sources, design.json, its scripts
and settings files, its own rule in mk/flow.mk, the make variables that its recipe reads, the tool versions
and the stamp of the stage before it (scripts/flow_stamp.py). The sources' dates are not read, so a fresh
checkout beside a kept build/ reruns nothing. The database before a stage is still an ordinary prerequisite,
since recipes read it as `$<`, so build/ is copied with its dates (`cp -a`). Thread counts are left out,
except `ROUTE_THREADS`, which the routing rule fixes so that a rerun of the route from the same database
repeats. A build of the same commit from an empty folder does not repeat: runs 23 and 24 of the tag 2.0, at
the same thread counts, parted from the hold repair after the tree on (4,465 and 4,469 buffers) and their
detailed routes left 1 and 58 violations (runs/24-tag-rebuild-second.rst).

The ECO can give each register clock pin listed in flow/eco_clock_twins.txt a twin of its clock driver
beside it, in a step after round `ECO_TWIN_ROUND` (flow/eco_twins.tcl); the list names the pin and the
sign-off figure that put it there, and it is empty since run 17's one entry went with its tree.

Own checks stand in where `signoff` measures nothing: scan shift through every chain, a four-state reset
simulation, insertion delay, skew, clk_fe port latency, the macro clock offsets, the Vt mix, utilization,
the verify turnaround and the crossing report. Each is shown failing on a bad input by a selftest in
`make test`.

## Status

Closed: the specification, interface and review documents (doc/), the protocol models, the reference model
and its vectors, the whole RTL at full size (frozen, with the write buffer revised for release 2.0), the self-checking testbench with fifteen runs in twelve entries, the
constraints of both modes, scan insertion with 16 chains reordered after the clock tree, the floorplan, power
grid, placement, clock trees, hold repair after the tree one corner and mode a session, routing, GDS, the
hand-off views (the timing models' DFI and front-end arcs added against clk_ck), the crossing report and a
full sign-off run in both modes with its release run.

Release 2.0's revised RTL went from an empty build folder through every stage to a final database (run 22),
and its release run met setup and hold in both modes at every corner, slew, DRC, IR drop, equivalence, the
RTL check, the bench and the gate-level runs, every crossing and the front-end port window.

Open, each a row of signoff/pending with its figure and the attempts made: one short on M2 after the ECO's
three rounds (routing and LVS), the all-modules mutant bar (23 of 30), the clock-tree targets that the trees
still miss (clk_fe's insertion and skew, 12 of 20 macro clock offsets), the starting utilization of the
revised RTL (58.9%), and the ECO's access-point restarts (DRT-1231 in every round of run 22). Closed by run 22:
setup at SS (phy_sync's budget revised in the locked limits), hold at FF, clk_ck's insertion, clk_dfi's skew,
the RTL check's register pairing in the ready queue. Earlier: hold at SS and TT (run 14), signal slew at FF
(run 15), every crossing-report group and the front-end port window (run 16), the clock-pin slew at TT (run 17),
and in the hand-off views on run 15 the timing models' DFI and front-end arcs.

## Documents

- doc/specification.rst: the design, its floorplan and clocking, sizes and margins.
- doc/interface.rst: ports, registers, DFI timing and the outcome wherever requests meet.
- doc/design_review.rst: the review findings and the test or run that covers each.
- doc/integration.rst: notes for the channel top and the scheduler.
- doc/crossing_report.rst: the crossing report of the final database (generated).
- doc/pin_order.csv: the pin order of the final database (generated by `make pin-order-doc`).
- runs/README.rst: the table of runs and their records.
