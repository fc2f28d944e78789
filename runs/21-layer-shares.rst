Layer shares for the global route, and the routed revised RTL
=============================================================

Run 21 takes run 20's tree-stage database (the revised RTL, release 2.0's) through a new global route and
the detailed route. Its ECO was not run (below); a trial took the routed database as it is to a final
database and a full sign-off run. Synthesis, floorplan,
placement and the tree stage are run 20's: their stamps in the build folder of run 20's clone were up to
date by content, and that folder was copied up to the tree stage into a clone of this run's commit. Clock
and hold figures of the tree stage are therefore run 20's (runs/20-revised-rtl.rst). The global route ran
at 2 threads beside run 20's detailed route, the detailed route at 13 and the trial's final stage at 8,
the counts that mk/flow.mk pins.

Why the shares changed
----------------------

Run 20's detailed route from guides that held back 10% of every layer cleared much less a pass than run
12's from 20%, the route that runs 13 to 17 reused (68,403, 23,297 and 21,336 violations after passes 0 to 2, against 36,890, 7,777 and 6,484).
Its marker tables put the violations on M2 to M4 all over the core: end-of-line keep-out (14,139 on M2
after pass 0), shorts (7,182 on M2, 4,622 on M3) and metal spacing (4,590 on M3). The 20% start had
overflowed only on one column of routing cells at the north end of the west macro column, and there
mostly on M6 and M4 (34 and 21 of 61 edges). So the shares are set by layer (``GRT_LAYER_ADJUSTMENT``,
commit 081ba88): M2 and M3, where the pins are reached and the router's misses lie, keep 20%, M5 15%,
and M4, M6 and M7, which carry the wires past the column, 10%.

The global route
----------------

The first route cleared every edge in its extra passes: 4 edges one track over after 15 passes, all at
x = 71.8 to 73.0 um, y = 157.9 to 165.3 um, and none at the end (7 min 57 s):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              469534        247432           52.70%             0 /  0 /  0
    M3              682431        454414           66.59%             0 /  0 /  0
    M4              577381        217804           37.72%             0 /  0 /  0
    M5              577384        253466           43.90%             0 /  0 /  0
    M6              455040        126788           27.86%             0 /  0 /  0
    M7              461216        100193           21.72%             0 /  0 /  0
    Total          3222986       1400097           43.44%             0 /  0 /  0

Against run 20's 10% route, M3 carries 8% less and M5 to M7 more. The stage took 42.5 minutes, 22.6 of
them for pin access at 2 threads. Its repair inserted 1,003 buffers for slew and capacitance and 18 for
setup. A session of its own on the stage's database (global-route parasitics, propagated clocks) read
setup at SS met everywhere, worst 28.8 ps at u_encoder.u_landing_gate.u_cell/ENA, then u_decoder.u_chien.
flags[35] at 41.5 ps; run 20's 10% route had left -16.9 ps at flags[8].

The stage ran in a clone whose stage script had the six shares written into it. The committed script reads
the same shares from ``GRT_LAYER_ADJUSTMENT``; the stage's stamp was written again for that edit, with no
new run.

Clock figures on the global route
---------------------------------

``make clock-figures`` on the global route's database (5_1_grt.odb), slow corner, ps; the tree stage is run
20's database, the last column run 20's 10% route:

==========================  ===============  =========================  =========================  =========================
figure                      target           tree stage                 global route (shares)      global route (10%)
==========================  ===============  =========================  =========================  =========================
clk_ck insertion            at most 350      280 to 317 (skew 37)       285 to 332 (skew 47)       286 to 332 (skew 46)
clk_dfi insertion           at most 420      318 to 370 (skew 52)       345 to 417 (skew 72)       344 to 401 (skew 57)
clk_fe insertion            at most 420      369 to 441 (skew 73)       415 to 578 (skew 162)      367 to 499 (skew 131)
clk_ck to clk_dfi           -80 to 80        -60.5 to -31.0             -57.6 to -24.8             -57.9 to -24.8
clk_dfi to clk_ck           -80 to 80        46.3 to 83.1               40.0 to 74.5               39.0 to 74.3
clk_ck to clk_fe            -80 to 80        -114.9 to -68.1            -185.3 to -102.3           -123.0 to -54.9
clk_fe to clk_ck            -80 to 80        74.6 to 115.8              119.7 to 187.4             68.5 to 123.2
clk_fe at port registers    380 +/- 40       369 to 410, mean 391       419 to 484, mean 438       368 to 421, mean 393
macro clock pins in window  -30 to +5        13 of 20                   10 of 20                   13 of 20
misses                                       11                         15                         11
==========================  ===============  =========================  =========================  =========================

