Release 2.0's pass from an empty build folder
=============================================

Run 22 takes the revised RTL from an empty build folder again, with two changes against run 21: synthesis
keeps the ready queue's slot array as one register per entry (commit 6c10b39), and the clk_ck tree takes four
delay stages after its root in place of two (commit d97a222, from trial t13 below). Its ECO took two rounds
(commit 4b1ab14) and then a third (commit 44a2e7f); a fourth was tried and taken out. This record covers the
whole pass, from synthesis to the final database, its sign-off runs and the release run of release 2.0.

Synthesis: the ready queue's registers
--------------------------------------

Run 21's trial sign-off run failed the rtl check on 63 of 14,771 registers, all in ``u_frontend.ready_slot``
(runs/21-layer-shares.rst). The RTL declares it as ``logic [5:0] ready_slot [READY_DEPTH]``, 64 entries, which
the front end reads as a memory (``memory width 6 size 64`` in the canonical RTLIL, beside 20 smaller arrays
of the front end and the scheduler). Only this array has enough write ports for the coarse passes to merge
them into wide ones, so it came out as two words of 192 bits, ready_slot[0] and ready_slot[1], whose bit
indices are neither the RTL's entry nor its bit. The rtl check pairs registers by name, so the RTL's
ready_slot[1][0..5] met bits of another entry and 372 RTL registers had none.

flow/synth_canonicalize.tcl, which the flow's synthesis sources ahead of its coarse passes
(``SYNTH_CANONICALIZE_TCL``), now collects and maps that one array to registers, so each entry becomes
ready_slot[ENTRY][BIT] as every other array's does. It asserts that the array is found before and gone after,
so a renamed array stops synthesis. Its assertion was seen to fail once, on a selection that was
asserted present after the mapping.

The check was run on the synthesized netlist before any layout: ``signoff run --only rtl`` in a scratch
clone with a configuration whose database is ``1_synth.odb`` gave

::

    PASS  rtl          7 of 7 items passed, 240 s
            note: not a full proof: 83 of 47591 compare points rest on 20000 random cycles
            (u_decoder.u_kes.delta[3], u_decoder.u_kes.locator[33], u_decoder.u_kes.locator[43] and 80 more)

That is a check of the synthesized netlist, not of the layout; the sign-off run of this pass repeats it on the
final database. Synthesis gives 68,016 cells and 11,991.6 um2 (run 20: 67,984 cells, 11,991.4 um2). The
floorplan check reports 12,039.2 um2 of cells and macros, a starting utilization of 58.9% on the frozen die
(run 20: 58.7%).

Tree stage and global route, two and four clk_ck stages
-------------------------------------------------------

``make grt`` in a clone of commit 6c10b39 with an empty build folder ran synthesis, floorplan, placement
(69,011 cells, 65.7% of the core, counted on 3_place.odb without taps), the tree stage and the global
route. The global route took 9 min 14 s at 8 threads with no overflow; its repair found no setup violation
at its 40 ps margin.

Trial t13 built the tree stage again on that placement with ``CLOCK_CK_STAGES=4`` (flow/cts.mk edited in a
clone of its own, the build folder copied up to the placement) and routed it globally, each with ``make``.
``make clock-figures`` at the slow corner, ps (placement parasitics at the tree stage, global-route
parasitics after it):

