Runs
====

Each row is one run of the flow on the complete RTL, at 8 threads. Timing is from the placed database with
ideal clocks and placement parasitics: setup at the slow corner and hold at the fast corner, both before
any timing repair. Overflow is that of the global route of the placed design, and the area is the placed
cell and macro area with its share of the core. Runs that decided something have a record, and so does the test of the floorplan check (`<06-floorplan-check.rst>`_).
The bench's run of channel resets among spaced reads, which is no run of the flow, has its record in
`<bench-resets-spaced.rst>`_.

====  ===============  ==========  ============  ==========  ========  =====  ===================  =============================
run   stage reached    WNS (ps)    TNS (ns)      hold (ps)   overflow  DRC    area                 record
====  ===============  ==========  ============  ==========  ========  =====  ===================  =============================
1     place            -718.9      -3278.3       -11.3       not run   --     12,307 um2, 60%      `<01-place-scan-enable.rst>`_
2     global route     +53.3       0             -13.9       0         --     12,267 um2, 60%      `<05-global-route.rst>`_
3     place (failed)   --          --            --          not run   --     --                   `<04-place-region-sites.rst>`_
4     global route     +56.0       0             -9.0        0         --     12,474 um2, 61%      `<05-global-route.rst>`_
5     clock tree       --          --            -382.1      not run   --     --                   `<07-clock-tree.rst>`_
6     clock tree       --          --            --          not run   --     --                   `<07-clock-tree.rst>`_
7     clock tree       --          --            -217.0      not run   --     +4.4% in repair      `<07-clock-tree.rst>`_
8     detailed route   +8.8        0             -18.8       0         4      73,509 cells         `<08-route.rst>`_
9     clock tree       --          --            --          not run   --     --                   `<09-clock-tree-trials.rst>`_
10    sign-off run     -111.6      -0.46         -43.7       0         0      73,528 cells, 66.7%  `<10-second-pass.rst>`_
11    global route     -31.9       -0.03         --          0         --     68,077 cells, 64.8%  `<11-third-pass.rst>`_
12    sign-off run     -30.8       -0.03         -9.2        0         0      68,661 cells, 65.0%  `<12-fourth-pass.rst>`_
13    sign-off run     -30.7       -0.03         -47.3       0         0      69,431 cells, 65.4%  `<13-eco-rounds.rst>`_
14    sign-off run     -29.2       -0.03         -5.8        0         0      69,831 cells, 65.4%  `<14-eco-leaves.rst>`_
15    sign-off run     -30.5       -0.03         -16.9       0         0      69,979 cells, 65.5%  `<15-eco-crossing.rst>`_
16    sign-off run     -30.8       -0.03         +1.2        0         0      71,179 cells, 66.0%  `<16-eco-delay-stages.rst>`_
17    sign-off run     -31.7       -0.03         -2.5        0         0      71,180 cells, 66.0%  `<17-eco-clock-twin.rst>`_
18    clock tree       --          --            --          0         --     --                   `<18-tree-stage.rst>`_
19    global route     -26.6       -1.70         --          0         --     76,283 cells, 70.5%  `<18-tree-stage.rst>`_
20    global route     -16.9       -1.72         --          0         --     75,966 cells, 70.7%  `<20-revised-rtl.rst>`_
21    sign-off run     -18.3       -0.02         -98.7       0         205    76,680 cells, 71.4%  `<21-layer-shares.rst>`_
22    sign-off run     +9.7        0             +3.3        0         1      78,769 cells, 72.0%  `<22-empty-build.rst>`_
23    detailed route   -7.6        --            -85.7       0         1      --                   `<23-tag-rebuild.rst>`_
24    detailed route   -9.6        --            -54.9       0         58     --                   `<24-tag-rebuild-second.rst>`_
====  ===============  ==========  ============  ==========  ========  =====  ===================  =============================

Runs 5 to 8 start from the placement of the current RTL (rst_ck and rst_dfi captured at unshared edges) and
build the clock trees; their timing columns are after the tree: run 5 and run 7 give the hold repair's own
worst figure with both corners loaded, where it stopped, and run 8 the figures of sessions of one corner
after the tree stage (setup at the slow corner, hold at the worse corner). Run 6 built trees alone, without
repair. Run 8 went on through global and detailed routing; its DRC column is the router's own count of violations
in its thirteenth iteration, still running, and its crossing report is `<08-crossing-report.rst>`_.

Run 9 is a set of clock-tree trials on run 8's placement, with the clock figures of each in its record.
Run 10 starts from the same placement and is timed by the full sign-off run on its final database, with
extracted parasitics: WNS and TNS are setup at the slow corner, hold the worst of every mode and corner (the
fast corner), and DRC the sign-off deck's count; its crossing report is `<10-crossing-report.rst>`_.
runs/signoff.csv holds the main figures of that run, written by ``make signoff SIGNOFF_FLAGS=--record``
(``signoff run --record``), against which later runs are compared.

DRC is not run before detailed routing. The hold misses are all clk_fe endpoints at a few picoseconds, left
to the repair after the clock tree. Run 2 kept ``scan_en`` out of the design repair, so it had no
buffer tree. Run 4 is the current database.

Run 11 starts from a new placement of the RTL with the solver's operand registered, and its detailed route was
stopped in its second pass (first pass 38 minutes, 76,685 violations). Its WNS and TNS are
setup at the slow corner after the global route's repair, with the global route's parasitics; hold was
repaired after the tree in sessions of one corner and mode and is not timed again before the routed
database; overflow is the global route's after 20% of each layer was held back (41 edges at the platform's
25%, in a first try). Its records are `<11-timing-correlation.rst>`_ (the flow's timing against sign-off's),
`<11-clock-trees.rst>`_ (the trees and their trials) and `<11-delayed-clock.rst>`_ (the delayed-clock
simulation).

