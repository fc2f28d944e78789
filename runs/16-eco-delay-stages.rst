ECO with delay stages at the crossings
======================================

Run 16 takes run 12's detailed route (5_3_fillcell.odb, its stamps and those of every stage before it up
to date) through the ECO stage of commit e08bfa6, the final database and a sign-off run, as runs 14 and 15
did. Only the ECO stage changed from run 15. Its fix sessions ran at 13 threads and its find sessions at 2.

Why
---

Run 15's crossing report missed its skew target in 2 of 8 groups: clk_ck to clk_fe (-95.6 to -20.6 ps) and
clk_dfi to clk_fe (-80.1 to -29.0 ps), with every slack met. Its record gave the causes. The two late clk_fe
leaves had no net within the crossing step's 15 um reach, and the buffer it took out was a repeater. It also
left hold at FF at -16.9 ps, where the last round's sizing sped up a path after its hold lists were drawn, and
8 signal pins over 320 ps on two nets whose OAI21x1 drivers have no larger size.

The stage's changes against run 15
----------------------------------

- A leaf moves only to a net of its own clock, and a single-load buffer whose input wire is over
  ``ECO_CROSSING_REPEATER`` = 30 um stays, since it is a repeater. The reach is ``ECO_CROSSING_REACH`` =
  25 um, and a move that gains at least ``ECO_CROSSING_GAIN`` = 10 ps is made even where it does not cover
  the need.
- Registers of any of the three clocks that come earlier than their other end by more than the aim (65 ps)
  get whole BUFx12f stages between their leaf net and their clock pins. Each stage is taken as
  ``ECO_CROSSING_STAGE`` = 18 ps at SS, and there are at most ``ECO_CROSSING_STAGES`` = 3, where the
  register's other pairs leave room. The find session lists clk_ck's crossing registers too.
- The last round gives a slew driver with no larger size a BUFx6f behind it, and times the hold of every
  path through a sized or buffered driver again in the same session, adding its endpoints to the plan.
- The first round frees the two registers on which DRT-1231 stopped every first round of runs 12 to 15
  (flow/eco_free_cells.txt).
- A hold endpoint with no setup path in the fix session gets its buffers, and ``ECO_FROM_ROUND`` restarts
  the stage at a later round (both added during this run, below).

Round 1
-------

Round 1 read run 12's routed database, so its find sessions gave run 15's first figures again (setup
-36.9 ps at SS at phy_sync, hold -46.3 ps at FF, 518 endpoints below 5 ps). Its fix session:

::

    [INFO FLW-0990] 672 hold endpoints to mend
    [INFO FLW-0983] 26 clock drivers given a twin, for the slew at the typical corner or the latency at the slow one
    [INFO FLW-0968] crossing: leaf clkbuf_leaf_61_clk_fe_regs moved to clknet_4_4__leaf_clk_fe_regs, the input net of clkbuf_leaf_82_clk_fe_regs, 10.4 ps earlier (20.1 needed)
    [INFO FLW-0968] crossing: leaf clkbuf_leaf_17_clk_fe_regs moved to clknet_4_8__leaf_clk_fe_regs, the input net of clkbuf_leaf_19_clk_fe_regs, 36.8 ps earlier (36.9 needed)
    [INFO FLW-0968] crossing: leaf clkbuf_leaf_14_clk_fe_regs moved to clknet_4_10__leaf_clk_fe_regs, the input net of clkbuf_leaf_13_clk_fe_regs, 45.8 ps earlier (64.9 needed)
    [INFO FLW-0960] crossing: 6 clk_ck registers on leaf clkbuf_leaf_82_clk_ck_regs 3 stages later (36.9 ps needed, room 133.5 ps)
    [INFO FLW-0960] crossing: 3 clk_ck registers on leaf clkbuf_leaf_81_clk_ck_regs 3 stages later (36.5 ps needed, room 133.7 ps)
    [INFO FLW-0967] crossing: 0 buffers taken out, 3 leaves moved, 49 delay stages
    [INFO FLW-0979] 76 nets over the slew margin split by 129 buffers
    [INFO FLW-0992] 864 hold buffers at 672 endpoints, 0 endpoints left for lack of setup slack
    [INFO FLW-0993] 1070 cells new, resized or moved, 2 cells of earlier attempts freed; 1888 nets rerouted