With M2 and M3 at 20%, clk_fe reads 70 ps later on average than on the 10% route, as run 19's route at 20%
read it 44 ps later and trial t9's 72 ps. clk_ck and clk_dfi move by a few ps. clk_fe's latest register
is u_wbuf.g_address[12].stored[0] in the write buffer's address match, behind a clock-gate clone.

Where the 70 ps come from
-------------------------

The clock path to that register, timed on both global routes in sessions of their own (slow corner,
global-route parasitics), differs in one net. clk_fe_tree_root, the BUFx16f after clk_fe's mux at the west
edge (x = 3.7 um), drives an unbuffered net to the two top buffers of the tree, clkbuf_0_clk_fe and
clkbuf_regs_2_clk_fe, at x = 81 to 83 um, beyond the west macro column. Its guides:

===================  ===========  ==============  ================  ====================
route                net load     guide length    stage after it    guide by layer (um)
===================  ===========  ==============  ================  ====================
10% on every layer   19.8 fF      103 um          42.6 / 43.6 ps    M4 36, M5 9, M6 50, M7 3
shares (run 21)      33.9 fF      231 um          90.3 / 86.3 ps    M4 51, M5 70, M6 78, M7 27
===================  ===========  ==============  ================  ====================

The net carries no non-default rule and no repeater over its 80 um. With less room on M2 and M3 the global
route took it round the column's north end, where run 20's overflow lay, and every clk_fe register came
about 45 ps later; the rest of the path is within a few ps. The tree builder buffers the tree below its root
(every 40 um) but not this trunk, which lies above the root that it builds from. A trunk with repeaters on
the clock layers, straight from the mux into the band, as the tree-design ideas of the release plan name,
would take this net out of the global route's hands; that needs a new tree stage and was not tried in this
run.

Trial t12: a trunk of repeaters for clk_fe
------------------------------------------

t12 builds the tree stage again on run 20's placement with two BUFx12f repeaters between clk_fe's root
buffer and its tree's top buffers, evenly on the straight line, at most 30 um apart (the change to
flow/cts.mk and flow/cts_post.tcl in runs/21-t12-clock-trunk.patch, applied with ``git apply`` to a clone of
commit 5b0fa3c, and ``CLOCK_TRUNK_NETS=clk_fe``; ``[INFO FLW-0944] clk_fe trunk: 79.1 um to its 2 top buffers, 2 repeaters at
(29.7, 84.7), (55.9, 84.5)``), then the global route with run 21's shares and its repair, each stage with
``make``, in a clone of its own at 4 threads. ``make clock-figures``, slow corner, ps:

==========================  =========================  =========================
figure                      tree stage                 global route
==========================  =========================  =========================
clk_ck insertion            281 to 318 (skew 37)       287 to 333 (skew 46)
clk_dfi insertion           318 to 369 (skew 51)       333 to 404 (skew 71)
clk_fe insertion            393 to 457 (skew 64)       431 to 568 (skew 137)
clk_ck to clk_dfi           -58.1 to -28.6             -54.1 to -21.7
clk_dfi to clk_ck           44.0 to 80.8               29.7 to 71.6
clk_ck to clk_fe            -143.5 to -97.9            -217.3 to -128.3
clk_fe to clk_ck            96.4 to 137.6              132.6 to 197.3
clk_fe at port registers    397 to 444, mean 419       448 to 519, mean 464
macro clock pins in window  13 of 20                   10 of 20
misses                      12                         15
==========================  =========================  =========================

At the tree stage the two repeaters cost clk_fe about 27 ps, since the placement estimate had timed the
80 um net as a straight wire. On the global route the trunk's first two segments took 21.6 and 21.7 ps a
stage, but the last, from the second repeater at x = 55.9 um across the west macro column to the top
buffers at x = 81 to 83 um, still loads its repeater with 23.7 fF, and the stage after it takes 59.0 ps.
So the wire that the global route takes the long way is the one across the column, and clk_fe's mean came
21 ps later than without the trunk. The trunk is not adopted. Any trunk from the mux at the west edge to a
tree whose top lies in the spine crosses the west column; what is left to try is a tree top west of the
column, or the crossing on the clock layers with room kept for it.

The detailed route
------------------

``make signoff SIGNOFF_FLAGS=--record`` in the clone of commit 081ba88, with run 20's stages and this run's
global route up to date by their stamps, ran the detailed route at 13 threads, capped by ROUTE_END_ITERATION
(12, which gives passes 0 to 12). Violations after each pass, against run 20's 10% guides and run 12's 20%:

=========  =================  ==========  =================  =================
pass       run 21 violations  minutes     run 20 (10%)       run 12 (20%)
=========  =================  ==========  =================  =================
0          55,938             14.1        68,403             36,890
1          17,493             19.9        23,297             7,777
2          15,595             16.6        21,336             6,484
3          4,227              21.9        --                 483
4          2,283              17.0        --                 46
5          1,572              16.2        --                 11
6          1,375              16.6        --                 4
7          1,061              14.1        --                 0
8          857                16.5        --                 --
9          718                20.2        --                 --
10         407                18.0        --                 --
11         322                19.5        --                 --
12         256                16.1        --                 --
=========  =================  ==========  =================  =================

From pass 3 on each pass used about four of the 13 threads: the violations left lie in clusters that few
workers hold. The step ended at its cap after pass 12 with 256 violations, in 3 h 51 min at a peak of 34 GB:

::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      9      0      4      0      1      0
    EOL                 10      0      9      0      4      0      1      0      0
    Metal Spacing       13      0     25      0     10      0      5      0      1
    Recheck             17      0      9      0      1      0      0      0      0
    Short               22      2     12      0      4      0      3      0      0
    eolKeepOut          36      0     27      0     22      0      9      0      0

The shares cleared more a pass than run 20's 10% in every pass that both ran, and about as much as run
12's 20% in pass 0 relative to their sizes, but they do not converge as run 12 did: its netlist had 68,661
cells at 65.0% of the core, this one 76,680 at 71.4%. The ECO's incremental route, which starts from
these wires, is where the 256 would be taken up; the flow's ECO stage was not run in this session (below).

No ECO in this run
------------------

The detailed route took 3 h 51 min against the hour that commit 5b0fa3c's one-round ECO was planned
around, and the ECO's own detailed route restarts from these wires. So ``make signoff`` was stopped once the
route was stamped, before the ECO's first find session ended, and the ECO stage has no database or stamp.
The next start of ``make signoff`` in this build folder resumes at the ECO.