Run 12 takes run 11's placement and trees (their stamps up to date) through a new global route, with the
clock rule taken off the nets that clock gates drive, a detailed route that converged in 71 minutes, the ECO
stage (its route clean in a second session after DRT-1231 ended the first), the final database and the full
sign-off run, made from a clean checkout as the release run. Its columns are that run's, as for run 10; its
record is `<12-fourth-pass.rst>`_, and its crossing report is doc/crossing_report.rst.

Run 13 takes run 12's detailed route through an ECO stage of two rounds, which also split slew nets and
loaded clock stages, then the final database and the full sign-off run; its columns are that run's, as for
run 12. Its hold was far worse than run 12's, so its change was reverted and run 12's release database
stays the best; the record gives the causes, `<13-eco-rounds.rst>`_.

Run 14 takes run 12's detailed route through the ECO stage of two rounds again, with run 13's lessons: clock
twins at leaf stages only, slew nets split by buffers at their far load groups, and a last round of hold
buffers alone; then the final database and the full sign-off run, whose columns these are, as for run 12.
It is better than run 12 in every sign-off figure and worse in clk_fe's latest register and skew; it is
release 1.1, and its record is `<14-eco-leaves.rst>`_.

Run 15 takes run 12's detailed route through the ECO stage once more, with a crossing step in its first
round (clk_fe's late clock stages moved for the crossing skew), driver sizing for slew and a margin of 8 ps in
its last round, and at most two clock twins on a net; then the final database and the full sign-off run,
whose columns these are. Against run 14 it misses one crossing group fewer and gains on clk_fe's insertion
and skew, the front-end port window, the worst slew and hold at SS and TT, and loses on hold at FF, which
the last round's sizing caused on one macro pin; its record is `<15-eco-crossing.rst>`_.

Run 16 takes run 12's detailed route through the ECO stage with delay stages ahead of crossing registers that
come early, leaf moves held to their own clock at a wider reach, a buffer behind slew drivers with no larger
size and the hold of sized paths timed again in the last round; then the final database and the full
sign-off run, whose columns these are. Against run 15 it meets every crossing-report group, hold at every
corner, signal slew and the front-end port window, and misses the clock-pin slew bar on one pin and clk_ck's
insertion figure. It is release 1.2, and its record is `<16-eco-delay-stages.rst>`_.

Run 17 reuses run 16's two ECO rounds and adds a clock-twin step for the one register over the clock-pin
slew bar; then the final database and the full sign-off run, whose columns these are. Against run 16 it
meets the clock-pin slew bar and misses hold at FF by 2.5 ps on one scan input behind a clock gate of the
leaf net that the twin joined. A third round after the twin mended that endpoint but its slew sizing made new
misses, and it was taken out. It is release 1.3, its record is `<17-eco-clock-twin.rst>`_, and its crossing
report is doc/crossing_report.rst.

Run 18 is a set of tree trials on run 17's placed database, each tree built alone and routed globally
without repair, with the clock figures at both points in its record; its overflow is that of those global
routes. It also gives run 17's hold repair after the tree by cause.

Run 19 is the revised RTL's first pass (release 2.0's write buffer, the pass at commit 9c39b25's RTL) through
synthesis, placement, the tree with the settings of run 18 and the global route with its repair. Its WNS and
TNS are the global route's repair figures at the slow corner (worst at scan_out[6]), and its clock figures
are in run 18's record. It was not routed further.

Run 20 takes the revised RTL from an empty build folder by ``make signoff``. Its global route holds back 10%
of each layer, after 20% and 15% overflowed at the west macro column's north end, and its WNS and TNS are
the global route's repair figures at the slow corner (worst at u_decoder.u_chien.flags[8]). Its detailed
route was stopped in its fourth pass. Its record gives the clock figures at the tree stage and the global
route and the tree trials on its placement.

Run 21 routes run 20's tree-stage database again with the global route's shares set by layer (20% on M2
and M3), through the detailed route, which ended at its cap with 256 violations. Its ECO was not run; its
columns are those of a trial sign-off run on the routed database taken as it is to a final database, so
hold is unrepaired and DRC counts the router's leftovers. Its record also holds trial t12, a trunk of
repeaters for clk_fe.

Run 22 takes the revised RTL from an empty build folder again, with the ready queue's slot array kept as one
register per entry in synthesis (the rtl check's pairing) and, from trial t13 on its placement, four clk_ck
delay stages in place of two. Its columns are those of its sign-off run after the ECO's three rounds
(release 2.0): setup at SS, hold at FF, and DRC the router's count (one short, which LVS finds too; the deck
itself found none). On its global route it had setup at +75.5 ps and 76,077 cells (70.4%), and its detailed
route ended with no violation after thirteen passes; the ECO's rounds left 8, 37 and 1.

Run 23 builds the tag 2.0 from an empty build folder, since release 2.0's database was not kept. Its timing
columns are those of the ECO's first find sessions on the routed database (extracted parasitics, setup at
SS and hold at FF, before any ECO repair), and its DRC column the detailed route's count, one short on M3.
Its ECO was still in the first round when its record was written.

Run 24 builds the tag 2.0 from an empty build folder a second time, on a new machine, and its columns are
read the same way as run 23's. It did not repeat run 23 from the hold repair after the tree on, and its
detailed route left 58 violations. Its ECO's first round met DRT-1231 once and did not end.
