ECO in two rounds, clock twins at the leaves
============================================

Run 14 takes run 12's detailed route (5_3_fillcell.odb, its stamps and those of every stage before it up
to date) through the ECO stage of commit 8bc2016, the final database and a sign-off run. Only the ECO stage
changed from run 12; it ran at 13 threads for its fix sessions and 2 for each find session, as in runs 12
and 13. The stage keeps run 13's rounds (runs/13-eco-rounds.rst) and takes in each lesson listed at the end
of that record.

The stage's changes against run 13
----------------------------------

- A clock driver is given a twin only at a leaf stage, one whose loads are all registers, clock gates or
  macro clock pins (flow/eco_find.tcl lists no other), so that no twin hangs on a net that feeds other
  branches of its domain.
- A signal net with a pin over ``ECO_SLEW_LIMIT`` = 272 ps is cut, as before, into groups of at most 24
  loads and 20 um along their longer spread, but each group but the nearest gets a BUFx4f at its centre
  fed from the driver's own net, instead of a twin of the driver; the input pins upstream see one buffer
  pin more and no new net.
- The last round (``ECO_ROUNDS`` = 2) inserts hold buffers alone (FLW-0976), after every round that speeds
  paths up.
- A session that meets DRT-1231 adds every cell that the router names to the round's free list, not only
  the first.

Round 1
-------

Round 1 read run 12's routed database, so its find sessions gave run 13's first figures again: setup
-36.9 ps at SS at phy_sync, hold -46.3 ps at FF on 518 endpoints below 5 ps, 702 pins over 272 ps at SS
(333 at FF, 318 at TT), 1,973 registers later than their limit with 36 loaded clock stages behind them, and
119 clock pins over 55 ps at TT. The fix session:

::

    [INFO FLW-0990] 672 hold endpoints to mend
    [INFO FLW-0983] 40 clock drivers given a twin, for the slew at the typical corner or the latency at the slow one
    [WARNING FLW-0978] net fe_wr_data[74] has a port or no driving cell and is not split
    [INFO FLW-0979] 76 nets over the slew margin split by 129 buffers
    [INFO FLW-0992] 864 hold buffers at 672 endpoints, 0 endpoints left for lack of setup slack
    [INFO FLW-0993] 1035 cells new, resized or moved, 2 cells of earlier attempts freed; 1829 nets rerouted

Its route met DRT-1231 twice, each ending its session: first on the register that runs 12 and 13 met first
(u_decoder.u_correct.g_slot[0].g_beat[2].word[20], 10 minutes in), then in the second pass on
u_frontend.g_line[5].stored2[23], which run 13 had met as well (28 minutes). The third session, with both
registers' nets rerouted, routed clean in 54 minutes; the round took 1 h 37 min. The third session's passes:

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          9,435       9.1
1          1,565       8.8
2          1,113       5.4
3          83          7.3
4          11          17.1
5          8           2.8
6          8           0.2
7          0           3.3
=========  ==========  =========

Round 2
-------

Round 2's find sessions timed round 1's routed database:

=============  ==============  =============  ==============  =========  ==================  ===============
session        setup WNS (ps)  hold WNS (ps)  hold TNS (ns)   hold < 5   slew pins > 272 ps  clock pins > 55
=============  ==============  =============  ==============  =========  ==================  ===============
func, SS       -38.39          -17.59         -0.098          19         50                  --
func, TT       +9.38           -26.20         -0.579          117        10                  1
func, FF       +34.58          -45.59         -4.228          489        11                  --
shift, SS      +942.20         -17.59         -0.098          19         50                  --
shift, TT      +1380.70        -26.20         -0.577          114        10                  1
shift, FF      +1614.84        -45.59         -4.171          480        11                  --
=============  ==============  =============  ==============  =========  ==================  ===============