==========================  ============  ==================  ==================  ==================  ==================
figure                      target        two, tree stage     two, global route   four, tree stage    four, global route
==========================  ============  ==================  ==================  ==================  ==================
clk_ck insertion            at most 350   268 to 305 (37)     272 to 309 (37)     302 to 339 (37)     307 to 343 (36)
clk_dfi insertion           at most 420   308 to 377 (69)     307 to 379 (72)     308 to 378 (69)     306 to 379 (73)
clk_fe insertion            at most 420   354 to 447 (93)     340 to 481 (141)    354 to 447 (93)     336 to 461 (125)
clk_ck to clk_dfi           -80 to 80     -82.1 to -42.9      -83.8 to -50.5      -48.4 to -5.4       -49.0 to -12.2
clk_dfi to clk_ck           -80 to 80     66.8 to 90.3        66.3 to 86.7        33.1 to 56.8        30.3 to 51.6
clk_ck to clk_fe            -80 to 80     -149.1 to -86.5     -126.7 to -77.3     -115.2 to -52.6     -95.0 to -39.9
clk_fe to clk_ck            -80 to 80     72.1 to 130.8       65.2 to 115.2       38.3 to 97.0        26.7 to 78.3
clk_fe at port registers    380 +/- 40    369 to 421, 396     368 to 418, 388     369 to 421, 396     364 to 407, 385
macro clock pins in window  -30 to +5     12 of 20            10 of 20            12 of 20            8 of 20
misses                                    15                  16                  13                  15
==========================  ============  ==================  ==================  ==================  ==================

(insertion as earliest to latest register with the skew in brackets; port registers as earliest to latest
and the mean.) With two stages clk_ck comes about 70 ps ahead of clk_dfi and 100 ps ahead of clk_fe at
their crossing registers, so all four crossings miss. Two more BUFx12f stages move clk_ck 34 ps later: on
the global route three crossings meet, clk_ck to clk_fe misses by 15 ps, and clk_ck's latest register is
343 ps of its 350. On this placement the global route did not take clk_fe's trunk the long way round the west
column as run 21's did: its mean is within 7 ps of the tree stage's. clk_fe's latest register (461 ps, a
write-buffer tag register behind a clock-gate clone) and its skew still miss, and 12 macro clock pins lie
outside their window, the read clocks 6 to 16 ps late and four write clocks up to 47 ps early or 37 ps late.

The four stages also take fewer hold buffers after the tree: 4,295 against 4,768 (by session: slow-func
1,783 against 2,142, slow-shift 159 and 149, fast-func 2,221 and 2,228, fast-shift 132 and 249).
``make hold-causes`` on t13's database before that repair, fast corner, functional mode, by cause:

======================================  ==========  ========  ========
cause                                   endpoints   worst ps  buffers
======================================  ==========  ========  ========
pass-through inputs (pt to clk_pt)      288         36.6      867
scan inputs within clk_fe               552         39.7      787
crossing clk_ck to clk_fe               167         84.3      445
front-end inputs (fe to clk_fe)         312         22.4      405
macro inputs                            209         53.5      383
scan inputs within clk_ck               207         113.4     253
DFI inputs                              73          23.4      140
crossing clk_dfi to clk_fe              63          48.1      140
======================================  ==========  ========  ========

