ECO with a crossing step, driver sizing and a wider last hold margin
====================================================================

Run 15 takes run 12's detailed route (5_3_fillcell.odb, its stamps and those of every stage before it up
to date) through the ECO stage of this record's commit, the final database and a sign-off run, as run 14
did. Only the ECO stage changed from run 14; it ran at 13 threads for its fix sessions and 2 for each find
session.

Why
---

Run 14's crossing report missed its skew target in 3 of 8 groups: clk_ck to clk_fe (-131.9 to -21.8 ps),
clk_dfi to clk_fe (-120.3 to -30.4 ps) and clk_fe to clk_ck (27.5 to 82.2 ps), every slack met. A session
on run 14's final database (slow corner, extracted parasitics, the crossing report's pairs) showed that all
902 clk_fe registers on a crossing come 22 to 132 ps after the register at the other end, so the fix is to
make clk_fe earlier there, not to balance either way. 40 of them were over 80 ps, and all of those sit on
the free branch of clk_fe's tree (the registers that no clock gate drives):

- the free branch hangs below one buffer that drives only the branch's top buffer, a stage of 28.8 ps at SS
  that every free register carries (clk_fe_tree_root at 194.6 ps, then 223.4 ps at the top buffer's input);
- the five latest (decoded_data[119] and decision_mask[54, 55, 58, 59], 108 to 132 ps) sit behind one leaf
  buffer, clkbuf_leaf_14_clk_fe_regs, which stands within 10 um of leaves whose input net arrives at
  360 ps, but is wired to a parent 17 um east whose wire reaches it at 410 ps;
- the rest over 80 ps (80.4 to 103.2 ps) are spread over 14 other leaves.

The same session found the clk_dfi registers on crossings within the target.

The stage's changes against run 14
----------------------------------

- The slow functional find session writes a crossing list (flow/eco_find.tcl): each register of clk_dfi
  and clk_fe on a path to or from clk_ck or the other divided clock, with the greatest and least of its
  clock arrival less that of a register at the other end, and the clock buffers above it with their loads
  and input arrival; and the input arrival of every clock buffer and gate of the divided clocks.
- The first round's fix session moves clock stages from that list (flow/eco_fix.tcl), aimed at
  ``ECO_CROSSING_MARGIN`` = 15 ps inside the specification's 80 ps: a buffer whose only load is a buffer,
  and which is fed from a buffer, is taken out when registers behind it are over the aim and none would
  fall below its negative; then each leaf whose registers are still over the aim moves its input to the
  input net of another leaf of registers under the same clock gate within ``ECO_CROSSING_REACH`` = 15 um,
  the one with the least gain that covers the need, one leaf on a net. Leaves above clock gates and
  macro clock feeds are not taken as targets.
- The last round sizes the driver of each signal net still over the slew margin to the least master of
  its family with at least three times its drive (run 14 left an INVx1 fed at 240 ps from scan_mode and
  an SDFHx1 output register over 320 ps).
- At most ``ECO_CLOCK_TWINS_PER_NET`` = 2 clock twins hang on one net a round (run 14 put six on one
  quadrant net of clk_fe's gated tree, whose other leaves came 48 ps later).
- The last round's hold margin is ``ECO_HOLD_MARGIN_LAST`` = 8 ps (5 ps before), since no round follows to
  time its own route (run 14: 7 endpoints at -5.8 ps at FF).

Round 1
-------

Round 1 read run 12's routed database, so its find sessions gave run 14's first figures again (setup
-36.9 ps at SS at phy_sync, hold -46.3 ps at FF on 518 endpoints below 5 ps, 702 pins over 272 ps at SS,
1,973 registers later than their limit with 36 loaded clock stages behind them, 119 clock pins over 55 ps
at TT), and its crossing list 1,119 register pairs and 1,227 registers of the divided clocks. The fix
session:

::

    [INFO FLW-0990] 672 hold endpoints to mend
    [INFO FLW-0983] 26 clock drivers given a twin, for the slew at the typical corner or the latency at the slow one
    [INFO FLW-0971] crossing: clkbuf_regs_1_clk_dfi kept (0 registers behind it over 65 ps, least -118.6 ps, stage 22.4 ps)
    [INFO FLW-0970] crossing: leaf clkbuf_leaf_17_clk_fe_regs needs 8.3 ps (room 129.8 ps) and has no net within reach
    [INFO FLW-0970] crossing: leaf clkbuf_leaf_25_clk_fe_regs needs 7.9 ps (room 137.9 ps) and has no net within reach
    [INFO FLW-0970] crossing: leaf clkbuf_leaf_26_clk_fe_regs needs 1.2 ps (room 128.1 ps) and has no net within reach
    [INFO FLW-0969] crossing: clkbuf_regs_2_clk_fe taken out, its branch 28.6 ps earlier at the slow corner
    [INFO FLW-0968] crossing: leaf clkbuf_leaf_14_clk_fe_regs moved to clknet_4_10__leaf_clk_fe_regs, the input net of clkbuf_leaf_7_clk_fe_regs, 49.1 ps earlier (36.3 needed)
    [INFO FLW-0967] crossing: 1 buffers taken out, 1 leaves moved
    [INFO FLW-0979] 76 nets over the slew margin split by 129 buffers
    [INFO FLW-0992] 864 hold buffers at 672 endpoints, 0 endpoints left for lack of setup slack
    [INFO FLW-0993] 1021 cells new, resized or moved, 2 cells of earlier attempts freed; 1800 nets rerouted

The twin cap held 14 drivers back (FLW-0975), 26 twins against run 14's 40. The route met DRT-1231 on the
same two registers as in run 14 (u_decoder.u_correct.g_slot[0].g_beat[2].word[20], then
u_frontend.g_line[5].stored2[23]), each ending its session, and the third session routed clean in 46
minutes; the round took 1 h 29 min. The third session's passes:

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          9,582       8.5
1          1,503       8.6
2          1,064       5.4
3          147         7.1
4          20          4.7
5          3           3.7
6          3           2.3
7          0           6.2
=========  ==========  =========

Round 2
-------

Round 2's find sessions timed round 1's routed database, with the last round's margin of 8 ps:

=============  ==============  =============  ==============  =========  ==================  ===============
session        setup WNS (ps)  hold WNS (ps)  hold TNS (ns)   hold < 8   slew pins > 272 ps  clock pins > 55
=============  ==============  =============  ==============  =========  ==================  ===============
func, SS       -39.18          -24.73         -0.160          31         41                  --
func, TT       +8.75           -32.92         -0.343          121        3                   25
func, FF       +34.07          -41.62         -1.039          778        0                   --
shift, SS      +930.38         -24.73         -0.158          35         41                  --
shift, TT      +1380.43        -32.92         -0.340          120        3                   25
shift, FF      +1616.32        -41.62         -0.986          750        0                   --
=============  ==============  =============  ==============  =========  ==================  ===============

Against run 14's round 2 (hold -45.6 ps at FF, TNS -4.2 ns, 50 slew pins at SS, 1 clock pin over 55 ps at
TT), hold was better and slew about the same, but 25 clock pins were over 55 ps at TT: the twin cap left
the drivers of gate clones on crowded leaf nets untwinned.

The crossing list of round 2's slow session showed what round 1's clock moves did. The leaf move worked: its
registers left the top of the list. The removal did not: the free branch's top buffer, now driven straight by
the root's 82 um wire, took 40.8 ps for its stage against 26.2 ps before, since that wire's slew had been
restored by the removed buffer, and its own input came 11 ps later; the branch gained 2.9 ps at its next
level instead of 28.6. clk_fe registers over 80 ps fell from 36 to 16 (worst 101.9 to 93.4 ps, on the
leaves clkbuf_leaf_17 and clkbuf_leaf_25, for which no net was within reach), and over 65 ps from 169 to
138; the least figure was 18.9 ps, so every clk_fe register on a crossing was still later than its partner.

Round 2 placed hold buffers and sized the slew drivers:

::

    [INFO FLW-0990] 867 hold endpoints to mend
    [INFO FLW-0976] round 2 of 2: hold buffers and slew drivers sized only
    [INFO FLW-0973] 7 slew drivers sized
    [INFO FLW-0992] 968 hold buffers at 867 endpoints, 0 endpoints left for lack of setup slack
    [INFO FLW-0993] 975 cells new, resized or moved, 1 cells of earlier attempts freed; 1785 nets rerouted

The seven sized drivers were two INVx1 to INVx3 (one of them clk_pt's mux select inverter), two placement
BUFx2 to BUFx6f and three SDFHx1 to SDFHx3.
The route met DRT-1231 once, on u_frontend.g_line[4].stored0[56] (a register no earlier run had met), and
the second session routed clean in 44 minutes; the round took 1 h 17 min, and the stage 2 h 46 min. The
second session's passes:

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          4,633       8.8
1          785         8.7
2          675         5.0
3          57          5.7
4          2           7.4
5          2           3.4
6          0           4.7
=========  ==========  =========

Sign-off
--------

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 6ba4554, every flow
stage up to date by content, took 18 minutes and gave

::

    SIGNOFF OPEN anthem_wve (not signed off): 25 passed; open: mutants, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========================================  ==========================================
figure                                 run 14                                      run 15
=====================================  ==========================================  ==========================================
setup, func SS / TT / FF (ps)          -29.2 / +18.6 / +43.5                       -30.5 / +16.1 / +41.9
setup, shift SS / TT / FF (ps)         +965.7 / +1393.0 / +1621.5                  +959.6 / +1393.6 / +1623.7
hold, func SS / TT / FF (ps)           +6.3 / +0.6 / -5.8 (7 endpoints)            +11.7 / +4.5 / -16.9 (2 endpoints)
hold, shift SS / TT / FF (ps)          +7.2 / +5.1 / -5.8 (4 endpoints)            +5.1 / +6.8 / -16.9 (1 endpoint)
signal slew over 320 ps, SS / TT / FF  7 / 0 / 1 pins, worst 459 ps                8 / 0 / 0 pins, worst 356.7 ps
clock-pin slew at TT                   met                                         met
cells, hold buffers                    69,831, 6,033                               69,979, 6,196
cells and macros of the core           65.4%                                       65.5%
static IR drop                         1.16%                                       1.16% (an estimate)
clk_ck insertion, SS (ps)              304 to 356                                  304 to 356
clk_fe insertion, SS (ps)              349 to 497, skew 147                        369 to 475, skew 107
clk_ck to clk_fe at crossings, SS      -132 to -22                                 -95.6 to -20.6
clk_fe to clk_ck at crossings, SS      27.5 to 82.2                                25.9 to 79.9
clk_fe at the port registers, SS       372 to 446, mean 388, 25 outside            371 to 421, mean 387, 3 outside
macro clock pins within -30..+5 ps     14 of 20                                    12 of 20
clock figures missed at SS             12                                          13
crossing-report groups missed          3 of 8, by skew                             2 of 8, by skew
=====================================  ==========================================  ==========================================

Setup still misses at phy_sync's pin register alone (row phy_sync_budget). The two hold misses at FF are:

- u_wbuf.g_data[1].u_data.u_macro/wdata_in[55], -16.9 ps, from u_frontend.stage_high[119] through _059776_,
  the INVx1 that round 2 sized to INVx3 for its slew. The endpoint was not on round 2's hold lists (its
  slack was over 8 ps), and the sizing sped its path up after those lists were drawn. Sizing in the last
  round is not hold-neutral, as this record's changes had assumed.
- u_wbuf.g_address[4].stored[15]/SI, -0.8 ps, from scan_in[7] through three hold buffers of the ECO.

The eight slew pins, at SS only, are the ENA pins of two clock gates of the write buffer's address registers
(356.7 and 341.8 ps), the inputs of four of round 1's slew buffers (343 to 356 ps) and the outputs of two
cells (_102171_ and _102139_, 348.8 and 338.6 ps). Of the pins that run 14's electrical row names, the
select net of clk_pt's mux (its inverter sized), the front-end output register and the clk_fe leaf at FF are
gone. Round 2's find sessions had listed all eight, and all eight lie on two nets: the enable nets of two
clock gates of the write buffer, each driven by an OAI21x1 (_102171_ and _102139_) that round 1 had split
into the gate and two slew buffers. OAI21x1 is the largest size of its family, so round 2 had nothing to
size; these nets need a strong buffer at their driver instead.

The crossing report (doc/crossing_report.rst) has every slack met and misses on skew in two groups:
clk_ck to clk_fe (-95.6 to -20.6 ps, worst u_decoder.u_correct.out_data[106] to
u_frontend.decoded_data[106], a register on clkbuf_leaf_17_clk_fe_regs, one of the two leaves with no net
within reach) and clk_dfi to clk_fe (-80.1 to -29.0 ps, by 0.1 ps). clk_fe to clk_ck is met at 79.9 ps.
Other figures: coverage 99.7% lines and 99.8% branches, mutants 25 of 30 and 20 of 20, bench 17 of 17,
scan shift 16 of 16 chains, four-state reset pass, 0% SLVT, verify turnaround 5 clk_ck, reads 16.0 and mix
23.8 clk_ck a line.

Views
-----

``make handoff`` on run 15's final database built every view (GDS, LEF, netlist, both modes' SDCs, and the
SPEF and Liberty of each corner in a session of its own), and the pin order is the same as run 14's.
``make abstract-check`` gave what it gave on run 14: every input arc of the models equals the flat block and
every output arc is within 4.2 ps of it, and it failed on its 12 figures for the DFI and front-end ports,
which had no arcs. flow/model_arcs.tcl then added those arcs against clk_ck in the hand-off session (850
ports at each corner) and took the clock pins' clock tree groups out of the models, since a one-instance top
in OpenSTA counted them into every clk_ck arc a second time (doc/integration.rst, Timing abstract); with
both, ``make handoff`` and ``make abstract-check`` on run 15's database pass, the DFI and front-end outputs
within 3.1 ps. ``make wall-wires``: 1,199 and 1,072 wires on M6 over the
west and east columns (64% and 57% of 1,880 free tracks), 979 on M6 and 1,059 on M4 across the spine.

