ECO in two rounds
=================

Run 13 takes run 12's detailed route (5_3_fillcell.odb, its stamps and those of every stage before it up
to date) through a new ECO stage, the final database and a sign-off run. Only the ECO stage changed; it ran
at 13 threads for its fix sessions and 2 for each find session, as in run 12.

What run 12 left
----------------

Run 12's release sign-off left hold at TT and FF (-9.2 ps at FF on 58 endpoints), 3 clock pins over the
60 ps slew bar at TT, 124 signal pins over Liberty's 320 ps at SS, and 13 clock-tree figures, among them
clk_fe's latest registers at 458 ps (limit 420) and its skew at 113 ps (limit 80). Two readings of that
database decided the changes.

Slew. The 124 pins sit on four nets, 68 of them on one: a BUFx6f placement buffer (place8075) drives 70
AO22 inputs spread over 20 x 34 um. In sign-off's timing of the slow corner its output slews in 63 ps and
its farthest input in 484 ps, 161 ps later, and the same 495 to 510 ps at TT and FF: the wire's resistance,
not the cell, makes the slew. Cutting the net into shorter ones is the cure, sizing the driver is not.

Clock latency. Grouping clk_fe's 7,698 sinks by the tree buffers above them (slow corner, extracted
parasitics) put the late ones behind one quadrant buffer of the gated tree, clkbuf_2_2_0_clk_fe, whose 11
leaf buffers drive 16 to 21 gate clones each; the worst path from the port to a line register:

::

    clk_fe_tree_root/Y      172.3
    clkbuf_0_clk_fe/Y       228.9   (4 loads)
    clkbuf_2_2_0_clk_fe/Y   264.5   (11 loads, 54.7 fF)
    clkbuf_leaf_6_clk_fe/Y  379.1   (19 gate clones, 60.1 fF: 114.6 ps with its input wire)
    ..._clone2/GCLK         450.1   (18 registers)
    stored0[85]/CLK         458.0

The free branch's leaves of 14 to 24 registers reach them at 372 to 402 ps. So the gated branch's late
quarter is late by its loaded stages, which splitting their loads shortens.

The stage's changes
-------------------

The ECO stage now runs in rounds (``ECO_ROUNDS = 2``, flow/eco_rounds.sh): each round times the database
before it in six find sessions (func and shift at SS, TT and FF, one corner and mode a session, extracted
parasitics read back) and mends what they list in one fix session, which ends in an incremental detailed
route; the second round reads the first round's routed database. New in each round:

- the find sessions also list every pin over ``ECO_SLEW_LIMIT`` = 272 ps (85% of 320) at their corner, and
  the slow functional session every clock driver behind a register later than ``ECO_LATE_CK`` = 345 ps
  (clk_ck) or ``ECO_LATE_DIVIDED`` = 410 ps (clk_dfi, clk_fe) whose stage, from its input to that
  register's side of its net, takes more than 60 ps with at least 6 loads;
- the fix session gives each of those clock drivers a twin that takes the farther half of its loads, as run
  12 did for the clock pins over 55 ps at TT; it cuts each listed signal net's loads along their longer
  spread into groups of at most 24 loads and 20 um, and gives each group but the one nearest the driver a
  twin of a one-output driver at its centre, or a BUFx4f there behind a register, and a net with one load a
  BUFx4f halfway;
- the hold margin is 5 ps (3 in run 12), and a typical-corner shift session joins the five of run 12.

Round 1
-------

Round 1 read run 12's routed database, so its find sessions gave run 12's figures (setup -36.9 ps at SS at
phy_sync, hold -46.3 ps at FF) and the new lists: 702 pins over 272 ps at SS (333 at FF, 318 at TT), 1,973
registers later than their limit behind 40 loaded clock stages, and 119 clock pins over 55 ps at TT. The fix
session sized 2 cells, gave 43 clock drivers a twin, split 76 signal nets (110 driver twins, 19 buffers; one
net, fe_wr_data[74], reaches a port and was left), and inserted 864 hold buffers at 672 endpoints:

::

    [INFO FLW-0983] 43 clock drivers given a twin, for the slew at the typical corner or the latency at the slow one
    [INFO FLW-0979] 76 nets over the slew margin split: 110 driver twins, 19 buffers
    [INFO FLW-0992] 864 hold buffers at 672 endpoints, 0 endpoints left for lack of setup slack
    [INFO FLW-0993] 1038 cells new, resized or moved, 3 cells of earlier attempts freed; 1902 nets rerouted

Its route met DRT-1231 three times, each in a session of its own: first on the register run 12 had met
(u_decoder.u_correct.g_slot[0].g_beat[2].word[20], 10 minutes in), then at the end of the third pass on two
front-end line registers at once (u_frontend.g_line[5].stored2[23] and g_line[4].stored0[56]). The fix
session frees only the first pin that the router names, so the third session met the second register and a
fourth was needed: a weakness of the restart, which should free every pin named. The fourth session routed
clean in 41 min 23 s, and the round took 1 h 51 min, 1 h 4 min of it in the three failed sessions:

=========  ==========  =========
iteration  violations  minutes
=========  ==========  =========
0          12,216      9.3
1          1,844       8.9
2          1,337       5.3
3          90          7.1
4          10          7.7
5          8           2.6
7          0           0.1
=========  ==========  =========

A trial of the same edits on run 12's ECO database, before this run, counted 25,888 violations after its
first pass and 4,109 after its second, and was stopped there to free the memory (29 GB) for this run.

The clock figures of round 1's database (``make clock-figures`` on 5_4_eco_r1.odb, slow corner) moved less
than the stage delays promised: clk_fe's latest register from 458.0 to 444.3 ps, its skew from 112.7 to
86.8 ps, the crossing from clk_ck into clk_fe from -130.2 to -113.8 ps, clk_ck's latest register from 355.8
to 354.8 ps. A twin takes half the loads of a stage, but its input wire adds to the stage above it, and the
listed stages were 60 to 93 ps long, so each twin gained about 10 to 15 ps.

Round 2
-------

Round 2's find sessions timed round 1's routed database:

=============  ==============  =============  ==============  =========  ==================
session        setup WNS (ps)  hold WNS (ps)  hold TNS (ns)   hold < 5   slew pins > 272 ps
=============  ==============  =============  ==============  =========  ==================
func, SS       -39.88          +2.86          0              3          423
func, TT       +8.24           -10.01         -0.043         43         127
func, FF       +33.65          -20.66         -0.528         249        83
shift, SS      +941.86         +2.86          0              3          423
shift, TT      +1387.20        -10.01         -0.043         41         127
shift, FF      +1616.71        -20.66         -0.478         237        83
=============  ==============  =============  ==============  =========  ==================

Hold at FF had gone from -46.3 to -20.7 ps, the rest of it made by round 1's own clock twins, which moved
clock arrivals after the hold lists were drawn; 4 clock pins were left over 55 ps at TT (from 119). Slew did
not improve at SS: 219 pins over 320 ps (118 before), the worst 567 ps on the input pins of round 1's
twins. A twin stands at its group's centre, so each input net of the driver now runs there: a weak driver
upstream (a BUFx2 placement buffer with 22 loads, 7 of them twins, or a NAND2x1) now drives a long net. The
twins moved the slew one stage up, toward weaker drivers; a buffer at the group, fed from the driver's net,
or a twin beside the driver would not have. Round 2 split those 50 nets the same way, twinned 14 more clock
drivers and inserted 286 hold buffers at 257 endpoints; its route, in one session, ended clean in 33 min 58 s
(7,319 violations after the first pass, 0 after the eighth). The ECO stage took 2 h 34 min in all.

Final database and sign-off
---------------------------

