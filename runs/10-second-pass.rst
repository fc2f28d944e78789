Run 10: the second full pass
============================

Run 10 starts from run 8's placement (``3_place.odb``, unchanged) and takes trial C of run 9
(runs/09-clock-tree-trials.rst) through the clock trees, hold repair, global and detailed routing, the ECO
stage, the final database, the GDS and the full sign-off run. Flow stages at 8 threads, detailed routing at
12.

Clock trees
-----------

The tree stage (``make cts``) now repairs setup only, both corners loaded, and hold follows in sessions of
one corner and one mode (``flow/cts_hold.tcl``), slow corner first:

=================  =========  ===========  ============  =========  =============
session            endpoints  worst (ps)   TNS (ns)      buffers    after (ps)
=================  =========  ===========  ============  =========  =============
slow, functional   2,048      -193.6       -39.7         4,521      +3.2
slow, shift        796        -62.7        -33.8         1,680      +14.6
fast, functional   2,778      -36.7        -1.5          3,738      +8.3
fast, shift        572        -11.2        -0.3          577        not legalized
=================  =========  ===========  ============  =========  =============

The hold margin is 5 ps; the functional sessions free ``scan_en`` so that shift paths are repaired under the
functional clocks too. The fast shift session's buffers could not all be legalized::

  [INFO DPL-0034] Detailed placement failed on the following 40 instances:
  [INFO DPL-0035]  u_frontend.g_line\[1\].stored2\[21\]$_DFF_P_
  [ERROR DPL-0036] Detailed placement failed.

so that session is left out of the stage (mk/flow.mk) and its misses, 11 ps at worst, are left to the ECO
stage. In all, 9,939 hold buffers against run 8's 10,050: the crossings into clk_fe still need most of them
at the slow corner, where clk_fe comes 145 to 190 ps after clk_ck.

Clock figures after the tree (slow corner, ``make clock-figures`` on ``4_1_tree.odb``):

==========================================  ==============  =========  =======
figure                                      run 10          target     verdict
==========================================  ==============  =========  =======
clk_ck insertion                            267 to 307 ps   350        met
clk_dfi insertion                           315 to 350 ps   420        met
clk_fe insertion                            411 to 476 ps   420        missed
skew in clk_ck / clk_dfi / clk_fe           41 / 35 / 66    80         met
skew clk_ck and clk_dfi crossings           -67 to 74 ps    80         met
skew clk_ck and clk_fe crossings            -189 to 188 ps  80         missed
clk_fe at the 1,083 front-end registers     432 to 464 ps   380 +/-40  missed
macro clock pins against their registers    -149 to +75 ps  -30 to +5  17 of 20 missed
==========================================  ==============  =========  =======

Global route
------------

A first try held back 40% of M2 and M3 (the platform holds back 25% on every layer) to thin the wiring the
detailed router has to clear. The first pass overflowed and 30 extra iterations did not clear it; the
router then dropped the non-default rule of a clock net and started again, and the try was stopped. With the
platform's 25% the route has no overflow::

  M2              450108        232466           51.65%             0 /  0 /  0
  M3              666867        439728           65.94%             0 /  0 /  0
  M4              512967        186191           36.30%             0 /  0 /  0
  M5              515504        247170           47.95%             0 /  0 /  0
  M6              351153         95469           27.19%             0 /  0 /  0
  M7              354883         81767           23.04%             0 /  0 /  0
  Total          2851482       1282791           44.99%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 888232 um

Its design repair buffered 61 nets for slew and then could not legalize 12 hold buffers in the south-east
corner of the core, where the front end's port buffers and their hold buffers crowd against two edges
(DPL-0036). ``flow/grt_pre.tcl`` widens the legalizer's search for this stage, and the stage then ended in
11 minutes. Its setup repair left 10 endpoints in the key-equation solver, worst -80.9 ps with its 10 ps
margin (slow corner, global-route parasitics). The worst path, from ``u_kes.update_phase`` to
``u_kes.delta[8]``, spends 78 and 54 ps in two long wires driven by an AO21x2 and an XNOR2x2 (slews of 153
and 207 ps); the ECO stage repairs setup again on extracted parasitics.