Outcome
-------

Run 15 is the current database: the flow at commit 6ba4554 rebuilds it, and runs/signoff.csv holds its
figures. Against run 14 it gains on the crossing skew (one group fewer missed, the worst pair 36 ps closer),
clk_fe's insertion and skew, the front-end port window, the worst signal slew and functional hold at SS and
TT, and it
loses on hold at FF (-16.9 ps on 2 endpoints against -5.8 ps on 7), by the last round's sizing alone. It is
not a release; release 1.1 (run 14) stands.

Lessons for the next ECO run:

- A buffer whose only load is the top of a branch may be a repeater: clkbuf_regs_2_clk_fe restored the slew
  of the root's 82 um wire, and taking it out gained 2.9 ps, not 28.6. The crossing step should take out
  only a buffer whose input wire is short, or cut a branch's latency by moving whole subtrees as it moves
  leaves.
- The leaf move did what it estimated; the leaves that remain (clkbuf_leaf_17 and clkbuf_leaf_25 of
  clk_fe's free branch) need a reach beyond 15 um, or a second crossing step in a round before the last.
- The last round's sizing must take hold into account: size in round 1, whose hold the last round then
  mends, or time each sized path's hold before the route and add its buffers in the same session.
- The twin cap of two a net left 25 clock pins over 55 ps at TT after round 1 (1 in run 14), though the
  clock-pin slew bar of 60 ps was met at sign-off.
- The step does not hold a leaf to nets of its own clock. A harness that ran the step alone on run 15's
  first input with a reach of 25 um moved three clk_fe leaves onto clk_dfi nets; at run 15's 15 um it made
  only its one move, on clk_fe's own branch, and equivalence and LVS passed at sign-off. The step must
  compare the candidate's clock with the leaf's before any wider reach is tried. The same harness at 25 um
  on round 1's output also stopped on a buffer without a connected pin.
- The route still meets DRT-1231 on the same two registers in round 1 (runs 12 to 15), 37 minutes of
  sessions each time.