The 49 stages went ahead of 37 groups of registers: 28 groups of clk_ck registers on the regular tree, five
behind the encoder's landing clock gate, and four of clk_dfi. Three groups were left without a stage: two clk_dfi
leaves that needed 41 and 42 ps against 51 ps of room, and one clk_ck register that needed 65 ps, more than
three stages. A trial of this round with at most two stages had left the two clk_ck leaves 81 and 82 short,
and one clk_fe register (u_frontend.decoded_data[113]) 95.1 ps after its partner, so the limit was raised to
three before this run. With both registers freed, the route met no DRT-1231 and was clean after its eighth
pass, in 45 minutes. The round took 51 minutes.

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          9,918       8.6
1          1,377       8.1
2          1,022       5.1
3          117         7.0
4          18          4.7
5          3           4.3
6          3           2.2
7          0           5.3
=========  ==========  =========

Round 2
-------

Round 2's find sessions timed round 1's routed database with the last round's margin of 8 ps:

=============  ==============  =============  ==============  =========  ==================  ===============
session        setup WNS (ps)  hold WNS (ps)  hold TNS (ns)   hold < 8   slew pins > 272 ps  clock pins > 55
=============  ==============  =============  ==============  =========  ==================  ===============
func, SS       -38.02          -12.85         -0.045          19         32                  --
func, TT       +8.68           -18.26         -0.185          102        3                   21
func, FF       +34.74          -28.79         -0.917          674        0                   --
shift, SS      +1001.76        -30.19         -0.469          263        32                  --
shift, TT      +1426.92        -25.13         -2.525          658        3                   21
shift, FF      +1653.18        -28.79         -6.508          1,393      0                   --
=============  ==============  =============  ==============  =========  ==================  ===============

Against run 15's round 2, functional hold at FF was 13 ps better, and shift mode had more endpoints to mend.
The delay stages move their registers' clocks later, and the scan paths into them from neighbouring
registers lose that time in hold. The crossing list of the slow session had every register within 80 ps of
its other end (worst u_frontend.decoded_data[119], 73.4 ps after u_decoder.u_correct.out_data[119]).

The first fix session stopped with STA-2200: 53 scan-enable pins of the AHB block's registers, the corrector's
mask and the verifier's masks were on shift mode's hold lists but had no setup path in the functional fix
session, and the setup check read a null path. The check now passes such a pin with its buffers, and
``ECO_FROM_ROUND=2`` restarted the stage at round 2 from round 1's saved database (commit e08bfa6). Round 1 is
unchanged by that commit, since it met no such pin.

::

    [INFO FLW-0990] 1461 hold endpoints to mend
    [WARNING FLW-0991] u_clkgen.phy_sync_pin$_DFF_P_/D: 3 buffers needed, setup slack -32.8 ps at the slow corner too small
    [INFO FLW-0964] _102171_ (OAI21x1_ASAP7_75t_L, the largest of its family) given eco2_drive_1 for its slew
    [INFO FLW-0964] _102139_ (OAI21x1_ASAP7_75t_L, the largest of its family) given eco2_drive_2 for its slew
    [INFO FLW-0973] 6 slew drivers sized, 5 given a buffer
    [INFO FLW-0963] 2 hold endpoints timed again after the slew drivers changed
    [INFO FLW-0992] 2113 hold buffers at 1462 endpoints, 1 endpoints left for lack of setup slack
    [INFO FLW-0993] 2124 cells new, resized or moved, 0 cells of earlier attempts freed; 3520 nets rerouted

The route met DRT-1231 once, on u_frontend.stage_high[243] (a register no earlier run had met), 24 minutes
into its first session, and the second session routed clean in 42 minutes. The round took 73 minutes, and the
stage 2 h 4 min without the stopped session and the restart.

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          6,660       8.0
1          1,536       8.1
2          1,282       5.0
3          85          5.2
4          6           6.1
5          6           4.5
6          0           4.9
=========  ==========  =========

Sign-off
--------

