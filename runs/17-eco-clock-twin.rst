ECO with a clock twin and a third round
=======================================

Run 17 takes run 16's ECO rounds as they ran (run 12's detailed route, rounds 1 and 2 of commit e08bfa6,
their saved databases reused with ``ECO_FROM_ROUND``) and adds a step: a clock twin for the one register
over the clock-pin slew bar. The final database and a sign-off run follow, as for runs 14 to 16. A third
round of hold buffers after the twin was tried and taken out. The flow at commit dbb928a describes the stage
that made run 17's database. Fix sessions ran at 13 threads and find sessions at 2.

Why
---

Run 16's sign-off left the clocks check open on one clock pin: u_frontend.g_line[3].stored3[63] at 63.5 ps at
TT against the specification's 60 ps, in both modes. Its driver is eco1_clock_twin_13, an ICGx5 twin that
round 1 made for a front-end line gate's clone. Eight registers hang on its net, and this one sits 15.6 um
west of the driver at the net's far end. The last round makes no twins, since twins move hold after its hold
lists are drawn (runs/13-eco-rounds.rst).

The clock-twin step
-------------------

``flow/eco_twins.tcl`` reads each register clock pin of ``flow/eco_clock_twins.txt``. It places a twin of the
pin's clock driver on the register's site, with the driver's inputs (clock, enable and test enable), and
moves to the twin the register and every other load nearer to it than to the driver. Only the twins are
legalized, one free site on each side, and only their nets and those of the two registers of
``flow/eco_free_cells.txt`` are rerouted. No timing is run in the session.

::

    [INFO FLW-0984] clock twin eco_twin_0 of eco1_clock_twin_13 (ICGx5_ASAP7_75t_L) for u_frontend.g_line[3].stored3[63]$_DFF_P_/CLK, 1 of 8 loads moved, 21.1 um from the driver
    [INFO FLW-0993] 1 clock twins; 5 nets rerouted

The twin took the register alone. The detailed route still works over the whole block. Its passes took 8
minutes each, and the fourth, on guide tiles, ran 28 minutes on about one core. It was clean after its
seventh pass, 62 minutes in, and the step took 66 minutes.

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          236         8.5
1          95          8.7
2          94          4.3
3          11          28.2
4          4           1.9
5          4           1.7
6          0           9.1
=========  ==========  =========

First sign-off run
------------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 9fd9c94, with the
twin step after round 2 as the stage's last step and every flow stage up to date by content, took 21 minutes
and gave

::

    SIGNOFF FAIL anthem_wve (not signed off): 25 passed; failed: clocks; open: mutants, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock-pin slew was met: the worst pin was u_frontend.g_line[4].stored0[143] at 56.9 ps at TT, and none
was over 60 ps. The clocks check failed only because nothing was left under its pending row. One hold
endpoint at FF now missed, in both modes:
u_frontend.fe_rdata_meta[19] to the scan input of u_wbuf.g_address[34].stored[25], at -2.5 ps. The capture
register sits behind u_wbuf.g_address[34].u_gate.u_cell_clone358, an ICGx5 on clkbuf_leaf_15_clk_fe, the
same leaf net that feeds eco1_clock_twin_13. The twin's clock pin and its 21 um of wire loaded that net, so its
other gates came later. Run 16 had this endpoint within the last round's margin and met it. Setup was
-31.7 ps at SS at phy_sync alone, and every other figure was within 1 ps of run 16's.

A third round, taken out
------------------------

A hold miss that a route made needs timing after that route. Commit d9abdb9 gave the stage three rounds
(``ECO_ROUNDS`` = 3). The twin step follows round 2 (``ECO_TWIN_ROUND`` = 2), and rounds from
``ECO_HOLD_ONLY_ROUND`` = 2 on place hold buffers and size slew drivers alone. Each round's hold margin is
a word of ``ECO_HOLD_MARGINS``, here 5 8 5. Rounds 1 and 2 and the twin step are the same as before. The stage
was restarted with ``ECO_FROM_ROUND=3``, so rounds 1 and 2 came from their saved databases and the twin
step from its own.

Round 3's find sessions, on the twin step's database, with a margin of 5 ps:

=============  ==============  =============  ===============
session        setup WNS (ps)  hold WNS (ps)  hold < 5 ps
=============  ==============  =============  ===============
func, SS       -38.08          +13.89         0
func, TT       +8.73           +10.26         0
func, FF       +34.79          -2.46          4
shift, SS      +1010.92        -16.70         1
shift, TT      +1434.65        -18.62         1
shift, FF      +1660.40        -16.94         11
=============  ==============  =============  ===============

The shift-mode figure below -16 ps is phy_sync's pin register. It is left for lack of setup slack, as in
run 16, and sign-off's shift mode meets it. The fix session:

::

    [INFO FLW-0990] 11 hold endpoints to mend
    [WARNING FLW-0991] u_clkgen.phy_sync_pin$_DFF_P_/D: 2 buffers needed, setup slack -32.9 ps at the slow corner too small
    [INFO FLW-0973] 6 slew drivers sized, 2 given a buffer
    [INFO FLW-0963] 2 hold endpoints timed again after the slew drivers changed
    [INFO FLW-0992] 18 hold buffers at 12 endpoints, 1 endpoints left for lack of setup slack
    [INFO FLW-0993] 26 cells new, resized or moved, 0 cells of earlier attempts freed; 50 nets rerouted