(smaller causes left out; the buffer column is the tool's estimate at 12 ps a buffer.) The pass-through
and port inputs lack their delay for the reason the specification gives (Clock trees as built): a zero
minimum input delay from a reference register at the mean arrival. The crossing from clk_ck to clk_fe is the
one crossing that still misses on the global route. None of these causes was fixed at the clock in this run.

Setup on t13's global route, in a session of its own (global-route parasitics, propagated clocks, both
corners loaded, functional mode): worst slack at SS +75.5 ps, at u_decoder.u_correct.out_data[43], and no
negative slack (run 21's global route: +28.8 ps). Cells after the global route: 76,077, 70.4% of the core
with the macros, counted on 5_1_grt.odb without taps (run 22 with two stages: 76,613, 70.6%).

Commit d97a222 makes four stages the flow's setting. Its edit of flow/cts.mk differs from t13's by the comment
lines alone, so t13's build folder, rebased onto that commit in its clone, became run 22's: the stamps of the
tree stage and the global route were written again for that edit, with no new run. Run 22's two-stage
databases stay in their own build folder and are not taken further.

The ECO's rounds
----------------

t13's global route, timed at the typical corner with global-route parasitics in a session of its own, has
13 clock pins over 55 ps of slew (the specification's bar is 60 ps), worst 80.6 ps at
u_wbuf.g_address[9].stored_tag[6]: eleven of them behind two clock-gate clones of the address match with 4
and 8 registers, two behind a leaf buffer of clk_fe. Run 21's single hold-only round gives no clock driver
a twin, so commit 4b1ab14 goes back to two rounds, the first with twins, late-stage splits and up to three
delay stages for the crossings, the second hold buffers and slew drivers only (hold margins 5 and 8 ps).

The first round's crossing step had no bound on the stages it puts ahead of early crossing registers, and
run 16's put clk_ck's latest register at 376 ps. With four tree stages clk_ck already reaches 343 ps, so commit
a63fb0f gives a leaf only as many stages as keep each of its registers under its clock's late figure (345 ps
for clk_ck, 410 ps for the divided clocks, the figures that the find session already flags as late). The find
session, one corner at a time, now writes each crossing register's own insertion into the crossing list,
since the fix session has both corners loaded and reads a divided clock's insertion without its source
latency (about 150 ps low in a trial on t13's global route). On run 21's routed database, with the list of a
find session of this commit (slow corner, functional mode) and the fix session's code for the step run alone
in tclsh, 15 leaves got stages at the flow's figures, four of them were held back at a clk_ck figure of 300 ps,
and a list without the insertion stopped the step (FLW-0947).

The detailed route
------------------

``make signoff SIGNOFF_FLAGS=--record`` in t13's clone at commit 4b1ab14, every stage up to the global route
up to date by its stamp, started the detailed route at 13 threads. Run 21's ECO, which had been resumed in
its own clone, was stopped for it in the third pass of its round's route, since the two routes together
would not fit in memory (runs/21-layer-shares.rst).

It cleared every violation in its thirteen passes, the cap, in 1 h 18 min at a peak of 31.6 GB (run 21: 256
left after 3 h 51 min):

=========  =================  ==========  =================
pass       run 22 violations  minutes     run 21 violations
=========  =================  ==========  =================
0          47,971             14.1        55,938
1          12,625             15.7        17,493
2          10,866             13.0        15,595
3          1,295              10.4        4,227
4          469                6.3         2,283
5          255                4.2         1,572
6          125                3.1         1,375
7          100                2.3         1,061
8          62                 2.6         857
9          39                 1.4         718
10         7                  0.7         407
11         7                  0.7         322
12         0                  --          256
=========  =================  ==========  =================

The routed wire is 794,223 um with 1,033,576 vias, and the router's antenna check found no violation. The
two runs share the layer shares and the detailed route's settings; they differ in synthesis's register
names, the placement that followed from them, and the clk_ck stages, and the global route of this one carried
less demand (1,352,402 against 1,400,097: 64.9% of M3 against 66.6%, 16.0% of M7 against 21.7%). Which of these made the difference
was not isolated.

The ECO's first round
---------------------

The same ``make`` chain went on into the ECO stage (flow at commit 823be42 by then: the crossing stages
bounded, and the cell that run 21's round met DRT-1231 on freed from the start). The first round's find
sessions, on the routed database with extracted parasitics, one corner and one mode each (hold margin 5 ps):

==============  ===============  ===============  =====================  ========================
session         setup WNS (ps)   hold WNS (ps)    hold endpoints < 5 ps  pins over 272 ps of slew
==============  ===============  ===============  =====================  ========================
func, slow      +26.20           -45.60           40                     974
func, typical   +173.16          -53.18           270                    394
func, fast      +243.99          -62.04           709                    444
shift, slow     +960.27          -45.60           35                     974
shift, typical  +1,257.32        -53.18           266                    394
shift, fast     +1,444.03        -62.04           715                    444
==============  ===============  ===============  =====================  ========================

15 clock pins were over 55 ps at the typical corner, and 2,858 clock sinks later than their clock's late
figure at the slow corner. The fix session gave 7 clock drivers a twin, moved 4 clk_fe leaves to nearer
parents (10.8 to 37.2 ps needed, 12.8 to 24.5 ps gained), put 57 delay stages ahead of early crossing
registers, held back stages on 23 leaves under the new bound (8 clk_ck leaves got fewer stages than they
needed, 15 leaves of the encoder's gated clk_ck tree none, with 13.6 to 17.9 ps left under 345 ps), split
114 nets over the slew margin with 188 buffers and placed 1,413 hold buffers at 735 endpoints (1,665 cells
new, resized or moved; 2,456 nets rerouted).

Its route met DRT-1231 twice on untouched registers next to new cells: u_wbuf.g_address[19].stored[2]/D four
minutes into the first attempt, and u_frontend.ready_slot[36][0]/SE in the second attempt's second pass, 13
minutes in; each retry starts again from the routed database with those cells' nets rerouted too. With the
two attempts and their fix sessions, about 35 minutes went to them. The third attempt's route ran its nine
passes in 50.5 min at a peak of 33.4 GB: 16,316, 2,699, 2,011, 414, 173, 107, 67, 67 and 8 violations.

The second round's find sessions on that database (hold margin 8 ps):

==============  ===============  ===============  =====================  ========================
session         setup WNS (ps)   hold WNS (ps)    hold endpoints < 8 ps  pins over 272 ps of slew
==============  ===============  ===============  =====================  ========================
func, slow      -5.52            -7.01            15                     140
func, typical   +200.00          -12.36           44                     23
func, fast      +250.52          -21.54           580                    20
shift, slow     +1,077.19        -16.60           178                    140
shift, typical  +1,444.81        -12.36           69                     23
shift, fast     +1,664.78        -21.54           942                    20
==============  ===============  ===============  =====================  ========================

The first round's stages and buffers cost setup at SS 31.7 ps (+26.2 to -5.5 ps); 3 clock pins remain over
55 ps at the typical corner, and 2,881 sinks are over their clock's late figure (345 ps for clk_ck, 410 ps
for the divided clocks; on the global route only clk_fe's registers, up to 461 ps, lay over theirs). The second
round mends hold and sizes slew drivers only.

The ECO's second round
----------------------

The fix session sized 2 cells for setup (func SS from -5.5 to +11.5 ps at its 5 ps margin), sized 9 slew
drivers and gave one a buffer, and placed 1,023 hold buffers at 961 endpoints (1,034 cells new, resized or
moved; 1,993 nets rerouted in its first attempt, 2,003 in its third with the two freed cells). Its route met DRT-1231 twice as well: on u_wbuf.live[9]/SE in the first pass of
the first attempt, and in the second attempt's third pass on u_frontend.ready_slot[36][0]/SE, the register
that the first round had already met. Each round's free list starts from flow/eco_free_cells.txt alone, so a
cell freed in round 1 is not freed in round 2; carrying the earlier rounds' cells forward, and rerouting the
nets of the cells beside each new cell from the first attempt, are the changes these retries call for. They
were not made while this run's ECO stage was running, since the stage's stamp records its scripts. The third
attempt's route left 6,766, 1,641 and 1,449 violations after its first three passes, about 9 minutes a pass.
Its nine passes took 55.7 min and left 6,766, 1,641, 1,449, 436, 207, 141, 123, 60 and 37 violations, so the
ECO's database (5_route.odb) carries 37 router violations into the final stage.

``make`` then refused to stamp the ECO stage: it had read the stage's inputs when it started, before commits
a63fb0f and 823be42 were pulled into the clone during the detailed route, and found them changed at the
stage's end. The ECO itself began after that pull and ran those scripts, so its stamp was written by the
stage's own ``flow_stamp.py write`` line, with no new run, and ``make signoff SIGNOFF_FLAGS=--record`` was
started again from the final stage.

The sign-off run after two rounds
---------------------------------

The final stage, cut off by the end of a session during its extraction, ran again from its stamp, and
``make signoff SIGNOFF_FLAGS=--record`` (commit b1f73cc in the run's clone, whose flow files are those of
823be42) judged its database: **SIGNOFF FAIL**, with 20 checks passed. The lock check was not applicable in
that clone (no locked limits beside it). What failed:

- routing: the ECO's 37 router violations (end-of-line keep-out and spacing on M2 to M5, metal spacing to VSS
  on M3, one short on M2), at four sites: around (116.5, 155.4), (115.3, 149.0), (113.4, 147.9) and (55.9, 79.0) um;
- lvs: three shorts among them (_030969_ to alloc_addr[18], net7511 to net7556, _037228_ to
  eco1_slew_buffer_3_net16475);
- drc: 4 markers (M4.S.2 and M5.S.2, two each) at two of those sites; 44,820 markers in 16 rules that stock
  blocks also break are not judged; the deck ran on 45 of the die's 221 windows;
- electrical: 4 pins over Liberty's 320 ps of slew at SS in each mode, worst eco2_hold_79118884/A at 367.9 ps
  and _094756_/A1 at 332.4 ps;
- slack and rtl: each item met; each check failed only because its pending row (anthem_wve:slack,
  anthem_wve:rtl:registers) had nothing left under it, and commit cb51063 removes both rows;
- mutants (open): 23 of 30 caught, 17 of 20 in control logic, as on the pending row.

Slack from that run (ps; the sign-off run reports the worst slack of each mode and corner, and no
endpoint failed, so each TNS is 0):

==============  ==========  =========
mode, corner    setup WNS   hold WNS
==============  ==========  =========
func, SS        +9.8        +17.5
func, TT        +197.3      +12.8
func, FF        +249.9      +3.3
shift, SS       +1,051.6    +11.9
shift, TT       +1,448.1    +11.8
shift, FF       +1,661.2    +3.3
==============  ==========  =========

Passed among the rest: bench 17 of 17 (reads 16.0 clk_ck a line, the 2:1 mix 23.78), equiv 6 of 6, gatesim 24
of 24, crossings 9 of 9, clocks 22 of 22, sdc 22 of 22, coverage (lines 99.7%, branches 99.8%), power
60.4 mW and IR drop 1.16% (8.1 mV; both estimates, since the macro's model is typical only). Placed cells
78,766, 12,251 um2 of cells, 72.0% of the core with the macros by the sign-off run's count.

The project's own checks on that database: scan shift passed on all 16 chains (1,095 shift cycles), the
four-state reset simulation passed, the crossing report met all 8 groups, the cells are 100% LVT (the
specification's limit is 28% SLVT), utilization 71.4% of the core with the macros, verify turnaround 5 clk_ck
(the specification's bound is 8, the requirement's 12). The clock figures at SS missed 14:

=============================================  ===============  ========================
figure (target)                                final, 2 rounds  global route (t13)
=============================================  ===============  ========================
clk_ck insertion (<= 350), skew (<= 80)        293-348, 55.2    307-343, 36
clk_dfi insertion (<= 420), skew (<= 80)       300-368, 67.7    306-379, 73
clk_fe insertion (<= 420), skew (<= 80)        334-473, 139.1   336-461, 125
clk_ck to clk_dfi (within 80)                  -52.7..-15.3     -49.0..-12.2
clk_dfi to clk_ck                              28.1..52.4       30.3..51.6
clk_ck to clk_fe                               -69.5..-15.6     -95.0..-39.9
clk_fe to clk_ck                               29.5..73.9       26.7..78.3
fe port registers (380 +/- 40), mean           361-409, 382.5   364-407, 385
macro clock pins in -30..+5 ps (of 20)         8                8
misses                                         14               15
=============================================  ===============  ========================

The first round's delay stages brought clk_ck to clk_fe within 80 ps and kept clk_ck under 350 ps; clk_fe's
latest register (u_wbuf.g_address[49].stored_tag[6]) and the write clocks of data macros 1 and 7 (61.6 and
68.3 ps after their registers) are where clk_fe's tree misses.

The ECO's third round
---------------------

Commit 44a2e7f adds a third round, hold buffers at a 3 ps margin and slew drivers only, which also routes
again the nets of the violations that the round before it left, frees in each round the cells that the
round before it met DRT-1231 on, and lets each route take up to 16 passes. It ran in the same clone
(commit cb51063) from the second round's database by ``ECO_FROM_ROUND=3 make signoff
SIGNOFF_FLAGS=--record``: the ECO stage's stamp was stale for the changed scripts, so make ran the stage
again, which took rounds 1 and 2 from their saved databases (5_4_eco_r1.odb, and 5_4_eco_r2.odb, a copy of
the second round's 5_route.odb, since the second round had been the last) and ran round 3 alone. A run from
an empty build folder at this commit would run all three rounds with these scripts.

Its six find sessions read the same worst slacks as the sign-off run above (setup func SS +9.77 ps, hold FF
+3.27 ps), no hold endpoint under 3 ps, and 136 pins over 272 ps of slew at SS. The fix session sized two
slew drivers (_065882_ INVx1 to INVx3, place8262 BUFx6f to BUFx24), timed hold again through them and put 3
hold buffers at the one endpoint that fell under 3 ps, and rerouted 44 nets: those of the 5 changed cells,
of the 3 freed cells and of the 37 violations. Its first attempt met DRT-1231 on
u_frontend.entry_addr[3][20]/D, an untouched register, four minutes into the route; the second ran all 16
passes in 40.1 min at a peak of 34.0 GB, leaving 1,503, 475, 407, 150, 114, 94, 93, 22, 18, 18, 12, 11, 11, 1,
1 and 1 violations. The one left is a short on M2 between _037223_ (a net of 35 loads) and _039633_ at
(115.9, 148.95) um, in a cluster of AO221, OA211 and AND3 cells where the second round had left six of its 37
violations. The round took 61 minutes, 8 of them in the find sessions.

The sign-off run after three rounds
-----------------------------------

The same ``make`` chain took the third round's database to a final database and ``signoff run --record``:
**SIGNOFF FAIL**, 24 checks passed, failed only routing and lvs on the one short, and mutants open (23 of
30). The slew misses and the DRC markers of the run after two rounds are gone, and every slack item is met:

==============  ==========  =========
mode, corner    setup WNS   hold WNS
==============  ==========  =========
func, SS        +9.7        +17.4
func, TT        +197.2      +12.7
func, FF        +249.8      +3.3
shift, SS       +1,054.2    +11.7
shift, TT       +1,450.8    +11.7
shift, FF       +1,664.9    +3.3
==============  ==========  =========

No endpoint fails, so each TNS is 0. Worst signal slew 319.9 ps at SS (Liberty's 320), clock-pin slew at TT
58.3 ps (60), IR drop 1.16%, power 60.4 mW (both estimates), DRC 0 markers in the deck's 45 windows, 78,769
cells, 12,252 um2, 72.0% of the core with the macros by the sign-off run's count. That run's figures are
runs/signoff.csv (commit 881244d).

The own checks on that database: scan shift passed on all 16 chains, the four-state reset passed, the
crossing report met all 8 groups, 100% LVT, utilization 71.4% with the macros, verify turnaround 5 clk_ck.
The clock figures at SS missed 14, as after two rounds within 0.4 ps: clk_ck 293.3 to 348.5 ps (skew 55.2),
clk_dfi 300.3 to 368.0 ps (skew 67.7), clk_fe 333.4 to 472.4 ps (skew 138.9), the crossings clk_ck to clk_dfi
-52.7 to -15.4 ps, clk_dfi to clk_ck 28.2 to 52.5 ps, clk_ck to clk_fe -69.4 to -15.4 ps and clk_fe to clk_ck
29.3 to 73.9 ps, the front-end port registers 361.3 to 409.2 ps (mean 382.4; TT 264.2 to 308.6, mean 282.8;
FF 210.3 to 253.0, mean 227.5), and 8 of 20 macro clock pins in their window.

The ECO's hold buffers on that database (``make eco-hold-ends``, commit a8dfbae): 2,439, of which round 1's
1,413 end at 725 macro inputs, 341 scan inputs and 347 register data inputs (289 in the front end), round 2's
1,023 at 385 scan inputs, 374 front-end data inputs, 155 macro inputs and 109 other data inputs, and round
3's 3 at one write-buffer register. With the 4,295 of the hold repair after the tree, the block carries 6,734
hold buffers, 8.5% of its cells.

A fourth round, taken out
-------------------------

Commit 2bec66f added a fourth round, hold at 3 ps and slew drivers as in the third, whose route would also
take again the nets of every cell within 1.5 um of each violation left (macros' and clock nets excepted), to
give the router room around the short. It ran from the third round's database by ``ECO_FROM_ROUND=4``. Its
first start stopped in its find sessions when the machine's disk filled (``no space left on device``; old
build folders were removed), and the second ran: no hold endpoint under 3 ps, no slew driver to size, and the
nets of the 72 cells within reach (183 nets) and of the freed cells, 198 nets in all, routed again. Its
route met no DRT-1231 and ran its 16 passes in 61.1 minutes: 3,705, 1,030, 827, 399, 338, 217, 132, 98, 92,
57, 53, 42, 28, 21, 21 and 21 violations. Freeing the neighbourhood gave the router more to mend than the
third round's reroute and left more behind, so the chain was stopped before its final stage, commit 34438a0
takes the round out, and the third round's database stands: it was copied back to 5_route.odb and the ECO
stage's stamp written again by its own stamp line (the stage's inputs are again those of commit 44a2e7f).
The stopped final stage had emptied 6_1_fill.odb; its ORFS step (``do-6_1_fill``) wrote it again from the
restored database, and the final database, GDS and SPEF are those that the third round's chain wrote.

Release run and hand-off
------------------------

Pending rows for the short (routing and LVS) were added with its three attempts, and runs/signoff.csv was
taken from the run after three rounds (commit 881244d). ``make signoff SIGNOFF_FLAGS=--release`` at that
commit, in a checkout beside the locked limits with this run's build folder, every stage up to date by its
stamp, judged the same final database:

::

    SIGNOFF FAIL anthem_wve (not signed off): 26 passed; failed: mutants, routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

The lock (2 of 2) and the record (17 of 17 figures) passed; with ``--release`` the open rows fail, and the
three failed checks are exactly those rows. Its own checks repeated the figures above to the 0.1 ps. The
signoff run took 18.5 minutes at 8 cores, beside ``make handoff``, which wrote every view in 4 minutes.
``make abstract-check`` on those views first failed on three output arcs (the AHB outputs 24.7 and 28.1 ps
early at SS, dfi_wrdata_p0[3] 6.3 ps). The check had read each output's table at the 10 fF outside alone;
OpenSTA, reading the slow model under a one-instance top, adds the pin's own capacitance (8.6 fF on
ahb_hreadyout, 404.2 ps), so the check now does too (scripts/abstract_check.tcl), its selftest still failing
on crossed corners and on a model with a clock tree group. Read so, ahb_hreadyout is 6.1 ps early at SS and
7.8 ps at FF and ahb_hrdata[0] 5.8 ps at FF, still over the 5 ps tolerance, listed in signoff/pending and the
integration notes. The picture, the pin order
and the crossing report's table were written from the same database.

Share of wires kept
-------------------

Each round keeps the wires of every net whose pins did not change and routes the rest again (flow/eco_fix.tcl).
Counted from the fix sessions' FLW-0993 lines of the attempts that routed, against the signal and clock nets of
each round's database (read from 5_4_eco_r1.odb and 5_4_eco_r2.odb): round 1 routed 2,456 of 78,656 nets again
and kept 96.9% of them as they were, round 2 2,003 of 79,680 (97.5% kept) and round 3 44 (99.9% kept). New
nets, which had no wires before, are among those routed.
