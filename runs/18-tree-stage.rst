Tree stage against the global route
===================================

Runs 12 to 17 met the crossings by patching the routed trees, and ten of the specification's clock figures
stayed missed. Run 18 goes back to the tree stage. It builds the trees alone (``CTS_TREE_ONLY``, no timing
repair) on run 17's placed database, routes them globally as the flow's global-route stage does (20% of each
layer held back, no repair), and takes ``make clock-figures`` at the slow corner at both points. These are
trials of the tree scripts, not a pass of the flow: the placed database is release 1.3's, and the global
route has no hold or repair buffers in it.

Why the tree stage read early
-----------------------------

The builder took every clock wire as M5 (19.3 ohm and 0.172 fF a micron). On run 17's global-route database,
placement parasitics with that setting read clk_fe's registers 23 ps earlier on average than the global
route's own, and up to 65 ps earlier on one register. The route shows why. Of the 48,700 um of clock wire in
run 17's detailed route, the trunks (10,000 um) lie on M4 and M5, but the leaf nets and the nets that clock
gates drive lie on M2 and M3 (84% and 68%). Only the trunks went to the clock layers M4 to M7:

=========  =========  ==========================================
nets       wire (um)  layers
=========  =========  ==========================================
trunk      9,966      M2 1%, M3 3%, M4 33%, M5 49%, M6 9%, M7 4%
leaf       16,662     M2 30%, M3 54%, M4 13%, M5 2%, M6 1%
gate       22,032     M2 19%, M3 49%, M4 24%, M5 4%, M6 3%
=========  =========  ==========================================

Weighted by wire, the layers give 31.4 ohm and 0.171 fF a micron. Wire capacitance agreed within 6 to 17%
between the two estimates, so the difference was resistance. Placement parasitics on the same database,
against the global route's, over every register:

==================  ============  ============  ============
clock wire          clk_ck        clk_dfi       clk_fe
==================  ============  ============  ============
M5                  +15.9 ps      +11.7 ps      +23.1 ps
30 ohm, 0.170 fF    +7.8          +3.0          +3.3
36 ohm, 0.165 fF    +4.3          -1.2          -5.8
==================  ============  ============  ============

The flow now takes the layer mix everywhere a tree is estimated before routing: the builder
(``flow/cts_pre.tcl``), the hold sessions after the tree (``flow/cts_hold.tcl``) and the clock figures of an
unrouted database (``scripts/clock_timing.tcl``), all through ``clock_wire_rc`` in ``flow/setup.tcl``. The
spread about the mean stays: 5% of clk_fe's registers read 9 ps late or more and 5% 29 ps early or more at
30 ohm.

Trials
------

- t0: release 1.3's scripts (M5), judged with the layer mix;
- t1: the layer mix in the builder;
- t2: t1 with the clock gates' tree in clusters of up to 8 within 35 um (16 within 60 before) and the tree's
  wires buffered every 40 um;
- t3: t2 with a clock-gate clone for about every 8 registers (12 before), 670 clones against 424;
- t5: t3 with the macros' clock aimed 20 ps ahead of their registers (12 before).

Slow corner, ps. Skew is within each domain, crossings are launch less capture arrival, and the last column
counts the figures missed of the specification's table (t0 and t1 at the tree stage judged with the layer
mix):

=====  =====  ==============  ==============  ===============  ==============  ==============  =========  ======
trial  stage  clk_ck          clk_dfi         clk_fe           clk_ck to fe    clk_fe to ck    macros     misses
=====  =====  ==============  ==============  ===============  ==============  ==============  =========  ======
t0     tree   302-348 (47)    319-380 (61)    374-446 (72)     -89 to -57      55 to 89        13 of 20   10
t0     route  307-358 (50)    320-429 (108)   361-479 (118)    -94 to -26      41 to 93        14 of 20   14
t1     tree   317-345 (28)    308-381 (73)    357-441 (83)     -96 to -46      55 to 96        12 of 20   12
t1     route  322-387 (64)    310-410 (99)    329-488 (159)    -95 to -20      -11 to 98       10 of 20   17
t2     tree   299-345 (46)    335-371 (36)    353-452 (99)     -91 to -51      30 to 75        11 of 20   12
t2     route  306-363 (57)    335-406 (71)    349-454 (105)    -146 to -19     -1 to 145       15 of 20   11
t3     tree   298-344 (47)    335-371 (36)    358-440 (82)     -100 to -57     30 to 75        19 of 20   4
t3     route  304-361 (58)    332-400 (68)    367-459 (92)     -145 to -54     26 to 143       15 of 20   11
t5     tree   298-344 (47)    336-372 (36)    337-445 (108)    -96 to -50      37 to 84        15 of 20   --
=====  =====  ==============  ==============  ===============  ==============  ==============  =========  ======