The six sizings and two drive buffers are for nets over the ECO's 272 ps slew margin, under Liberty's
320 ps. The route met no DRT-1231 and was clean after its sixth pass, 59 minutes in. Its guide-tile pass
again ran 26 minutes on about one core. The round took 66 minutes.

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          623         9.2
1          109         10.6
2          96          5.1
3          3           26.4
4          3           0.9
5          0           6.6
=========  ==========  =========

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` on a clean checkout of commit d9abdb9 took 21
minutes and gave

::

    SIGNOFF FAIL anthem_wve (not signed off): 24 passed; failed: clocks, electrical; open: mutants, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The round mended the -2.5 ps endpoint but made two new misses, both through its slew sizing:

- Hold at FF -10.7 ps and -8.4 ps, from u_frontend.decoded_data[101] and [114] into the front-end line
  buffer. The path of the first runs through place7929, which the round sized from BUFx2 to BUFx6f for a pin
  over the ECO's 272 ps margin. The session times hold again only at the endpoints on its lists, and this
  one was not on them.
- Signal slew: 9 pins over 320 ps at SS (worst 355.1 ps), 8 at TT and 7 at FF, all on the scan-enable pins
  of front-end clock-gate clones. Their net's driver wire15827 is a BUFx24, the largest of its family, so
  the round put a BUFx6f behind it (eco3_drive_0). That buffer drives those loads more weakly than the
  BUFx24 did. Run 16 gave such buffers to OAI21x1 drivers, which are weaker than a BUFx6f.

Both misses come from sizing nets that sign-off passes (worst 280 ps at SS before the round). Commit dbb928a
takes the round out (``ECO_ROUNDS`` = 2, ``ECO_HOLD_MARGINS`` = 5 8), and the twin step's saved database was
made the stage's output again, with ``ECO_FROM_ROUND=3``. Its digest equals the first attempt's. The round
is not tried again here with hold buffers alone, for lack of time in the session. A drive buffer that is
weaker than its driver is a fault of the last round's slew step, and it is not fixed yet.

Sign-off
--------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` on a clean checkout of commit fbf72dc (the flow
of dbb928a and run 17's pending rows, every flow stage up to date by content, 6_final.odb with the same
digest as the first sign-off run's) took 22 minutes and gave

::

    SIGNOFF OPEN anthem_wve (not signed off): 26 passed; open: mutants, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals the first sign-off run's. Only the bench's simulation time differs.

=====================================  ==========================================  ==========================================
figure                                 run 16                                      run 17
=====================================  ==========================================  ==========================================
setup, func SS / TT / FF (ps)          -30.8 / +16.5 / +43.2                       -31.7 / +16.6 / +42.4
setup, shift SS / TT / FF (ps)         +971.9 / +1403.7 / +1632.1                  +975.6 / +1401.6 / +1633.5
hold, func SS / TT / FF (ps)           +11.3 / +5.0 / +1.2                         +10.0 / +4.9 / -2.5 (1 endpoint)
hold, shift SS / TT / FF (ps)          +12.9 / +9.2 / +4.3                         +15.7 / +6.5 / -2.5 (1 endpoint)
signal slew, SS / TT / FF              met, worst 280.1 / 272.9 / 276.0 ps         met, worst 280.1 / 272.9 / 276.0 ps
clock-pin slew at TT                   63.5 ps on 1 pin (60)                       met, worst 56.9 ps
cells, hold buffers                    71,179, 7,341                               71,180, 7,341
cells and macros of the core           66.0%                                       66.0%
static IR drop                         1.16% (an estimate)                         1.16% (an estimate)
clk_ck insertion, SS (ps)              304 to 376                                  304 to 376
clk_dfi insertion and skew, SS (ps)    302 to 383, skew 80.7                       302 to 383, skew 80.7
clk_fe insertion, SS (ps)              357 to 457, skew 101                        357 to 458, skew 101
clk_ck to clk_fe at crossings, SS      -74.1 to -11.2                              -73.5 to -10.7
clk_fe to clk_ck at crossings, SS      26.8 to 66.5                                27.1 to 66.8
clk_fe at the port registers, SS       371 to 419, mean 388, none outside          372 to 419, mean 388, none outside
macro clock pins within -30..+5 ps     14 of 20                                    14 of 20
clock figures missed at SS             10                                          10
crossing-report groups missed          none                                        none
=====================================  ==========================================  ==========================================

The crossing report (doc/crossing_report.rst) meets its targets in all eight groups, with setup at SS 239.9
to 1199.7 ps and hold at FF 7.2 to 836.5 ps. Other figures: coverage 99.7% lines and 99.8% branches, mutants
25 of 30 and 20 of 20, bench 17 of 17, scan shift 16 of 16 chains, four-state reset pass, 0% SLVT, verify
turnaround 5 clk_ck, DRC 0 in the deck's 45 windows, LVS pass, and reads 16.0 and mix 23.8 clk_ck a line.

Outcome
-------

Run 17 is the current database and release 1.3. The flow at commit dbb928a rebuilds it, and
runs/signoff.csv holds its figures. Against run 16 it closes the clock-pin slew bar and the clocks check, and
it opens hold at FF on one scan input by 2.5 ps. The clocks check's pending row was removed.

Not checked or left open:

- The stage has not run in one pass from nothing at commit d9abdb9. Rounds 1 and 2 came from run 16's
  saved databases, made by commit e08bfa6's rounds with the same settings. The twin step came from this
  run's first attempt, made by commit 9fd9c94 with the same script and list. ``make eco`` from nothing
  should give the same database, but that was not run.
- The detailed route's pass on guide tiles ran 26 to 28 minutes on about one core in both steps. Why it
  does not spread over the threads was not traced.
- One twin step and one round cost two full detailed routes (about an hour each), for one register's clock
  slew and the hold that the twin moved. A twin made in round 2's fix session, before its hold buffers,
  would have saved one of them. That round's hold lists are drawn before its twins, though, which is how run 13
  lost hold (runs/13-eco-rounds.rst).
