Global route of the placed design
=================================

The placed database was routed globally with signals on M2 to M7 (``make grt``), to see whether the two
macro columns, which only M6 crosses from east to west, leave room for the wiring that the floorplan sends
over them. The route ended without overflow on any layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              451209        213964           47.42%             0 /  0 /  0
  M3              666867        393502           59.01%             0 /  0 /  0
  M4              512967        161861           31.55%             0 /  0 /  0
  M5              515504        191230           37.10%             0 /  0 /  0
  M6              351153         90796           25.86%             0 /  0 /  0
  M7              354883         41628           11.73%             0 /  0 /  0
  Total          2852583       1092981           38.32%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 762490 um

The route script counts the nets whose M6 guides cross the middle of each column::

  [INFO FLW-0961] west macro column: 890 nets cross on M6, 7 more pass over it on other layers
  [INFO FLW-0961] east macro column: 835 nets cross on M6, 7 more pass over it on other layers

Each column is 140 um tall, which gives about 2,190 M6 tracks and about 1,400 after the straps and the
router's derating, so the walls are 60 to 65% used. That is more than the 600 wires a wall that the
floorplan assumed, and the difference has not been traced net by net yet. The route runs at these
figures, but the margin is smaller than planned.

.. image:: 05-global-route-congestion.png

The map shows the usage of each routing cell, the worst layer of each, over the whole die. The columns
are dark because M1 to M4 are blocked over the macros. The busiest area is the band north and south of
the macro columns and the spine between them, where the spine's logic meets the macros' pins.

Timing with the global route's parasitics, slow corner, ideal clocks:

=========  ====================  ====================
clock      placed (ps)           global route (ps)
=========  ====================  ====================
clk_ck     +56.0                 +30.5
clk_dfi    +297.4                +296.1
clk_fe     +269.9                +258.6
hclk       +417.9                +403.8
clk_pt     +187.6                +181.4
=========  ====================  ====================

The earlier route of run 2, whose ``scan_en`` was one net of 14,471 pins, took 10 minutes against
2 minutes 39 seconds here, and its clk_ck paths came out at -133.9 ps. Not checked here: detailed
routing, DRC, and timing with a built clock tree.
