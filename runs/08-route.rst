Run 8: routing, GDS and the first full sign-off run
===================================================

Run 8 continued from its clock-tree database (runs/07-clock-tree.rst) through ``make grt`` and
``make route``, at 8 threads. The detailed route had not ended when this record was written, so the final
stage, the GDS and ``make signoff`` have not run on it.

Global route
------------

Signals on M2 to M7, the platform's 0.25 layer adjustment. The first pass overflowed, and the router's extra
iterations removed it; the congestion reports of those iterations name the spine between the macro columns
and the east column's inner edge (x 67 to 94 um). Final route::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              450112        232880           51.74%             0 /  0 /  0
  M3              666867        435920           65.37%             0 /  0 /  0
  M4              512967        181936           35.47%             0 /  0 /  0
  M5              515504        238267           46.22%             0 /  0 /  0
  M6              351153         87375           24.88%             0 /  0 /  0
  M7              354883         81789           23.05%             0 /  0 /  0
  Total          2851486       1258167           44.12%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 872777 um

The stage's repair, both corners loaded, kept hold repair to misses beyond 50 ps (mk/flow.mk says why) and
repaired setup: 18 endpoints in, 3 left, worst -47.3 ps with its 10 ps margin at
``u_decoder.u_kes.delta[6]`` (the key-equation solver). The stage took 11.5 minutes.

Detailed route
--------------

=========  ==========  =========  ==============================
iteration  violations  minutes    note
=========  ==========  =========  ==============================
0          38,336      30
1          8,642       41
2          7,161       35
3          726         26
4          249         14
5          119         12
6          42          11
7          14          17         one thread: few tiles left
8          10         17         one thread
9          10         17         one thread
10         10         10         one thread
11         4          10         one thread
12         4          8          one thread
13         4 so far    --         stubborn tiles; still running
=========  ==========  =========  ==============================

The first iterations ran on all 8 threads (4 to 5 hours of processor time each for 30 to 40 minutes);
from iteration 7 the router works tile by tile on one thread, and the last markers, mostly M3
metal spacing near the macro columns, moved little from one iteration to the next::

  [INFO DRT-0199]   Number of violations = 14.
  Viol/Layer          M3     V4     M5
  CutSpcTbl            0      1      0
  EOL                  1      0      0
  Metal Spacing       10      0      1
  eolKeepOut           1      0      0

Diagnosis so far: the route is slow because the wiring over the spine between the macro columns is dense
(M3 at 65% after global route, where the extra iterations of global routing had to clear overflow first),
and because 10,050 hold buffers and the 14,331 scan flops' reordered chains add about 12,000 cells and their
nets to the 61,000 placed. Two things that the next run can change: the hold buffers, most of them on shift
paths between leaf nets and on the crossings into clk_fe, where clk_fe lags clk_ck by about 200 ps at the
slow corner (a shorter clk_fe tree cuts both); and the pass-through mux's clk_ck input, which in scan mode
puts the pass-through tree behind a clk_ck leaf and so needs hold buffers at its inputs in shift mode.