The buffers at the load groups did what run 13's twins did not: the pins over 272 ps fell from 702 to 50 at
SS (run 13's round 1 left 423). The leaf twins left one clock pin over 55 ps at TT. Hold was no better than
before round 1 (-45.6 ps at FF, TNS -4.2 ns against -2.8), since the twins and buffers moved arrivals after
the hold lists were drawn, and 2,624 registers were later than their limit at SS (1,973 before). As planned,
round 2 placed hold buffers alone:

::

    [INFO FLW-0990] 494 hold endpoints to mend
    [INFO FLW-0976] round 2 of 2: hold buffers only
    [INFO FLW-0992] 805 hold buffers at 494 endpoints, 0 endpoints left for lack of setup slack
    [INFO FLW-0993] 805 cells new, resized or moved, 0 cells of earlier attempts freed; 1183 nets rerouted

Its route met no DRT-1231 and ended clean in one session of 42 min 18 s (3,333 violations after the first
pass, 906, 793, 45, 10, 10 and 0 after the seventh). The ECO stage took 2 h 26 min in all, and ``make final``
3 minutes.

Sign-off
--------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` on a clean clone of the stage's commit (the same
tree as 8bc2016) with build/ linked to the kept results, every flow stage up to date by content (18 min
50 s):

::

    SIGNOFF FAIL anthem_wve (not signed off): 24 passed; failed: clocks; open: mutants, slack, electrical; ...
    fail pending/*: nothing fails under the pending row anthem_wve:clocks: remove the row

``clocks`` failed only because the clock-pin slew at TT now meets the bar, so its pending row covers nothing;
the row is removed with this record. The release run, ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
on a clean checkout of commit 82ce15e with the same build (22 min, beside a CI run), gave the same figures
and

::

    SIGNOFF OPEN anthem_wve (not signed off): 25 passed; open: mutants, slack, electrical Against run 12's release run and run 13:

=================================  ===============================  ===============================  ===============================
figure                             run 12, release (0a980c5)        run 13 (07dfb63)                 run 14 (8bc2016)
=================================  ===============================  ===============================  ===============================
setup, func, SS / TT / FF          -30.8 / +17.5 / +43.6 ps         -30.7 ps at SS                   -29.2 / +18.6 / +43.5 ps
setup endpoints missed, func, SS   2                                1 (phy_sync)                     1 (phy_sync)
hold, func, SS / TT / FF           +4.8 / -2.7 / -9.2 ps            -29.6 / -36.2 / -47.3 ps         +6.3 / +0.6 / -5.8 ps
hold endpoints, func, SS/TT/FF     0 / 3 / 58                       152 / 241 / 325                  0 / 0 / 7 (TNS -0.012 ns)
hold, shift, SS / TT / FF          +3.2 / -2.7 / -9.2 ps            -10.2 / -19.1 / -28.6 ps         +7.2 / +5.1 / -5.8 ps (4 at FF)
clock-pin slew at TT               62.8 ps on 3 pins                met                              met
signal slew pins, SS / TT / FF     124 / 88 / 89, worst 501 ps      175 / 43 / 13, worst 544 ps      7 / 0 / 1, worst 459 ps
clk_ck insertion, SS               304 to 356 ps                    304 to 355 ps                    304 to 356 ps
clk_fe insertion and skew, SS      345 to 458 ps, 113 ps            392 to 480 ps, 88 ps             349 to 497 ps, 147 ps
crossings clk_ck / clk_fe, SS      -130 to -21, 29 to 83 ps         -157 to -65, 70 to 126 ps        -132 to -22, 28 to 82 ps
clk_fe at the port registers, SS   mean 388, 21 of 1,083 outside    mean 431, 961 of 1,083 outside   mean 388, 25 of 1,083 outside
macro clock pins in window         13 of 20                         --                               14 of 20
clock-figure misses, SS            13                               --                               12
crossing-report groups missed      3 of 8                           5 of 8                           3 of 8 (skew only)
hold buffers                       5,018                            5,514                            6,033
cells (no taps or fill)            68,661                           69,431                           69,831
wire                               744,080 um                       752,726 um                       748,230 um
DRC, LVS, IR drop                  pass                             pass                             pass, IR 1.16% (estimate)
=================================  ===============================  ===============================  ===============================

Hold buffers are the 4,364 of the repair after the tree and those of the ECO (654 in run 12; 864 and 286 in
run 13; 864 and 805 here). Of the seven hold endpoints left in func at FF, six are scan inputs (SI): the worst
u_wbuf.g_address[42].stored[27]/SI from u_frontend.g_line[6].stored2[118] (-5.8 ps), then
u_wbuf.g_address[4].stored[15]/SI from scan_in[7] (-2.5 ps), u_frontend.g_line[6].stored0[74]/SI (-1.7 ps),
u_ahb.snapshot[41]/SI from scan_in[6] (-1.0 ps) and two under 0.1 ps; the seventh is a line register's D
(u_frontend.g_line[2].stored1[109], -0.5 ps). In shift the first is also the worst of four. Setup misses only
at phy_sync's pin register (pending row phy_sync_budget); the corrector output register that missed by 1.2 ps
in run 12 now meets.

The eight slew pins left lie on three nets, read in a session of the slow corner on the final database (a
probe of this run, not committed):

- u_clkgen.u_pt_mux.sel_n (450 to 459 ps at its driver and both loads): clk_pt's mux select, an INVx1 that the
  RTL instantiates at (60, 68) um, fed from the scan_mode port net at 240 ps, which round 1 split with a
  BUFx4f at (41, 160) um for its northern loads, so the INVx1 now drives both that wire and the one to the mux
  at (43, 7) um. The net is not a port's, but its input is, and the inverter is too weak for either wire; it
  wants a larger inverter (or a buffer on scan_mode at its port), not another split.
- _004724_ (327 to 331 ps at its driver and three loads): the QN of the output register
  u_frontend.fe_rdata_data[240], an SDFHx1, toward the east port; it wants a larger flop.
- clknet_2_2_0_clk_fe at clkbuf_leaf_32_clk_fe/A (310 ps at SS, 320.2 ps at FF against 320): the quadrant
  net of the next section, 17 loads over 30 by 46 um, whose driver's output slews in 75 ps; the wire to that
  leaf makes the rest.

Round 2 placed hold buffers alone, by design, so none of them was sized; round 1 splits nets and sizes only
for setup.

Why clk_fe came out later
-------------------------

clk_fe's latest register moved from 458 to 497 ps and its skew from 113 to 147 ps, the one figure that is
worse than run 12's. The capture clock of the latest register, u_frontend.g_line[0].stored2[46], read in a
session of the slow corner with extracted parasitics (a probe of this run, not committed), on the two
databases:

::

                                   run 12              run 14
    clk_fe_tree_root/Y             172.3               172.2
    clkbuf_0_clk_fe/Y              228.9               229.5
    clkbuf_2_2_0_clk_fe/Y          264.5 (11, 54.7 fF)  265.6 (17, 73.3 fF)
    clkbuf_leaf_1_clk_fe/Y         383.0 (16, 38.0 fF)  430.9 (17, 41.1 fF)
    g_line[0].g_quarter[2] gate    438.6               488.4
    stored2[46]/CLK                447.1               496.5

The quadrant buffer clkbuf_2_2_0_clk_fe now drives 17 loads instead of 11: six of its leaf buffers were
given twins, whose inputs hang on its net. Its own delay barely moved, but the slew on its long net rose
from 63 to 75 ps, and the leaf buffers that kept their loads and wires take it as 48 ps more delay at
clkbuf_leaf_1_clk_fe (118.5 to 165.3 ps, with one load more). A leaf twin speeds up its own half of the
loads and slows every sibling on the same parent net. The rule "only at the leaves" kept the root net of
clk_fe clean, which run 13 broke, but is not enough: a twin must also leave its parent net's slew within
what the siblings were built for, for example by taking its input from a new buffer of the parent stage, or
only where the parent net has few siblings.

Decision
--------

Run 14 is better than run 12 in every sign-off figure: hold (7 endpoints at -5.8 ps against 58 at -9.2 ps),
slew (7 / 0 / 1 pins against 124 / 88 / 89), the clock-pin slew bar (met) and setup (phy_sync alone), with
DRC, LVS and IR drop unchanged. It is worse in clk_fe's latest register and skew, which the project's own
clock figures measure and which sign-off does not judge; the crossing skews and the port-register window
are about as before. The stage's commit stays, run 14's databases are the current ones and release 1.1, and the
pending rows take its figures. The record of the first ECO is runs/12-fourth-pass.rst; no database is kept in the
repository.

What the next try would change, each shown by this run:

- give a leaf twin its input from a new buffer of the parent stage, or skip twins under a parent net with
  many siblings, so that the siblings' slew is kept (clkbuf_2_2_0_clk_fe: 11 to 17 loads, 48 ps later);
- size the driver of a net with a pin over the slew margin where its output is slow already (an INVx1 fed at
  240 ps, an SDFHx1 output register), before splitting it, and keep a split's buffers from giving a weak
  driver two long wires; such sizing can join the last round with the hold buffers, since it speeds up only
  the paths through those few nets. A stage of its own after the ECO does not fit the flow: the final stage
  reads 5_route.odb by the flow scripts' name, so a further round belongs in the ECO stage, and changing
  that stage's scripts reruns its two rounds from the detailed route (2 h 26 min here);
- free the nets of untouched registers within a few sites of a new cell before routing: the corrector
  register met DRT-1231 first in runs 12, 13 and 14 and the line register in runs 13 and 14, and the two
  failed sessions cost 38 minutes here.