At t3's tree stage the leaf buffer above a clock gate takes 38 to 72 ps and the gate 27 to 50 ps, against 47
to 85 and 34 to 69 ps at t1, and clk_fe's front-end port registers lie at 370 to 400 ps (mean 386). Four
figures miss there: clk_fe's latest register (440 ps, a gated one), its skew (82 ps), the crossing from
clk_ck to clk_fe (the decoder's output registers on clk_ck's earliest branch, 298 ps, against the front end's
decoded_data on clk_fe's free branch, 398 ps), and one read clock of a macro (+16 ps). The flow takes t3's
settings (``flow/cts.mk``). t5's aim put four write clocks 31 to 48 ps ahead, outside their window, so the
aim stays at 12 ps; its global route was not run.

The global route is worse than the tree stage, and the difference is not spread evenly. The stages that
gain most, by driver:

==================================  ==========  =========  ======================================
stage (driver)                      tree (ps)   route (ps) net
==================================  ==========  =========  ======================================
clkbuf_leaf_0_clk_fe_regs           42.5        104.5      from clkbuf_4_2_0_clk_fe_regs
clkbuf_leaf_3_clk_fe_regs           41.8        104.0      the same net
clkbuf_leaf_119_clk_fe_regs         44.4        98.7       the same net
u_frontend.g_line[0].g_quarter[1]   34.1        75.5       from clkbuf_leaf_92_clk_fe
clkbuf_4_5__f_clk_ck_regs           27.1        48.5       from clkbuf_3_2_0_clk_ck_regs
==================================  ==========  =========  ======================================

clknet_4_2_0_clk_fe_regs is driven from the spine at x = 77 um and has its six leaf buffers at x = 61 to
64 um, west of the west macro column (x = 67.1 to 75.5 um, y = 13 to 153 um). Its placement estimate has
7.7 fF of wire and the global route 23.1 fF, and the slew at the far leaf is 183 ps against 49 ps. A column
blocks M1 to M4, so a clock net crosses it only on M6, the one horizontal layer over it, where the wall wires
already take 64% of the free tracks; the router took this net round instead. In t3 119 clock nets have pins
on both sides of a column. They exist because 2,100 clk_fe registers lie west of the write buffer: 704
front-end line registers, 632 of the write buffer's address registers and 152 staging registers, placed
beside the codec logic that they exchange data with.

The revised RTL
---------------

The revised RTL's first placement (the flow of the pass at commit 9c39b25's RTL, ``make place``, ``make cts``
and ``make grt``) took t3's settings. Its tree stage put clk_ck 25 ps earlier than on run 17's placement
(279 to 317 ps), since the builder made one level fewer there, and clk_fe at 357 to 441 ps. The flow's global
route, with its repair, read clk_fe at 389 to 521 ps (mean 453 against 409 at the tree stage): the free
branch 33 ps later on average and the gated one 48 ps later. The largest single stage is the trunk from
clk_fe's root buffer beside the mux at the west edge to the builder's first buffer at x = 81 um, 59 ps at
the tree stage and 92 ps on the route, which ran it over the codec band on M4 and over the west column on M6.
21 figures miss there, among them every crossing with clk_fe (clk_ck to clk_fe -157 to -114 ps).

Its hold repair after the tree inserted 4,274 buffers (2,266, 44, 1,886 and 78 in the slow-func, slow-shift,
fast-func and fast-shift sessions). ``make hold-causes`` on its 4_1_setup.odb, at FF, the largest causes:

=====================================  ==============  ==========  ==========  ===========
cause                                  session         endpoints   worst (ps)  buffers
=====================================  ==============  ==========  ==========  ===========
scan inputs within clk_ck              FF, shift       779         104.0       1,025
pass-through inputs (pt_in)            FF, func        288         36.5        869
scan inputs within clk_fe              FF, func        564         33.7        771
front-end inputs                       FF, func        480         30.9        725
crossing clk_ck to clk_fe              FF, func        179         71.2        546
crossing clk_dfi to clk_fe             FF, func        61          58.5        194
macro inputs                           FF, func        126         20.8        148
=====================================  ==============  ==========  ==========  ===========

The crossings into clk_fe grew with clk_fe's lateness, and the macro inputs fell from 363 to 126.

Two tree trials on that placement tried repeating the trunk:

=====  =====================================  =================  =================  ==========
trial  trunk                                  tree, clk_fe       route, clk_fe      misses
=====  =====================================  =================  =================  ==========
t7     unrepeated, 80 um                      357-441 (84)       399-551 (152)      16 / 17
t6     three BUFx16f, one every 25 um         400-480 (80)       433-591 (158)      18 / 20
=====  =====================================  =================  =================  ==========

The repeaters added their own delay at both points and gained nothing on the route, so they were not kept.

A third trial, t8, routed t7's trees with the clock layers raised from M4 to M7 to M6 and M7 alone (the
platform's MIN_CLK_ROUTING_LAYER), so that every trunk lies on the two layers of least resistance. clk_fe
came out at 352 to 485 ps (mean 415, against t7's 471 and the tree stage's 409), the nearest of any trial to
the tree stage, but clk_ck's latest register moved from 323 to 358 ps, its skew to 80 ps and clk_dfi's to
87 ps, and 21 figures miss against t7's 17. The layer setting is not kept in the flow; it is the most
promising lead for the trunks, together with the column crossings below.

Floorplan check and utilization
-------------------------------

The die is now the frozen 129.20 x 167.96 um rather than sized from the netlist (``flow/outline.tcl``). The
revised RTL synthesizes to 11,984 um2 of cells against release 1.3's 10,969, so the starting utilization
is 58.7% against the specification's 54%. The floorplan check holds the die to the frozen outline and counts
a starting utilization more than two points away as a fault unless signoff/pending lists it
(``starting_utilization``). On the revised RTL's placement, with the row:

::

    MISS starting utilization 58.7% against 54%, listed in signoff/pending (starting_utilization)
    pass outline and utilization

and on a copy of the checkout without the row:

::

    starting utilization 58.7% against 54%
    FAIL outline and utilization (1)

What was not done
-----------------

- No trial changed where those registers are placed or kept the tree's nets from straddling a macro column.
  Both would be needed before the global route can meet the tree stage's figures: the next step is a
  region that keeps clk_fe's registers out of the codec band, or trunks that cross each column once on M6,
  with the clusters on each side of it.
- The trials ran no hold repair, detailed route or extraction.
- The macro clock aim was tried once (t5) and left at 12 ps.

Hold after the tree, by cause
-----------------------------

``make hold-causes`` (``scripts/hold_causes.tcl``) times the database before the hold repair one corner
and mode a session and sorts the endpoints below 5 ps by cause. On run 17's 4_1_setup.odb, with buffers
counted at 12 ps (FF) and 22 ps (SS), the largest causes:

=====================================  ==============  ==========  ==========  ===========
cause                                  session         endpoints   worst (ps)  buffers
=====================================  ==============  ==========  ==========  ===========
pass-through inputs (pt_in)            FF, func        288         37.0        876
scan inputs within clk_ck              FF, shift       800         105.3       1,112
front-end inputs                       FF, shift       552         37.3        936
macro inputs                           FF, func        363         46.8        759
scan inputs within clk_fe              FF, func        521         45.3        755
paths within clk_ck (shift)            FF, shift       312         130.5       623
crossing clk_ck to clk_fe              FF, func        168         47.4        359
crossing clk_dfi to clk_fe             FF, func        68          54.4        239
=====================================  ==============  ==========  ==========  ===========

Run 17's repair inserted 4,364 buffers in its four sessions. The inputs of the pass-through and the front
end need their delay because their minimum input delay is zero from a reference register at the mean
arrival, and the 5% derates apply to that register's clock and the capturing one separately: at SS the
pass-through's 288 inputs lack 45 ps each. No clock change removes that. The macros' inputs need about
50 ps of hold in their view. The scan and crossing causes follow the skew between trees and between the
branches of one tree, which is the tree's to fix. The hold sessions now time the functional mode with
scan_en held at 0, as sign-off does; the scan inputs' hold checks are in the Liberty views without a
condition on SE, so the functional mode times the shift paths as well.

The ECO's last round
--------------------

Run 17's third ECO round made two misses through its slew sizing. Two changes follow in
``flow/eco_fix.tcl``, not yet run on a routed database:

- the last round sizes drivers only for pins over Liberty's 320 ps (``ECO_SLEW_BAR``), no longer for pins
  between the ECO's 272 ps margin and the bar, which sign-off passes;
- a driver that is the largest of its family gets a BUFx6f only when it is weaker than one; a BUFx24 keeps
  its net, with a warning (FLW-0943).

The clock-twin list (``flow/eco_clock_twins.txt``) is emptied, since its one register belonged to run 17's
tree.