Detailed route
--------------

``make route`` at 12 threads, capped at 12 passes (mk/flow.mk), converged in ten:

=========  ==========  =========  ==============================
iteration  violations  minutes    note
=========  ==========  =========  ==============================
0          42,921      20
1          10,595      32
2          9,665       27
3          1,116       18
4          276         10
5          76          7
6          32          4          guides tiles
7          29          4          guides tiles
8          29          5          guides tiles
9          0           17         stubborn tiles, all 12 threads
=========  ==========  =========  ==============================

The last markers before the stubborn pass were shorts on M2 and end-of-line spacing on M2 to M4::

  [INFO DRT-0199]   Number of violations = 29.
  Viol/Layer          M2     M3     V3     M4     V4
  CutSpcTbl            0      0      2      0      2
  EOL                  1      1      0      1      0
  Metal Spacing        0      3      0      2      0
  Short                6      1      0      0      0
  eolKeepOut           3      3      0      4      0
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 23:31:35, elapsed time = 02:24:16, memory = 25807.65 (MB), peak = 30709.33 (MB)
  [INFO ANT-0002] Found 0 net violations.

2 hours 24 minutes against run 8's four and a half hours without an end, with 745,730 um of wire and
929,642 vias. The stubborn-tiles pass that cleared the last 29 markers ran on all threads, where run 8's
stalled on four. Peak memory 31 GB.

Timing of the routed database, and the ECO
------------------------------------------

``make eco`` first times the routed database in four sessions of one corner and one mode, with parasitics
extracted (``flow/eco_find.tcl``):

=============  ==========  ==========  =============  ================
session        setup (ps)  hold (ps)   hold TNS (ns)  endpoints < 3 ps
=============  ==========  ==========  =============  ================
func, slow     +42.2       -27.3       -0.24          32
func, fast     +88.3       -23.8       -1.82          407
shift, slow    +1,197.9    -22.9       -0.17          57
shift, fast    +1,901.2    -20.7       -4.28          483
=============  ==========  ==========  =============  ================

Setup at the slow corner is 123 ps better than the global route's estimate of the key-equation solver's
paths. The first runs of the ECO's repair script stopped on two faults of its own, both now mended: an
endpoint's key (pin and corner) was read as two arguments, and a macro's bus pin
(``u_macro/raddr_in[3]``) was looked up with its index escaped as part of the name.

The repair script (``flow/eco_fix.tcl``) then failed twice on the routed database:

- With each hold buffer placed at its endpoint's register, the parasitic update after the insertions
  legalized the design and found no site in the front end's line storage for 8 cells (DPL-0036, then
  EST-0104, inconsistent parasitics state).
- With the buffers placed by ``insert_buffer`` itself, 603 buffers went in at 522 endpoints (one left for
  lack of setup slack) and 1,099 nets were marked for rerouting, but the detailed route did not start from
  the routed wires: it assigned tracks afresh and counted 1,508,937 violations at 30% of its first pass, and
  was stopped.

So the final database of run 10 is the routed one without the ECO (mk/flow.mk), and its hold misses stand
in the sign-off run below. Why the router started afresh is not yet known; the session had extracted
parasitics and removed the fill before the edits, and the sign-off help notes that extraction drops the
router's patches, so the next try writes the database before extracting and keeps the route of every net
but the rerouted ones.

Final database, GDS and the full sign-off run
---------------------------------------------