``make final`` (3 min) and ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` on a clean clone of 07dfb63
with build/ linked to the kept results, every flow stage up to date by content (``make signoff`` 19 min):

::

    SIGNOFF FAIL anthem_wve (not signed off): 24 passed; failed: clocks; open: mutants, slack, electrical

``clocks`` failed only because its pending row now covers nothing: the clock-pin slew at TT was met. Against
run 12's release run:

=================================  ===============================  ===============================
figure                             run 12, release (0a980c5)        run 13 (07dfb63)
=================================  ===============================  ===============================
setup, func, SS                    -30.8 ps (2 endpoints)           -30.7 ps (1, phy_sync)
hold, func, SS / TT / FF           +4.8 / -2.7 / -9.2 ps            -29.6 / -36.2 / -47.3 ps
hold endpoints, func, SS/TT/FF     0 / 3 / 58                       152 / 241 / 325
hold, shift, SS / TT / FF          +3.2 / -2.7 / -9.2 ps            -10.2 / -19.1 / -28.6 ps
clock-pin slew at TT               62.8 ps on 3 pins                met
signal slew pins, SS / TT / FF     124 / 88 / 89, worst 501 ps      175 / 43 / 13, worst 544 ps
clk_ck insertion, SS               304 to 356 ps                    304 to 355 ps
clk_fe insertion and skew, SS      345 to 458 ps, 113 ps            392 to 480 ps, 88 ps
crossings clk_ck / clk_fe, SS      -130 to -21, 29 to 83 ps         -157 to -65, 70 to 126 ps
clk_fe at the port registers, SS   mean 388, 21 of 1,083 outside    mean 431, 961 of 1,083 outside
crossing-report groups missed      3 of 8                           5 of 8
cells (no taps or fill)            68,661                           69,431
wire                               744,080 um                       752,726 um
DRC, LVS, IR drop                  pass                             pass
=================================  ===============================  ===============================

Why it is worse
---------------

Round 1 had left clk_fe at 357 to 444 ps; round 2 moved the whole domain 35 ps later, the free branch with the
gated one. Its late-stage list named ``clkbuf_0_clk_fe``, the top of the gated tree, whose fanout round 1's
three quadrant twins had raised from 4 to 7, past the list's floor of 6. Its twin hangs on the net of
``clk_fe_tree_root``, the one buffer after the clock mux that feeds both branches, and the twin's input wire
slows that net for every clk_fe register. Hold from clk_ck and clk_dfi into clk_fe then failed (-47.3 ps at
FF from u_correct.out_data to u_frontend.decoded_data), as did the crossing skews. The last round's slew
twins also sped up the paths through the nets they split, after that round's hold lists were drawn, and no
round timed the result. So the stage's last round must repair hold alone, with the speed-ups done in the
rounds before it, and a clock twin must not load a net that feeds other branches of its domain.

Decision
--------

Commit 52ca421 reverts the stage to run 12's one round, so that the committed flow makes the best database,
run 12's release database. build/ was put back from a kept copy of run 12's ECO database (5_route.odb), its
stamp written again from the reverted inputs, which are those that made it, and ``make final`` rebuilt a
final database identical byte for byte to run 12's (``cmp``). Run 13's databases are not kept in the
repository.

What to take from run 13 into the next try, each shown by this run:

- split a slew net with a buffer at the far group, fed from the driver's net, or a twin beside the driver,
  not a twin at the group, whose input wire moves the slew to a weaker driver upstream;
- twin clock drivers only at the leaves (loads that are registers, gates or macros), never a stage whose
  input net feeds other branches;
- end the stage with a round that repairs hold alone, after every round that speeds paths up;
- free every pin that DRT-1231 names, not only the first (one session lost 28 minutes to the second pin);
- the clock twins met the clock-pin slew bar at TT (run 12's 3 pins), and the late-stage twins of round 1
  took clk_fe's latest register from 458 to 444 ps and its skew from 113 to 87 ps, so they are worth
  keeping in that narrower form.
