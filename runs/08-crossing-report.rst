Run 8: the first crossing report
================================

Every timing path between clk_ck, clk_dfi and clk_fe on run 8's global-routed database (``5_1_grt.odb``),
functional mode, parasitics from the global route, one corner a session. Made by ``make crossing-report
FIGURES_ODB=build/flow/results/5_1_grt.odb`` (scripts/crossing_report.tcl); the table below is its
generated rst output, copied unchanged. The macros' clock pins are counted as crossing registers; no path
between the three clocks starts or ends at a macro, since each macro's write port is on clk_fe and its read
port on clk_dfi.

Times in ps. Edges are the launch and capture edge times that the timer pairs for setup at the slow corner
and for hold at the fast corner. Skew is the launch clock arrival less the capture clock arrival over the
register pairs. A group meets its targets with both slacks at least 0 and the skew at the slow corner within
80 ps either way.

======= ==== ======= ==== ================ ============= ===== ========= ========= ======== ======= ============== ============= =======
launch  edge capture edge setup edges SS   hold edges FF paths at macros endpoints setup SS hold FF skew SS        skew FF       targets
======= ==== ======= ==== ================ ============= ===== ========= ========= ======== ======= ============== ============= =======
clk_ck  fall clk_dfi rise 1249.5 to 1666.0 416.5 to 0.0  1     0         1         301.6    373.5   -63.0..-63.0   -26.5..-26.5  met
clk_ck  rise clk_dfi rise 833.0 to 1666.0  0.0 to 0.0    68    0         67        241.8    91.3    -132.9..-54.0  -86.6..-22.3  missed
clk_ck  rise clk_fe  rise 2499.0 to 3332.0 0.0 to 0.0    190   0         190       102.2    85.9    -257.3..-169.8 -165.6..-83.8 missed
clk_dfi rise clk_ck  rise 0.0 to 833.0     0.0 to 0.0    147   0         147       441.1    29.3    48.3..138.2    19.4..91.2    missed
clk_dfi fall clk_fe  rise 2499.0 to 3332.0 833.0 to 0.0  1     0         1         689.1    765.6   -93.9..-93.9   -40.8..-40.8  missed
clk_dfi rise clk_fe  rise 1666.0 to 3332.0 0.0 to 0.0    84    0         84        931.7    88.1    -183.4..-102.1 -126.1..-51.6 missed
clk_fe  rise clk_ck  rise 0.0 to 833.0     0.0 to 0.0    538   0         538       177.2    102.6   195.7..263.7   103.1..172.7  missed
clk_fe  rise clk_dfi rise 0.0 to 1666.0    0.0 to 0.0    90    0         90        1026.7   112.9   109.8..189.7   54.0..132.1   missed
======= ==== ======= ==== ================ ============= ===== ========= ========= ======== ======= ============== ============= =======

Every crossing has positive setup slack at the slow corner and positive hold slack at the fast corner after
the hold repair of the clock-tree stage, but 7 of the 8 groups miss the 80 ps skew target. clk_fe arrives
about 200 ps after clk_ck at the slow corner (the clock-gate branches of clk_fe, runs/07-clock-tree.rst),
which gives the crossings from clk_ck and clk_dfi into clk_fe their negative skew and the crossings back
their positive skew. The two single paths through lockup latches (a falling launch edge) are the scan
chains' tree changes. This report has not been made on an extracted route yet.