``make final`` wrote ``6_final.odb`` and the GDS from the routed database in 4 minutes. ``make signoff
SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` ran the whole of ``signoff run`` (24 minutes), which wrote
runs/signoff.csv, and then the project's own checks::

  SIGNOFF FAIL anthem_wve (not signed off): 24 passed; failed: slack, clocks, electrical; open: mutants;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

By class (sign-off's figures; the macro's typical-only view makes every path through a macro an estimate):

==========================  =====================================================================================
class                       run 10
==========================  =====================================================================================
setup, func                 SS -111.6 ps (29 endpoints, TNS -0.456 ns), TT +54.5, FF +72.6
setup, shift                SS +797.3, TT +1,268.5, FF +1,519.5
hold, func                  SS -6.6 ps (6, TNS -0.021 ns), TT -24.4 (99, -0.735), FF -43.7 (316, -5.453)
hold, shift                 SS -4.9 ps (5, -0.015), TT -24.4 (70, -0.524), FF -43.7 (315, -4.911)
output hold, shift          SS -24.0 ps (13 AHB outputs), TT -25.2 (24), FF -26.5 (69)
electrical                  signal slew over 320 ps on 310 pins at SS (worst 524 ps), 118 at TT, 140 at FF
clocks                      clock-pin slew at TT up to 164.7 ps against 60 (119 pins); the dividers hang on the
                            pin's net, with no tree between, and stand 280 ps from the mean in shift (250)
routing                     0 router markers, no open or short; 745,731 um of wire, 929,642 vias
DRC                         0 violations in the 45 windows the deck ran on (of 221); 43,927 markers in 16 rules
                            that stock blocks break too, not judged
LVS                         pass (ASAP7 has no LVS deck: metal and vias traced to the cells' pins)
antenna                     not applicable (the kit has no antenna rules); the router's check found none
IR drop                     8.2 mV, 1.17% of the supply (limit 2% a rail), static, fed over the M9 pins
power                       59.2 mW on the workload, of which the macros 40.5 mW (an estimate)
gatesim, equiv, rtl         pass: 24 of 24 gate-level runs, equivalence to synthesis, and to the RTL (84 of
                            45,188 compare points by 20,000 random cycles)
structure, crossings        pass
bench, coverage             pass: 17 runs, 99.7% lines, 99.8% branches
mutants                     25 of 30 (26 needed, open), 20 of 20 control
==========================  =====================================================================================

The setup miss is the key-equation solver's path from ``update_phase`` to ``delta[8]``, which the global
route's estimate had at -81 ps and the ECO's own extraction at +42 ps with the nominal rules; sign-off's slow
corner uses maximum RC. The hold misses are those the ECO stage was to mend: the fast-corner shift session
left out of the tree stage (mk/flow.mk), the front-end writes into the macros, and the scan paths between
the write buffer's address registers. The AHB outputs' hold in shift mode comes from the hclk tree reaching
its registers about 150 ps before the mean clk_ck arrival there.

Own checks on the final database (``make own-checks``): scan shift passes on all 16 chains
(14,331 flops); the four-state reset simulation passes; the verify turnaround is 5 clk_ck (bound 8); SLVT
is 0% (limit 28%); cells and macros fill 66.7% of the core; the clock figures miss the clk_fe targets:

==========================================  ==============  =========  =======
figure (slow corner, extracted)             run 10 final    target     verdict
==========================================  ==============  =========  =======
clk_ck insertion                            261 to 306 ps   350        met
clk_dfi insertion                           309 to 352 ps   420        met
clk_fe insertion                            406 to 507 ps   420        missed
skew in clk_ck / clk_dfi / clk_fe           45 / 44 / 101   80         clk_fe missed
skew clk_ck and clk_dfi crossings           -68 to 72 ps    80         met
skew clk_ck and clk_fe crossings            -236 to 240 ps  80         missed
clk_fe at the 1,083 front-end registers     419 to 507 ps   380 +/-40  missed (mean 455)
macro clock pins against their registers    -169 to +66 ps  -30 to +5  18 of 20 missed
==========================================  ==============  =========  =======

The crossing report is runs/10-crossing-report.rst.
