Fourth pass: route, ECO and sign-off
====================================

Run 12 takes run 11's placement and clock trees (unchanged: the stamps of synthesis, floorplan, placement
and the tree stage were up to date) through a new global route, detailed routing, the ECO stage, the final
database and a full sign-off run. Global routing ran at 7 threads, detailed routing and the ECO's fix
session at 13, the ECO's find sessions at 2 each.

Why run 11's detailed route was slow
------------------------------------

Run 11's first routing pass took 37 min 49 s and left 76,685 violations, against run 10's 20 min and
42,921. Its marker table put them where registers are densest, on M2 and M3 (metal spacing 6,512 and 11,411,
shorts 6,312 and 6,184, end-of-line keep-out 11,283 on M2). A count on the tree stage's database found the
cause: the tree builder gives every clock net it roots the double-spacing rule ``CTS_NDR_0``, and every clock
gate roots one, so after cloning (flow/cts_pre.tcl) 565 of the 646 nets with the rule are gate outputs that
run straight to their 12 or so registers:

::

    NDR nets 646, driven by ICG 565, rule CTS_NDR_0

In run 10 the gates drove a few clock buffers each, so the rule stayed on short nets. Run 11's try of the
rule on the tree's roots only (``-apply_ndr root_only``) changed nothing, because each gate output is
itself a root. flow/grt_pre.tcl now takes the rule off the nets that clock gates drive and keeps it on the
trunks above them (``[INFO FLW-0980] clock rule taken off 565 nets driven by clock gates``).

Global route
------------

With the rule off the gate outputs, 20% held back (as in run 11) routed with no overflow; the platform's 25%
still ended in extra passes on the strips above and below the macro columns and was stopped after 27 of
them. The 20% route, with its repair, took 10 min 58 s:

::

    Total          3000009       1275372           42.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 885610 um

Run 11's global route with the rule had 896,136 um and 44.23% of the resources. The repair left one setup
endpoint below its 40 ps margin, phy_sync's pin register (see below).

Detailed route
--------------

``make route`` at 13 threads, capped at 12 passes, converged to 0 violations in its ninth pass, in 1 h 10 min
45 s of routing (74 min for the stage with fill), against run 10's 2 h 24 min:

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          36,890      10.8
1          7,777       14.3
2          6,484       12.2
3          483         10.3
4          46          6.0
5          11          7.6
6          4           0.7
7          0           8.8
=========  ==========  =========

742,147 um of wire (M2 107,821, M3 252,661, M4 137,558, M5 130,116, M6 66,882, M7 47,105) and 893,179 vias;
the router's antenna check found 0 net and 0 pin violations.

phy_sync's port path
--------------------

One setup endpoint has missed at every stage since run 11's global route: phy_sync at its pin register,
``u_clkgen.phy_sync_pin``. On run 12's routed database, before the ECO, with the extraction of the ECO's find
sessions and one corner a session, it misses setup at the slow corner by 36.9 ps and meets hold at the fast
corner by 15.3 ps:

::

    slow, setup:  667.00 1006.19 v input external delay        (reference register, late: 339.2 ps)
                   23.53 1037.82 v hold15161/Y (BUFx12f_ASAP7_75t_L)
                   21.91 1059.72 v hold12445/Y (BUFx12f_ASAP7_75t_L)
                   22.08 1081.80 v input1153/Y (BUFx12f_ASAP7_75t_L)
                   24.10 1105.89 v hold12446/Y (BUFx6f_ASAP7_75t_L)
                    1.49 1107.38 v u_clkgen.phy_sync_pin$_DFF_P_/D
                         1112.52 ^ u_clkgen.phy_sync_pin$_DFF_P_/CLK   (capture, early: 279.5 ps)
                  -25.00 1087.52   clock uncertainty
                  -17.03 1070.49   library setup time
                  -36.89           slack (VIOLATED)
    fast, hold:   15.27 ps (data 46.0 ps after the reference register's early arrival)

The pin register's clock leaf arrives at the domain's mean (335.7 ps late arrival at the slow corner on the
global route, against a mean of 337.2 over the clk_ck registers), so the register is where the tree should
put it. The window is the budget's: the port's input delay counts 667 ps (0 ps for hold) from the mean clock
arrival, which on clk_ck's 833 ps period leaves 166 ps, and the derates and the early and late slews of a
320 ps tree take about 60 ps of it at the slow corner (reference late, capture early) and 21 ps at the fast
one. With the uncertainties (25 and 8 ps) and the register's setup and hold times, the data path may take at
most about 64 ps at the slow corner and needs at least about 35 ps at the fast corner, a ratio of 1.8, while
every buffer in this path takes 1.8 to 2.2 times as long at the slow corner as at the fast one. Removing a hold
buffer (21 ps slow, 11 ps fast) leaves setup 15 ps short and hold 4 ps to spare; removing two meets setup and
misses hold. Delaying the capture clock moves both sides by the same ratio and does not widen the window.
Only delay that is the same at both corners, wire, would fit it. The limit (0 to 667 ps, as for the DFI ports,
whose clk_dfi has twice the period) is the specification's; the item stands in signoff/pending.

ECO on the routed database
--------------------------

The ECO stage gained a find session at the typical corner (flow/eco_find.tcl), which lists hold misses like
the others and every clock pin over 55 ps with its driver, and the fix session (flow/eco_fix.tcl) gives each
such driver a twin of its own master that takes the farther half of its loads; new and changed cells keep a
site free on each side. Its five find sessions on run 12's routed database, with the extraction read back:

=============  ==============  =============  ==============  ===========================
session        setup WNS (ps)  hold WNS (ps)  hold TNS (ns)   hold endpoints below 3 ps
=============  ==============  =============  ==============  ===========================
func, SS       -36.89          -26.54         -0.168          37
func, TT       +11.09          -36.13         -0.839          124
func, FF       +36.40          -46.34         -2.767          411
shift, SS      +941.99         -16.30         -0.091          29
shift, FF      +1614.21        -42.49         -2.597          476
=============  ==============  =============  ==============  ===========================

119 clock pins were over 55 ps at the typical corner, behind 15 drivers: eight clk_fe gate clones with 16 to
19 registers in the front end's fourth quarters, five clk_fe leaf buffers driving 16 to 20 gate clones,
one write-buffer gate, and the buffer that feeds macro u_wbuf.g_data[1]'s write clock (89.7 ps at the global
route), whose only load a twin cannot share. The fix session sized 2 cells for setup (phy_sync stayed 32 ps
short, see above), gave the other 14 drivers a twin, inserted 654 hold
buffers at 507 endpoints (none skipped for setup), and rerouted 1,171 nets of 670 new, resized or moved cells.

