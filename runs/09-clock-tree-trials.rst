Clock tree trials before the second full pass
=============================================

Run 9 is a set of trials of the clock-tree stage on the placement of run 8 (``3_place.odb``, unchanged),
each in a build folder of its own at 3 or 4 threads. The figures are those of ``make clock-figures`` on each
trial's ``4_1_tree.odb`` (the trees as built, before timing repair; placement parasitics, clock wires as M5)
at the slow corner, where the limits apply. Hold was first analysed on run 8's tree, one corner loaded.

Where run 8's hold buffers went
-------------------------------

On run 8's ``4_1_tree.odb`` at the fast corner, with the functional constraints and ``scan_en`` free as in the
flow, 2,557 endpoints missed hold before repair; with the shift constraints, 2,786. By launch and capture
clock, the largest groups:

=========================  ===================  =========  =========  ==========
mode                       group                endpoints  TNS (ns)   worst (ps)
=========================  ===================  =========  =========  ==========
func                       clk_ck to clk_fe D   190        -15.2      -121.6
func                       clk_dfi to clk_fe D  84         -5.3       -98.1
func                       clk_pt port inputs   288        -5.5       -22.8
func                       clk_fe port inputs   579        -4.9       -31.1
func                       clk_fe shift (SI)    851        -3.1       -33.3
shift                      port inputs          1,192      -74.6      -92.9
shift                      register D           292        -13.4      -89.8
shift                      shift (SI)           1,069      -4.1       -119.9
=========================  ===================  =========  =========  ==========

The crossing misses follow from clk_fe reaching its registers about 200 ps after clk_ck at the slow corner.
The clock path of a clk_fe register (slow corner) showed why: the clk_fe mux stood at x = 100 um, beside its
tree's sinks, not beside its divider at the clk_ck pin where the stage had put it, so the inverter after the
divider drove 17.7 fF of wire to the mux (76 ps slew, 24 ps of wire and a slow mux input); and the tree builder
padded the clk_fe register branch with five delay buffers (88 ps) to match the branch through the clock
gates. In shift mode the pass-through mux, on a leaf of the clk_ck tree, put the pass-through registers
about 165 ps after the rest, and all 1,192 functional inputs have a hold requirement against the mean clk_ck
arrival there.

Trials
------

====  ==================================================  ===========  ===========  ===========  =============  =============
 id   change                                              clk_ck       clk_dfi      clk_fe       clk_ck to      clk_fe at
                                                          (ps)         (ps)         (ps)         clk_fe skew    fe ports
====  ==================================================  ===========  ===========  ===========  =============  =============
 8    run 8, for comparison                               290 to 330   347 to 407   471 to 536   up to 264      490 to 523
 A    an inverter of its own for each mux's divided        290 to 330   356 to 416   478 to 543   -233 to 231    497 to 530
      input
 B    A, with the pass-through mux on the clk_ck root     310 to 361   356 to 398   479 to 545   -220 to 217    499 to 531
      net and the macro buffers at their tree net
 C    A, the muxes and dividers locked at the pin, and    279 to 331   308 to 344   406 to 472   -178 to 175    426 to 458
      the pass-through mux fed by a buffer at the pin
 B'   B with ``-no_insertion_delay``                      --           --           --           --             --
 D    C with ``CTS_CLUSTER_SIZE = 40``                    266 to 306   298 to 331   412 to 476   -193 to 188    426 to 463
 E    D with ``CTS_CLUSTER_DIAMETER = 100``               266 to 306   299 to 354   412 to 476   -193 to 188    426 to 463
====  ==================================================  ===========  ===========  ===========  =============  =============

The skew column is the worst launch-less-capture skew of the clk_ck-to-clk_fe and clk_fe-to-clk_ck crossing
registers. ``-delay_buffer_derate`` 0.5 and 0 were tried as well and changed nothing: the stage inserted
the same 29 and 16 delay buffers. B' was stopped in repair, where it found 5,280 endpoints with hold misses
against 2,417 for A (both with the two-corner repair of run 8), since the branches through the clock gates were no longer balanced against the rest.

Trial A did not move clk_fe because the mux itself was not where the stage had put it: the tree builder
moves each bypass mux towards its tree's sinks. Trial B's root net carried the 120 um wire to the
pass-through mux, which slowed the whole clk_ck tree by about 25 ps. Trial C locks the cells at the pin once
legalized, and feeds the pass-through mux through a BUFx12f at the pin: clk_fe came 71 ps earlier, clk_dfi 40
ps earlier, and both clk_dfi crossings fell within the 80 ps target. Larger sink clusters (D, E) made clk_ck
earlier and clk_fe no earlier, so they widened the crossing skew and were dropped.

The second pass (run 10, `<10-second-pass.rst>`_) takes trial C. Its remaining gap is the branch through
the clock gates of clk_fe, about 90 ps longer than the free branch, which the free branch is padded to
match; and the macros' clock pins, fed from the nearest net that drives leaf buffers, still land 150 ps
ahead to 75 ps behind their registers, since that net can sit high in the tree.

Trial F, made while run 10 was routing and not adopted: each macro clock pin fed from the parent net of the
leaf buffers that clock most of the free registers it exchanges data with (traced through up to eight levels
of logic), rather than from the nearest net that drives leaf buffers. Those nets lie 5 to 150 um from the
macros, and one BUFx12f driving that wire put every macro clock pin late, write clocks 13 to 83 ps and read
clocks 45 to 188 ps behind their registers (slow corner), against -149 to +75 ps for trial C. A pin fed
from a net that far needs a buffer chain of its own, started a level earlier in the tree.
