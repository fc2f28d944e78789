Release 2.0 rebuilt from its tag
================================

Run 23 builds the tag 2.0 (commit 44099f4) from an empty build folder on a new machine, with ``make final``
at the flow's pinned threads (8, and 13 in the detailed route and the ECO's routes). Release 2.0's own database
was not kept, so this database is the nearest one to it, and the crossing report's new limit is judged on it.

Flow to the detailed route
--------------------------

Synthesis gave 68,016 cells and 11,991.6 um2, the same as run 22's. The placement was 66% of the core by the
flow's count. The hold repair after the tree inserted 4,465 buffers (run 22: 4,295):

==============  =================  ========
session         endpoints mended   buffers
==============  =================  ========
slow, func      801                1,724
slow, shift     493                499
fast, func      1,578              2,127
fast, shift     97                 115
==============  =================  ========

The global route had no overflow (1,361,956 of 3,222,866, 42.3%; run 22: 1,352,402) and 953,503 um of
wire. The detailed route ran its twelve passes in 1 h 51 min at a peak of 34.2 GB and left one violation,
where run 22's cleared every one:

::

    violation type: Short
        srcs: net:_039410_ net:VDD
        bbox = (116.0070, 150.9130) - (116.0100, 150.9470) on Layer M3

It lies 2 um from release 2.0's remaining short (115.93, 148.96 um), in the same cluster. Passes: 49,411,
12,593, 11,101, 1,432, 465, 167, 26, 25, 25, 1, 1 and 1 violations. The routed wire is 796,075 um with
1,036,993 vias.

Crossing report on the routed database
--------------------------------------

``make crossing-report`` on 5_3_fillcell.odb, before the ECO, with the report that now fails on a missed
group (commit 3717eda):

::

    FAIL missed clk_ck rise to clk_fe rise: setup 431.4 at SS, hold 2.4 at FF, skew -100.5..-42.0 at SS
    FAIL missed clk_dfi rise to clk_fe rise: setup 1247.5 at SS, hold -5.9 at FF, skew -58.4..-2.0 at SS
    crossing report: 8 groups, 2 missing their targets, 0 sections missing

It exits 1, where the report before that commit would have printed the same table and exited 0. In run 22
the crossing from clk_ck to clk_fe also missed at the global route, and the ECO's first round, with its delay
stages ahead of early crossing registers and its hold buffers, is the step that mends such misses.

The ECO's first round
---------------------

The first round's find sessions, on the routed database with extracted parasitics, one corner and one mode
each (hold margin 5 ps):

==============  ===============  ===============  =====================
session         setup WNS (ps)   hold WNS (ps)    hold endpoints < 5 ps
==============  ===============  ===============  =====================
func, slow      -7.64            -71.28           183
func, typical   +149.32          -68.37           472
func, fast      +220.67          -85.72           908
shift, slow     +1,038.15        -71.28           186
shift, typical  +1,359.70        -68.37           475
shift, fast     +1,530.33        -85.72           950
==============  ===============  ===============  =====================

Run 22's same sessions read setup +26.2 ps at SS and hold -62.0 ps at FF. 14 clock pins were over 55 ps at
the typical corner and 1,008 pins over 272 ps of slew at SS. The fix session gave 7 clock drivers a twin,
moved 5 clk_fe leaves and put 52 delay stages ahead of early crossing registers, split 107 nets over the
slew margin with 181 buffers and placed 2,204 hold buffers at 963 endpoints (run 22: 1,413 at 735), 2,445
cells new, resized or moved and 3,307 nets rerouted. Its route met DRT-1231 in three attempts, on
u_frontend.fe_rdata_data[147]/SE, u_wbuf.g_address[59].stored_tag[1]/SE and
u_frontend.g_line[5].stored3[59]/SE, each about 20 minutes in; the round frees those cells and starts again
from its input. The fourth attempt's route left 21,752, 5,171, 4,165, 1,365, 672,
473, 354, 272, 270 and 244 violations after its first ten passes, about 10 minutes a pass at first.

Not run
-------

This record was written while the first round's route was in its eleventh pass, so rounds 2 and 3, the
final stage, the sign-off run and the crossing report on a rebuilt final database were not run. The crossing
report's new limit was therefore judged on the routed database before the ECO only, where it failed as
above. Release 2.0's own final database, on which its crossing report met all eight groups
(doc/crossing_report.rst), was not kept, so the new limit was not run on it.