Its detailed route kept the routed wires (0 violations in the first 20% of the first pass) and then stopped at
30% on the access error that run 10's try had met, on another untouched register beside a new hold buffer,
although new cells now keep a free site beside them:

::

    [ERROR DRT-1231] Pin u_decoder.u_correct.g_slot\[0\].g_beat\[2\].word\[20\]$_DFF_P_/D does not have access point
    [WARNING FLW-0998] ECO route, attempt 1: no access to u_decoder.u_correct.g_slot\[0\].g_beat\[2\].word\[20\]$_DFF_P_/D, 5 of its nets rerouted

The retry, which starts from the failed attempt's wires, routed like a fresh route and did not converge in its
eight passes (1 h 6 min at 13 threads):

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          38,612      11.7
1          9,468       15.5
2          8,015       13.8
3          1,690       10.7
4          1,369       6.3
5          1,339       3.4
6          1,338       1.3
7          1,338       2.2
=========  ==========  =========

The 1,338 markers are spread over the whole core (shorts 156 / 170 / 83 / 118 / 142 on M2 to M6, end-of-line
keep-out and spacing, several of them between the trunks' double-spacing nets and the supply rails), not
only beside the ECO's cells, so they come from the retry's fresh route, not from the edits. A new detailed
route on that database, in a session of its own at 8 threads, had not ended its first pass after 25 minutes
and was stopped. The ECO's database was not taken at first: ``ECO_APPLY=0`` passed the detailed route's
database on unchanged, and the first sign-off run below was made on it.

The second try changes only what happens after DRT-1231: the fix session ends (FLW-0999) with the cell
added to a list (``5_4_eco_free.txt``), and make starts the session again from the routed database, which
makes the same edits and reroutes that cell's nets as well (mk/flow.mk, up to five sessions). The router is
deterministic, so the first session met the same pin at the same point; the second routed clean:

::

    [ERROR FLW-0999] ECO route: no access to u_decoder.u_correct.g_slot\[0\].g_beat\[2\].word\[20\]$_DFF_P_/D; its cell is added to .../5_4_eco_free.txt for the next attempt
    [INFO FLW-0993] 670 cells new, resized or moved, 1 cells of earlier attempts freed; 1176 nets rerouted

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          4,528       8.3
1          844         7.9
2          721         4.6
3          72          7.9
4          9           8.6
5          1           0.0
6          1           0.0
7          0           2.0
=========  ==========  =========

Its detailed route took 39 min 24 s at 13 threads, and the whole stage, both sessions and the find sessions,
54 min 41 s. The wires of every unchanged net were kept: the first pass counted 4,528 violations, against
36,890 in the full route's first pass. Why a register one free site away from a new buffer loses its pin's
access point is not known; the restart makes it harmless. ``ECO_APPLY`` is 1 again, and ``make final``
rebuilt the final database from the ECO's (2 min 45 s).

Final database and sign-off
---------------------------

Both sign-off runs were made as release runs: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with
build/ linked to the kept results, where every flow stage was up to date by content, so only ``signoff run``
and the own checks ran. The first, on a clean clone of bc21685 at 7 cores (``signoff run`` 17.5 minutes), timed
the detailed route's database without the ECO; the second, the release run, on a clean clone of 0a980c5 at 12
cores (``signoff run`` 12 minutes, ``make signoff`` 16 min 19 s), the database after the ECO. Both end:

::

    SIGNOFF OPEN anthem_wve (not signed off): 24 passed; open: mutants, slack, clocks, electrical

Passed in both: lock, placement, size, structure, grid, design, crossings, equivalence, macros, LVS,
parasitics, corners, power, coverage, bench (17 of 17), IR drop, exceptions, constrained, sdc, routing,
gatesim (24 of 24), DRC (0 violations in the 45 windows the deck ran), rtl and goals. Open, each with its row
in signoff/pending:

=================  ================================  ==========================================
check              without the ECO (bc21685)         after the ECO, release (0a980c5)
=================  ================================  ==========================================
setup, func, SS    -30.3 ps (4 endpoints)            -30.8 ps at phy_sync; -1.2 ps at a corrector
                                                     output register (2 endpoints)
setup, TT and FF   met; shift met                    met (TT +17.5, FF +43.6); shift met
hold, func         SS -26.5 (29), TT -36.1 (98),     SS +4.8, TT -2.7 (3), FF -9.2 ps (58, TNS
                   FF -46.3 ps (313)                 -0.185 ns)
hold, shift        SS -16.3 (19), TT -29.9 (92),     SS +3.2, TT -2.7 (2), FF -9.2 ps (55)
                   FF -42.5 ps (321)
output hold        met                               met
clock-pin slew TT  70.8 ps on 46 pins                62.8 ps on 3 of 14,363 pins
signal slew        118 / 82 / 85 pins (SS/TT/FF),    124 / 88 / 89 pins, worst 501 ps
                   worst 501 ps
mutants            25 of 30                          25 of 30 (26 needed), 20 of 20 in control
=================  ================================  ==========================================

Run 10 had setup -111.6 ps, hold -43.7 ps at FF on 316 endpoints, clock-pin slew 164.7 ps on 119 pins and 310
slew pins. The dividers' root buffer passed the clocks check, and their offset under [[timing.offset]] was
accepted. The hold misses left after the ECO are paths its find sessions saw with less than the 3 ps margin
or that its buffers did not quite cover once routed, the worst from u_frontend.decoded_data into the line
registers at FF (-9.2 ps); a second ECO round would take them. 68 of the slew misses are on one net, a
BUFx6f placement buffer driving 70 AO22 inputs between x = 64 and 83 um, and 20 on three other
placement-buffer nets; the ECO does not repair slew.

The own checks on the release database: scan shift passes (16 of 16 chains, 14,331 flops), the four-state
reset passes, Vt mix 0% SLVT, utilization 65.0% of the core with macros (53.5% cells alone), verify
turnaround 5 clk_ck; the clock figures miss 13 targets at the slow corner (doc/specification.rst, Clock
trees as built) and the crossing report 3 of its 8 groups (doc/crossing_report.rst: skew into clk_fe from
clk_ck and clk_dfi, -130 and -119 ps, with hold at FF -3.3 ps from clk_dfi, and out of clk_fe into clk_ck,
83 ps). runs/signoff.csv was renewed by the release run: setup -0.031 ns, hold -0.009 ns, 744,080 um of
wire, 10,930 um2 of cells, 59.6 mW, 76,574 timed endpoints, IR drop 1.16% (8.1 mV), an estimate.

Hand-off views
--------------

``make handoff`` built every view from the release database, now with a Liberty model and SPEF at the typical
corner too, one corner a session. ``make abstract-check`` finds every input arc equal to the flat block and
every output arc within 4.2 ps (the AHB outputs, 25 to 32 ps early on run 10's views, now agree); the DFI and
front-end ports still have no arcs (doc/integration.rst). The pin order (1,548 ports) passed its check and was
copied to doc/pin_order.csv. The routed macro walls carry 1,173 and 1,060 wires on M6 at their busiest cuts,
62% and 56% of the free tracks (``make wall-wires``). The layout picture (``make picture-final``, now the
cells, macros and routed clock nets with a ruler at each band edge) is doc/images/final.png.

Figures
-------

=================================  ==============  =================================================
figure                             run 10          run 12, release database
=================================  ==============  =================================================
cells (no taps or fill)            73,528          68,661
cells and macros in the core       66.7%           65.0%
hold buffers                       9,939           5,018 (4,364 after the tree, 654 in the ECO)
detailed route                     2 h 24 min      1 h 11 min, and 39 min for the ECO's
wire                               745,731 um      744,080 um
setup WNS at SS, func              -111.6 ps       -30.8 ps
hold WNS at FF, func               -43.7 ps        -9.2 ps
clock-pin slew at TT               164.7 ps        62.8 ps
signal slew over 320 ps at SS      310 pins        124 pins
power                              59.2 mW         59.6 mW
IR drop                            1.17%           1.16% (8.1 mV; limit 2% a rail), an estimate
=================================  ==============  =================================================