To read the routed database at sign-off in this session, its build folder was copied up to the route into a
clone of its own, and ``make signoff ECO_APPLY=0 SIGNOFF_CORES=12`` took the routed database as it is (the
stage's switch for that) to the final database, the full sign-off run and the own checks. That sign-off run
is a trial: it is not recorded in runs/signoff.csv, and its database carries the route's 256 violations and
no hold repair after the tree stage's.

The trial's final database and sign-off run
-------------------------------------------

The final stage (fill, extraction, report, GDS) took the routed database as it is. The sign-off run in the
trial clone, ``signoff run`` at 12 cores (786 s for its slowest check), ended:

::

    SIGNOFF FAIL anthem_wve (not signed off): 19 passed; failed: rtl, routing, drc, lvs, clocks, electrical,
    record; open: mutants, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check found no locked limits beside that clone and compared nothing; the configuration and limits
are the repository's. What each failing check found:

- slack: setup at SS in func -18.3 ps on one endpoint (u_decoder.u_correct.read_slot[0] to out_data[5]),
  met at TT (+121.2 ps) and FF (+174.6 ps), both at output scan_out[8], and in shift (+913.9, +1,346.7
  and +1,560.2 ps at SS, TT and FF); hold missed at
  every corner in both modes, worst -98.7 ps at FF at u_frontend.g_line[2].stored0[122] from
  decoded_data[122] (func: 240, 427 and 740 endpoints at SS, TT and FF, TNS -4.58, -9.24 and -16.04 ns;
  shift: 206, 482 and 1,015, TNS -5.03, -9.45 and -16.88 ns), and output hold in shift at FF -0.6 ps on 9
  pt_out ports. No hold repair ran after the tree stage's, which is the ECO's work.
- routing and lvs: the detailed route's leftovers, which sign-off counts as 205 router violations in 21
  of its 25 rule items, and 25 shorts; drc: 2 markers of M4.S.1 at (89.05, 159.0), in the 45 of 221 windows that the deck ran.
- electrical: signal slew over Liberty's 320 ps on 171 pins at SS (worst 477.9 ps at wire16934/A), 74 at
  TT and 81 at FF, in both modes.
- clocks: clock-pin slew at TT 124.5 ps on u_frontend.g_line[1].stored0[141]/CLK, 10 of 15,134 pins over
  60 ps.
- rtl: 63 of 14,771 registers' next states differ from the RTL, all in u_frontend.ready_slot. Synthesis
  kept the ready queue's 64 entries of 6 bits (``logic [5:0] ready_slot [READY_DEPTH]``) as two registers
  of 192 bits, ready_slot[0][0..191] and ready_slot[1][0..191], so the RTL's ready_slot[1][0..5] pair by
  name with bits of another entry, and 372 RTL registers have no partner. equiv, the netlist against the
  synthesized netlist, passed 6 of 6. The names would follow the RTL if the entries were kept apart in
  synthesis; that is an RTL or synthesis change after this freeze, not made in this run.
- mutants: 23 of 30 (26 needed), as listed.
- record: the figures of runs/signoff.csv are run 17's; this run is not recorded.

Passed: placement, size, structure, grid, design, crossings, macros, bench (17 of 17), coverage, equiv,
parasitics, corners, power (59.96 mW at TT on the workload run), ir (1.20% on VDD, 8.42 mV, and 1.15% on
VSS: estimates, since the macro's power is only its Liberty's), gatesim (24 of 24), constrained, exceptions,
sdc and goals. Placed cells 76,680, 71.4% of the core; synthesis 67,974 cells. The own checks of ``make signoff`` ran after it: scan shift passed on all 16
chains (1,095 shift cycles, longest chain 1,031), the four-state reset passed, the clock figures failed
with 16 misses (below), the crossing report found 5 of its 8 groups missing their targets, the Vt mix is
0% SLVT (all 76,680 cells LVT), cells and macros fill 70.8% of the core by ``make utilization``, and the
verify turnaround is 5 clk_ck (the specification's bound 8, the requirement's 12).

Clock figures on the trial's final database
-------------------------------------------

``make clock-figures`` on the final database (extracted parasitics, one corner a session), slow corner, ps,
with the global route's figures beside them:

==========================  ===============  =========================  =========================
figure                      target           global route               final
==========================  ===============  =========================  =========================
clk_ck insertion            at most 350      285 to 332 (skew 47)       278 to 321 (skew 43)
clk_dfi insertion           at most 420      345 to 417 (skew 72)       335 to 417 (skew 82)
clk_fe insertion            at most 420      415 to 578 (skew 162)      410 to 593 (skew 182)
clk_ck to clk_dfi           -80 to 80        -57.6 to -24.8             -61.5 to -21.2
clk_dfi to clk_ck           -80 to 80        40.0 to 74.5               35.1 to 73.6
clk_ck to clk_fe            -80 to 80        -185.3 to -102.3           -200.4 to -106.2
clk_fe to clk_ck            -80 to 80        119.7 to 187.4             119.7 to 190.7
clk_fe at port registers    380 +/- 40       419 to 484, mean 438       413 to 487, mean 434
macro clock pins in window  -30 to +5        10 of 20                   10 of 20
misses                                       15                         16
==========================  ===============  =========================  =========================

The extraction reads the trees within a few ps of the global route's estimate, except clk_fe's latest
register (+15 ps) and clk_dfi's skew, now 2 ps over. clk_fe at the 1,106 front-end port registers on this
database: SS 413 to 487 ps (mean 434), TT 311 to 384 ps (mean 331), FF 256 to 327 ps (mean 274).

The ECO, resumed and stopped
----------------------------

Later ``make signoff SIGNOFF_FLAGS=--record`` was started again in this run's clone (commit
35105f6) and resumed at the ECO, one round of hold buffers and slew drivers as commit 5b0fa3c set it. Its
find sessions, extracted parasitics, one corner and one mode each (hold margin 8 ps):

==============  ===============  ===============  ==============================  ===========================
session         setup WNS (ps)   hold WNS (ps)    hold endpoints below 8 ps       pins over 272 ps of slew
==============  ===============  ===============  ==============================  ===========================
func, slow      -18.25           -95.73           338                             1,046
func, typical   +133.50          -93.95           576                             260
func, fast      +190.07          -98.66           1,363                           281
shift, slow     +863.86          -95.73           254                             1,046
shift, typical  +1,305.15        -93.95           448                             260
shift, fast     +1,520.27        -98.66           1,297                           281
==============  ===============  ===============  ==============================  ===========================

16 clock pins were over 55 ps at the typical corner; a hold-only round gives no driver a twin. The fix
session sized 3 cells for the 4 setup endpoints, sized 24 slew drivers and placed 2,876 hold buffers at
1,428 endpoints, none left for lack of setup slack (2,930 cells new, resized or moved, 4,227 nets to
reroute). Its first route stopped on DRT-1231 at u_decoder.u_correct.mask[670]/SE, a register that the ECO
had not touched, after about 25 minutes; the stage's retry started again from the routed database with that
cell's nets rerouted too. The second route's passes left 17,128 violations after pass 0 and 4,537 after pass
1, about 10 minutes a pass at 13 threads and a peak of 35.8 GB.

It was stopped in pass 2, since run 22 (runs/22-empty-build.rst), with the synthesis and tree changes that
make this database stale, needed the machine's memory for its own detailed route, and a route of each does
not fit beside the other. This run has no ECO database, final database after an ECO, or recorded sign-off run.
