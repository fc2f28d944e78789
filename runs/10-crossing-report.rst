Run 10: the crossing report on the final database
=================================================

Every timing path between clk_ck, clk_dfi and clk_fe on run 10's final database (``6_final.odb``),
functional mode, parasitics extracted, one corner a session. Made by ``make crossing-report`` within
``make signoff`` (scripts/crossing_report.tcl); the table below is its generated rst output, copied
unchanged. The macros' clock pins are counted as crossing registers; no path between the three clocks starts
or ends at a macro, since each macro's write port is on clk_fe and its read port on clk_dfi.

Times in ps. Edges are the launch and capture edge times that the timer pairs for setup at the slow corner
and for hold at the fast corner. Skew is the launch clock arrival less the capture clock arrival over the
register pairs. A group meets its targets with both slacks at least 0 and the skew at the slow corner within
80 ps either way.

======= ==== ======= ==== ================ ============= ===== ========= ========= ======== ======= ============== ============= =======
launch  edge capture edge setup edges SS   hold edges FF paths at macros endpoints setup SS hold FF skew SS        skew FF       targets
======= ==== ======= ==== ================ ============= ===== ========= ========= ======== ======= ============== ============= =======
clk_ck  fall clk_dfi rise 1249.5 to 1666.0 416.5 to 0.0  1     0         1         270.7    391.5   -25.4..-25.4   -9.2..-9.2    met
clk_ck  rise clk_dfi rise 833.0 to 1666.0  0.0 to 0.0    68    0         67        514.7    14.2    -68.3..-29.9   -41.4..-13.7  met
clk_ck  rise clk_fe  rise 2499.0 to 3332.0 0.0 to 0.0    190   0         190       372.8    -35.5   -235.9..-132.3 -165.3..-70.5 missed
clk_dfi rise clk_ck  rise 0.0 to 833.0     0.0 to 0.0    147   0         147       511.3    30.0    36.8..71.7     17.1..43.8    met
clk_dfi fall clk_fe  rise 2499.0 to 3332.0 833.0 to 0.0  1     0         1         687.2    763.9   -83.2..-83.2   -44.7..-44.7  missed
clk_dfi rise clk_fe  rise 1666.0 to 3332.0 0.0 to 0.0    84    0         84        1233.2   -32.4   -184.0..-100.2 -136.0..-55.6 missed
clk_fe  rise clk_ck  rise 0.0 to 833.0     0.0 to 0.0    538   0         538       143.4    92.2    159.6..240.3   90.6..169.8   missed
clk_fe  rise clk_dfi rise 0.0 to 1666.0    0.0 to 0.0    90    0         90        917.6    111.4   99.4..186.3    55.5..138.2   missed
======= ==== ======= ==== ================ ============= ===== ========= ========= ======== ======= ============== ============= =======

Setup at the slow corner is positive in every group. Hold at the fast corner misses in two groups, the
crossings from clk_ck (-35.5 ps) and from clk_dfi (-32.4 ps) into clk_fe: the final database has no ECO, and
the hold repair after the tree ran on placement parasitics. Five of the eight groups miss the 80 ps skew
target: clk_fe reaches its registers 132 to 240 ps after clk_ck at the slow corner (the branch through
clk_fe's clock gates, runs/09-clock-tree-trials.rst). Both clk_dfi groups with clk_ck are within it, since
run 10's dividers and muxes stay locked beside the clk_ck pin. The two single paths with a falling edge are
the scan chains' lockup latches.