``make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` on a clean checkout of commit e08bfa6, every flow
stage up to date by content, took 20 minutes and gave

::

    SIGNOFF FAIL anthem_wve (not signed off): 24 passed; failed: clocks, electrical; open: mutants, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical check failed only because nothing was left under its pending row, which was then removed. The
clocks check failed on one clock pin, which has a pending row now.

=====================================  ==========================================  ==========================================
figure                                 run 15                                      run 16
=====================================  ==========================================  ==========================================
setup, func SS / TT / FF (ps)          -30.5 / +16.1 / +41.9                       -30.8 / +16.5 / +43.2
setup, shift SS / TT / FF (ps)         +959.6 / +1393.6 / +1623.7                  +971.9 / +1403.7 / +1632.1
hold, func SS / TT / FF (ps)           +11.7 / +4.5 / -16.9 (2 endpoints)          +11.3 / +5.0 / +1.2
hold, shift SS / TT / FF (ps)          +5.1 / +6.8 / -16.9 (1 endpoint)            +12.9 / +9.2 / +4.3
signal slew, SS / TT / FF              8 / 0 / 0 pins over 320 ps, worst 356.7     met, worst 280.1 / 272.9 / 276.0 ps
clock-pin slew at TT                   met                                         63.5 ps on 1 pin (60)
cells, hold buffers                    69,979, 6,196                               71,179, 7,341
cells and macros of the core           65.5%                                       66.0%
static IR drop                         1.16% (an estimate)                         1.16% (an estimate)
clk_ck insertion, SS (ps)              304 to 356                                  304 to 376
clk_dfi insertion and skew, SS (ps)    302 to 379, skew 77                         302 to 383, skew 80.7
clk_fe insertion, SS (ps)              369 to 475, skew 107                        357 to 457, skew 101
clk_ck to clk_fe at crossings, SS      -95.6 to -20.6                              -74.1 to -11.2
clk_fe to clk_ck at crossings, SS      25.9 to 79.9                                26.8 to 66.5
clk_fe at the port registers, SS       371 to 421, mean 387, 3 outside             371 to 419, mean 388, none outside
macro clock pins within -30..+5 ps     12 of 20                                    14 of 20
clock figures missed at SS             13                                          10
crossing-report groups missed          2 of 8, by skew                             none
=====================================  ==========================================  ==========================================

Setup still misses at phy_sync's pin register alone (row phy_sync_budget); its hold at FF is +9.9 ps, though
round 2's find session had asked for three buffers there. Hold is met in both modes at every corner. The
buffers behind the two OAI21x1 drivers cleared all of run 15's slew pins.

The clock-pin miss is u_frontend.g_line[3].stored3[63] at 63.5 ps, in both modes. Its driver is
eco1_clock_twin_13, an ICGx5 twin that round 1 made for a front-end line gate's clone, with eight registers
on its net. This register sits 15.6 um west of it at the net's far end. The last round makes no twins, and
runs 14 and 15 met this bar.

The delay stages cost clock figures that are not sign-off checks. clk_ck's latest register is now
u_decoder.u_correct.out_data[118] at 375.6 ps, behind three stages, and clk_dfi's skew is 80.7 ps. Both are
listed in the row clock_tree_targets.

The crossing report (doc/crossing_report.rst) meets its targets in all eight groups. The worst skews are
clk_ck to clk_fe at -74.1 ps (u_decoder.u_correct.out_data[119] to u_frontend.decoded_data[119]) and
clk_dfi to clk_fe at -69.9 ps. Setup at SS is 240.1 to 1199.7 ps and hold at FF 6.8 to 836.3 ps. Other
figures are coverage 99.7% lines and 99.8% branches, mutants 25 of 30 and 20 of 20, bench 17 of 17, scan
shift 16 of 16 chains, four-state reset pass, 0% SLVT, verify turnaround 5 clk_ck, and reads 16.0 and mix
23.8 clk_ck a line.

Release run
-----------

The release run, ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` on a clean checkout of commit
f83b85c (this record, the pending rows of run 16 and the bench's new write-port case, with every flow stage
up to date by content), took 18 minutes and gave

::

    SIGNOFF OPEN anthem_wve (not signed off): 25 passed; open: mutants, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same figures as above and runs/signoff.csv unchanged. The bench's ordering run printed
``write port full: 21 of 80 writes accepted with no write response taken``.

Outcome
-------

Run 16 is the current database and release 1.2. The flow at commit e08bfa6 rebuilds it, and
runs/signoff.csv holds its figures. Against run 15 it closes the crossing report, hold at every corner, signal slew and the front-end
port window, and it loses the clock-pin slew bar on one pin and clk_ck's insertion figure.

Not checked or left open:

- The stage is not repeatable in one pass from the committed flow as it ran. Round 2 was restarted after the
  fix, and round 1 reused. ``make eco`` from nothing runs both rounds with the fix and should give the same
  database, since round 1 never reached the changed lines, but that was not run.
- The delay stages' effect on each stage's estimate was not measured stage by stage. Only the crossing list
  after round 1 and the final figures were read.
- One clock pin needs a twin placed near it, which the last round does not make. A step that gives each
  listed clock pin a twin of its driver beside it was tried on this database (local branch, not in the
  flow): its twin took the one register, 21.1 um from the driver, and five nets were rerouted, but the
  detailed route's passes took 8 minutes each over the whole block and left 236, 95 and 94 violations after
  the first three, so the session was stopped. The leaf clock net and the scan-enable net that the twin
  joins carry their full load over a routed area, and rerouting them is most of that work.
