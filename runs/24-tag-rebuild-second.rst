Release 2.0 rebuilt from its tag, second time
=============================================

Run 24 builds the tag 2.0 (commit 44099f4) from an empty build folder again, on a new machine of the same
kind as run 23's, with ``make final`` at the flow's pinned threads (8, and 13 in the detailed route and the
ECO's routes) and nothing else running beside it. Neither release 2.0's own database nor run 23's was kept.
The run's purpose was a final database of the tag for the crossing report's new limit, which fails on any
group that misses its targets (commit 3717eda).

The rebuild does not repeat run 23
----------------------------------

Synthesis again gave the netlist of runs 22 and 23. From the tree stage on, the figures part:

===============================  =====================  =====================
figure                           run 23                 run 24
===============================  =====================  =====================
hold buffers after the tree      4,465                  4,469
  slow, func                     1,724 at 801 ends      1,724 at 803 ends
  slow, shift                    499 at 493 ends        499 at 493 ends
  fast, func                     2,127 at 1,578 ends    2,117 at 1,579 ends
  fast, shift                    115 at 97 ends         129 at 109 ends
global route demand              1,361,956 (42.3%)      1,359,786 (42.2%)
global route wire                953,503 um             951,062 um
detailed route, 12 passes        1 h 51 min             2 h 56 min
violations left by the route     1                      58
routed wire                      796,075 um             795,576 um
vias                             1,036,993              1,036,777
===============================  =====================  =====================

Which stage first parts was not found: run 23's intermediate databases were not kept, so only the figures
in its record could be compared, and the first of those that differ is the hold repair after the tree. The
README's statement that the fixed routing thread count makes a rerun repeat therefore holds at most for a
rerun from the same database; a build of the same commit from an empty folder did not repeat here.

The detailed route's passes left 48,971, 12,763, 10,638, 1,521, 471, 209, 129, 128, 116, 94, 80, 77 and
58 violations (the router reports its first pass and twelve more). 57 of the 58 lie in x = 110 to 122 um,
y = 142 to 156 um, the cluster where release 2.0's remaining short and run 23's lie; the other is on M3 at
(78.2, 81.8) um. By kind: 24 end-of-line keep-outs, 13 shorts, 6 metal spacings, 6 end-of-line spacings,
5 cut spacings and 4 rechecks. The route's peak was 31.4 GB.

Crossing report on the routed database
--------------------------------------

``make crossing-report`` at commit b5c5750 on 5_3_fillcell.odb, before the ECO, took 2 min 35 s and exits 1:

::

    FAIL missed clk_ck rise to clk_fe rise: setup 433.5 at SS, hold -6.8 at FF, skew -109.8..-47.3 at SS
    FAIL missed clk_dfi rise to clk_fe rise: setup 1248.5 at SS, hold -6.1 at FF, skew -55.8..-6.3 at SS
    FAIL missed clk_fe rise to clk_ck rise: setup 360.9 at SS, hold 31.4 at FF, skew 37.4..86.3 at SS
    crossing report: 8 groups, 3 missing their targets, 0 sections missing

Run 23's routed database missed the first two groups (skew -100.5 ps, hold -5.9 ps at FF); run 24's misses
a third, from clk_fe to clk_ck, by a skew of 86.3 ps. These are the misses that the ECO's first round is
meant to mend, and the report on the routed database judges the route, not the release.

The ECO's first round
---------------------

The first round's find sessions, on the routed database with extracted parasitics, one corner and one mode
each (hold margin 5 ps):

==============  ===============  ===============  =====================
session         setup WNS (ps)   hold WNS (ps)    hold endpoints < 5 ps
==============  ===============  ===============  =====================
func, slow      -9.55            -42.25           31
func, typical   +182.71          -48.28           96
func, fast      +251.44          -54.89           479
shift, slow     +991.72          -42.25           36
shift, typical  +1,352.51        -48.28           94
shift, fast     +1,553.14        -54.89           478
==============  ===============  ===============  =====================

Run 23's same sessions read setup -7.64 ps at SS and hold -85.72 ps at FF. 21 clock pins were over 55 ps at
the typical corner, 813 pins over 272 ps of slew at SS, and 3,533 clock sinks later than their limit at SS.
The fix session gave 9 clock drivers a twin, moved 4 leaves and put 40 delay stages ahead of early crossing
registers, split 104 nets over the slew margin with 166 buffers and placed 794 hold buffers at 514
endpoints (run 23: 2,204 at 963): 1,010 cells new, resized or moved, and 1,715 nets rerouted, among them
33 more nets of the 58 violations that the route left.

Not run
-------

The first round's route met DRT-1231 on u_sched.queue_addr[6][20]/SE about 12 minutes in; the round freed
that cell and started again from its input, and the build was stopped during that second attempt, so the
first round did not end. Rounds 2 and 3, the final stage, the sign-off run and the crossing report on a
rebuilt final database were not run. The detailed route alone took 2 h 56 min here, and the whole build,
about 7 h in run 23 and longer here, is longer than the time between a start from an empty folder and the
commit of this record. The crossing report's new limit was therefore judged on run 24's routed database
before the ECO only, where it failed as above.
