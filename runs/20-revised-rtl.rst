The revised RTL from an empty build
===================================

Run 20 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of the repository with an empty build
folder, the first pass of the revised write buffer (release 2.0's RTL) beyond the global route. Synthesis,
floorplan, placement and the tree ran at commit 3ea1821. The global route then failed or stalled on overflow
and was changed four times (commits fe0c02a, 7052b1b, d1eee04 and 40367f5, with the ECO's part in 370ce82).
The last two starts ran side by side in clones of their own commits, each with the build folder of the first
copied up to the tree stage, and ``make signoff`` took the stages before the global route as up to date by
their content stamps. The flow ran at 8 threads, the detailed route and the ECO's fix sessions at 13.

Synthesis and placement
-----------------------

Synthesis gave 67,984 cells and 11,991 um2. On the frozen die of 129.20 x 167.96 um that starts the core at
58.7%, against the specification's 54% (pending row ``starting_utilization``). Placement ended at 66%
(13,533 um2 of cells).

The tree stage
--------------

``make clock-figures`` on the tree stage's database (4_cts.odb, placement parasitics with the clock wires at
the routed layer mix) and on the global route's (5_1_grt.odb, at 10% held back), slow corner, ps:

==========================  ===============  =========================  =========================
figure                      target           tree stage                 global route
==========================  ===============  =========================  =========================
clk_ck insertion            at most 350      280 to 317 (skew 37)       286 to 332 (skew 46)
clk_dfi insertion           at most 420      318 to 370 (skew 52)       344 to 401 (skew 57)
clk_fe insertion            at most 420      369 to 441 (skew 73)       367 to 499 (skew 131)
clk_ck to clk_dfi           -80 to 80        -60.5 to -31.0             -57.9 to -24.8
clk_dfi to clk_ck           -80 to 80        46.3 to 83.1               39.0 to 74.3
clk_ck to clk_fe            -80 to 80        -114.9 to -68.1            -123.0 to -54.9
clk_fe to clk_ck            -80 to 80        74.6 to 115.8              68.5 to 123.2
clk_fe at port registers    380 +/- 40       369 to 410, mean 391       368 to 421, mean 393
macro clock pins in window  -30 to +5        13 of 20                   13 of 20
misses                                       11                         11
==========================  ===============  =========================  =========================

The tree builder again made clk_ck one level shallower than on run 17's placement, so clk_ck's registers
lie about 100 ps ahead of clk_fe's on average, and every crossing with clk_fe misses by the difference. The
latest clk_fe register is a front-end line register on a gated branch (u_frontend.g_line[3].stored0[136] at
the tree stage, g_line[2].stored0[122] on the route). With 10% held back the global route reads clk_fe's
mean within 1 ps of the tree stage (run 19 at 20%: 44 ps later), but its latest register 58 ps later. At
the route the seven macro pins outside their window are all read clocks, up to 42.7 ps behind their
registers.

Hold after the tree
-------------------

The four hold sessions after the tree inserted 4,652 buffers (1,736 slow-func, 10 slow-shift, 2,840
fast-func and 66 fast-shift). ``make hold-causes`` on the tree's setup database (4_1_setup.odb), fast
corner, the largest causes:

==================================  =======  =========  ==========  =======
cause                               mode     endpoints  worst (ps)  buffers
==================================  =======  =========  ==========  =======
pass-through inputs (pt_in)         func     288        36.0        865
scan inputs within clk_fe           func     504        38.5        617
crossing clk_ck to clk_fe           func     180        81.1        537
macro inputs                        func     277        66.8        512
front-end inputs                    func     408        24.8        495
scan inputs within clk_ck           shift    822        124.4       961
within clk_ck                       shift    246        103.4       429
==================================  =======  =========  ==========  =======

The macro inputs rose from run 19's 126 endpoints to 277, with three write clocks and four read clocks
outside their window at this stage. No cause was fixed at the clock in this pass.

The global route
----------------

The stage's first start, with 20% of each layer held back, ended after 30 extra passes with 61 edges over
capacity (M6 34, M4 21, M2 2, M5 2, M7 2; GRT-0116). Run 19's netlist, one scheduler fix earlier, had
routed clean at the same setting. The congestion report put every edge at the north end of the west macro
column, in one column of routing cells at x = 72.4 to 73.5 um and y = 147 to 166 um, where the wires that
pass north of the column meet those over its top macro on M6. At 15% (GRT-0704 proposed less), 30 edges
stayed, each one track over:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              501177        247165           49.32%             1 /  0 /  3
    M4              572032        221176           38.66%             1 /  0 / 14
    M5              577384        264538           45.82%             0 /  1 /  2
    M6              401154        118691           29.59%             1 /  0 / 11
    Total          3188013       1429595           44.84%             3 /  1 / 30

With ``-allow_congestion`` on the stage's first route that start went on to repair, but the incremental
route after repair_design, which does not inherit the flag, ran over 70 minutes on one core on the same
edges, and was stopped. Two starts then ran side by side from the same tree database: one with the flag on
every route of the stage (``flow/grt_pre.tcl``) at 15%, and one with that and 10% held back. At 10% the
first route ended with no overflow after 16 extra passes, in 6 minutes:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              525051        267466           50.94%             0 /  0 /  0
    M3              783476        492796           62.90%             0 /  0 /  0
    M4              577381        201784           34.95%             0 /  0 /  0
    M5              582446        221079           37.96%             0 /  0 /  0
    M6              455040        119675           26.30%             0 /  0 /  0
    M7              461216         80501           17.45%             0 /  0 /  0
    Total          3384610       1383301           40.87%             0 /  0 /  0

The start with the flag at 15% routed its incremental passes in 10 seconds each, but ended on an error
of its own after the antenna step (EST-0005, no global route to estimate from), which the 10% start did not
meet. The flow holds back 10% (commit 40367f5), and run 20 goes on from that start. Its repair left one
setup endpoint at SS, u_decoder.u_chien.flags[8] at -16.9 ps (TNS -1.72 ns, with the repair's 40 ps
margin), and 75,966 cells. The ECO's incremental routes
take the same share and the same flag. The cause, the wires that pass the west column's north end, stays;
a placement blockage there would need a new placement.

The detailed route
------------------

The route from the 10% global route ran at 13 threads and was stopped at the session's end, 29 minutes into
its fourth pass, so the stage has no database and no stamp. Its passes were slower and cleared less than run 17's,
whose global route held back 20%:

=========  =================  ==========  ==================
pass       run 20 violations  minutes     run 17 violations
=========  =================  ==========  ==================
0          68,403             22.1        36,890
1          23,297             26.3        7,777
2          21,336             23.0        6,484
=========  =================  ==========  ==================

The router's peak memory was 33 GB. The 10% that cleared the global route leaves the detailed route less
room, and the third pass barely gained on the second. The cause lies at the west column's north end, which
a placement blockage there would relieve so that the global route clears at 20% again; that needs a new
placement and was not tried.

Where the next start resumes
----------------------------

The build folder of this run (a clone of commit 40367f5, with the first start's folder copied up to the
tree) holds stamped databases from synthesis to the global route. ``make signoff`` on a checkout whose flow
inputs equal that commit's, with that folder as build/, resumes at the detailed route; from an empty folder
it starts at synthesis. No ECO, final database, sign-off run, hand-off view or release exists for the
revised RTL.

A tree trial on this placement
------------------------------

t9 builds the trees of run 20's placement with clk_ck's delay stages raised from two to four
(``CLOCK_CK_STAGES=4``), tree only, and routes them globally without repair at 20%, as the trials of runs 18
and 19 did:

====================  ==================  ==================  ==================  ================  ================  ===========  ======
stage                 clk_ck              clk_dfi             clk_fe              clk_ck to clk_fe  clk_fe to clk_ck  port regs    misses
====================  ==================  ==================  ==================  ================  ================  ===========  ======
tree                  314-351 (37)        321-373 (52)        371-443 (73)        -82.6 to -35.9    42.3 to 83.5      371-412      11
global route          321-361 (40)        346-437 (91)        433-587 (154)       -198.9 to -86.8   96.2 to 199.7     434-532      23
====================  ==================  ==================  ==================  ================  ================  ===========  ======

At the tree stage the two stages put clk_ck within 1 ps of its limit and every clk_dfi crossing and nearly
every clk_fe crossing inside 80 ps. The global route moved clk_fe 72 ps later on average and spread it to
154 ps, so the trial gains nothing there. That route, at 20% as the trials ran, ended with overflow of its
own, so t9's trees were routed again at 10% (t11), as the flow now routes, with no overflow:

====================  ==================  ==================  ==================  ================  ================  ===========  ======
stage                 clk_ck              clk_dfi             clk_fe              clk_ck to clk_fe  clk_fe to clk_ck  port regs    misses
====================  ==================  ==================  ==================  ================  ================  ===========  ======
global route, 10%     321-367 (46)        343-399 (55)        415-500 (86)        -132.3 to -64.4   80.9 to 132.2     417-479      13
====================  ==================  ==================  ==================  ================  ================  ===========  ======

clk_fe still came 46 ps later on average than at the tree stage, and clk_ck over its limit, so the flow
keeps two stages. Run 20's own global route at 10% read clk_fe's mean within 1 ps of its tree stage. The two
differ in what the database carries: run 20's has the tree stage's setup repair and 4,652 hold buffers and
went through the global route's repair, the trial's has the trees alone. Which of these moves clk_fe's
arrival on the route was not found in this run.

A second trial, t10, routed t9's trees with the clock layers limited to M6 and M7 (the lead of run 19's t8)
at 15% held back. Its global route was still in its 15th of 50 extra passes after two hours, one core, and
was stopped unread.
