Third full pass
===============

Run 11 takes the block from the RTL through new clock trees and a global route with sign-off's margins to
detailed routing. Its inputs differ from run 10's in four ways: the key-equation solver's multiplier operand
is registered a cycle ahead (commit 630da56), the flow's timing is correlated with sign-off's
(`<11-timing-correlation.rst>`_), the trees are built to target latencies (`<11-clock-trees.rst>`_), and
the ECO stage sits in the chain between detailed route and the final database. All stages ran at 8 threads,
detailed routing at 12.

Placement
---------

Synthesis and placement took 2 and 8 minutes. With ideal clocks and placement parasitics the placed design
meets setup at the slow corner: clk_ck +40.3 ps, against -4.2 ps on the solver's path before the RTL change.

Clock trees and hold
--------------------

The tree stage took 4 minutes with its four hold sessions. Its figures, the trials that led to it and the
hold repair by group are in `<11-clock-trees.rst>`_.

=============================  ================  ================
after the tree                 run 10            run 11
=============================  ================  ================
hold buffers                   9,939             4,364
clock gates                    142               566 (424 clones)
cells (no taps or fill)        73,528 (final)    68,077 (global route)
cells and macros in the core   66.7% (final)     64.8% (global route)
=============================  ================  ================

Global route
------------

The first global route left 41 overflowing edges after its 30 passes and 30 more, ``[ERROR GRT-0116] Global
routing finished with congestion`` (M4 19, M6 14, M2 6, M3 1, M5 1), and stopped. The platform holds back 25%
of every layer; the tool's own hint was 18%:

::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%

With 20% held back (flow/grt_pre.tcl, and the ECO's incremental route likewise) the second try routed with
no overflow in 15 extra passes, 896,136 um of wire (run 10: 888,232 um). Its repair, now with sign-off's
margins (slew and capacitance 20%, setup 40 ps), mended 255 slew and 31 capacitance violations with 654
buffers and 37 resized cells, and left setup at one endpoint of 23:

::

    [INFO RSZ-0094] Found 23 endpoints with setup violations.
        final |       0 |      19 |       10 |      0 |     3 |    +0.0% |  -31.938 |    -1669.5 |      -31.9 |      1 | u_clkgen.phy_sync_pin$_DFF_P_/D

The solver's paths, -76.8 ps at run 10's global route, no longer appear. phy_sync's input budget is 667 ps
of the 833 ps period at the mean clock arrival, and the hold buffers that the fast corner asks of it at the
pin register take the rest.

Detailed route
--------------

Detailed routing started at 19:09 at 12 threads with a cap of 12 passes. Its first pass took 37 min 49 s and
left 76,685 violations, against 20 min 14 s and 42,921 in run 10:

::

    [INFO DRT-0199]   Number of violations = 76685.
    [INFO DRT-0267] cpu time = 07:09:02, elapsed time = 00:37:49, memory = 22659.57 (MB), peak = 25594.17 (MB)

Run 10 took 2 h 24 min in all, with its second and third passes the longest. At nearly twice that pace the
route would have ended after this session had to land its work, with no time left for the ECO and sign-off,
so it was stopped in its second pass. Two causes are likely and neither is proven yet. The 20% margin lets
global routing put more wires in each tile than the platform's 25%, and the 424 gate clones add as many clock
nets, each with the tree's non-default rule of double spacing in the front end; when the global route runs
short of room it drops that rule on clone nets one by one (GRT-0273). A global route at the platform's 25%
that accepts its 41 overflowing edges (``-allow_congestion``) was run for comparison in a folder of its own;
it gives the same first route (41 edges, 919,918 um) and repairs 300 slew and 36 capacitance violations with
771 buffers, and it also drops the rule on clone nets once the repair's changes are routed again; its
incremental route after the repair had not ended after an hour. A tree built with the rule on its root
nets only (``-apply_ndr root_only``), global-routed at 25%, still stopped with 41 overflowing edges (M2 10,
M4 19, M6 12; 918,990 um), so the rule on the clone nets is not what fills those edges. Its congestion report
puts 28 of its 30 reported edges in the strips above and below the macro columns: 20 at x = 70 to 75 um (13
near the south edge, 7 near the north) and 8 at x = 95 um near the north edge, where the east-west wires that
the columns block pass around them. A global route that holds back 10% only in those two strips and 25% elsewhere was
started and still had overflow after 15 extra passes when it was stopped for this session's landing; its
result is not known.

ECO on run 10's routed database
-------------------------------

The ECO stage was tried on run 10's routed database while run 11 was placed. Its four find sessions,
reading their extraction back, gave sign-off's figures (func at SS -111.64 ps, func at FF hold -43.66 ps, 338
endpoints below 3 ps at FF in func and 594 in shift). The fix session inserted 1,166 hold buffers at 630
endpoints (1,182 cells new, resized or moved, 1,830 nets rerouted) and sized 21 cells for setup. Its detailed
route, given the SPEF of the find sessions rather than an extraction of its own, kept the routed wires: 0
violations in the first 20% of the first pass, 10,812 at 90%, against 1,508,937 at 30% in run 10's try. It
then stopped after 45 minutes at 4 threads:

::

    [ERROR DRT-1231] Pin u_frontend.g_line\[3\].stored1\[138\]$_DFF_P_/SE does not have access point

The register was not touched by the ECO; a new buffer beside it took the access. The router raises the error
with its number alone, so the stage now tees the router's messages to a file (logs/5_4_eco_route.log), takes
the pin from there, takes up the nets of that cell and routes again, up to four times. On the same database,
at 10 threads, the retry did what it should:

::

    [WARNING FLW-0998] ECO route, attempt 1: no access to u_frontend.g_line\[3\].stored1\[138\]$_DFF_P_/SE, 5 of its nets rerouted
    [INFO DRT-0199]   Number of violations = 59530.

The second attempt passed the register, but its first pass ended with 59,530 violations, more than run 10's
full route had after its own first pass; the first attempt's unfinished route stays in the database, so the
share of wires kept is lost once the error has occurred. It was in its second pass when this session landed
its work. Keeping new buffers a site away from their neighbours (placement padding on the new cells alone)
should avoid the error in the first place, and has not been tried.

What was not done
-----------------

Run 11 has no routed database, so neither the ECO stage nor sign-off has run on it, and no figure of this
record comes from extracted parasitics but the correlation's. The hold buffers after the tree are 4,364, not the few hundred hoped for:
the macros' write pins, the pass-through inputs and the shift paths between clock-gate clones need them
whatever the trees do (`<11-clock-trees.rst>`_).
