Clock trees
===========

Runs 5 to 8 built the clock trees on the placed database of the current RTL (``make cts``, 8 threads). The
figures below come from sessions of one corner each on the database before timing repair
(``4_1_tree.odb``, placement parasitics, clock wires estimated on M5): the clock arrival at every register
clock pin, macros apart, as minimum, mean and maximum. In a session with both corners loaded the divided
clocks take the slow corner's source latency at the fast corner too, so those sessions were not used for
hold.

Run 5: the stock tree
---------------------

The dividers and muxes stayed where placement had put them, 24 um in from the west edge, the macros'
clock pins stayed on their nets and the tree was built with BUFx12f alone. From the stage's own report, both
corners loaded::

  clk_dfi  source latency 283 to 325 ps (slow); network latency to 1,556 registers 219 to 630 ps
  [INFO RSZ-0046] Found 10178 endpoints with hold violations.
      0 |  0 |  0 | 0 | +0.0% | -382.140 | -163852.438 | u_wbuf.g_address[28].stored[12]$_DFF_P_/SI

Three causes showed in the clock paths. The port net carried the tree root, both dividers and four mux
inputs over 60 um (168 ps slew at the pin); the dividers' QN drove an inverter 22 um away (81 ps); and the
macros' clock pins, left on the nets of the nearest leaves, loaded them with up to 40 um of wire each, so the
macros were clocked about 100 ps after their registers. The run was stopped in hold repair.

Run 6: trials of the tree alone
-------------------------------

On a copy of the same placement, with the dividers and their loops moved beside the pin:

=====================================  ============  ============  ============  =========================
variant                                clk_ck (ps)   clk_dfi (ps)  clk_fe (ps)   outcome
=====================================  ============  ============  ============  =========================
dividers moved, AO22x2 muxes           300 to 340    475 to 526    567 to 670    source still 273 ps
same, with -balance_levels             same          same          same          no change; dropped
entry buffer at the clk_ck pin         238 to 520    342 to 447    473 to 539    clk_ck tree left unbuilt
=====================================  ============  ============  ============  =========================

With a buffer between the pin and the registers the tree builder took the net as already buffered and built
no clk_ck tree (``CTS-0105 Net "clk_ck" already has clock buffer``), so the strong root buffers are added
after the tree instead.

Run 7: root and macro buffers after the tree
--------------------------------------------

After the tree, a BUFx16f at the pin drives the clk_ck tree while the dividers and mux inputs stay on the
pin's own net, a BUFx16f after each divided clock's mux drives its tree, and each macro clock pin has a
BUFx4f of its own fed from the nearest net that drives leaf buffers. The divider registers are SDFHx4 and
their scan outputs go through a buffer. Slow corner: clk_ck 290 to 330, clk_dfi 354 to 414, clk_fe 472 to
538 ps. Hold repair with a 15 ps margin did not converge::

  [INFO RSZ-0046] Found 10501 endpoints with hold violations.
   6200 |  0 | 7839 | 0 | +4.4% | -216.973 | -55258.262 | u_frontend.stage_low[173]$_DFFE_PP_/SI

By clock pair at the fast corner, one corner loaded, 3,085 of the misses were shift paths inside clk_fe and
796 inside clk_ck: the chains, stitched by location at placement, joined flops on different leaf nets of the
tree at almost every step.

Run 8: chains reordered by clock net
------------------------------------

After the tree, each stretch of a chain on one clock tree keeps its first and last flops and takes the rest
leaf net by leaf net, nearest first (``flow/scan_reorder.tcl``)::

  [INFO FLW-0971] scan chains reordered by clock net: 13275 scan inputs moved, shift paths within one clock net 2895 before, 12254 after

Shift-path hold misses at the fast corner fell from 3,085 to 560 inside clk_fe and from 796 to 147 inside
clk_ck. The hold margin was set to 5 ps (the constraints already hold 8 ps of uncertainty). The stage ended
in 4.5 minutes::

  [INFO RSZ-0032] Inserted 10050 hold buffers.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The repair session had both corners loaded, so some of these buffers may answer misses on the crossings into
clk_dfi and clk_fe that a session of one corner does not show. A trial hold repair of the same tree in a
session with the fast corner alone (5 ps margin) found 3,636 endpoints and inserted 9,771 buffers, so the
count is set by the skew itself rather than by the mixed corners. In sessions of one corner on the repaired
database, setup is +8.8 ps at the slow corner and hold misses 7 shift endpoints in clk_fe (worst -18.8 ps at
the slow corner) and one data endpoint at the fast corner. The database holds 73,519 cells, taps aside.

Insertion delay after run 8, register clock pins, ps:

=========  ====================  ====================  ======================
clock      slow                  fast                  target (slow)
=========  ====================  ====================  ======================
clk_ck     290 to 330, mean 310  161 to 186            at most 350
clk_dfi    347 to 407, mean 368  185 to 232            at most 420
clk_fe     471 to 536, mean 506  262 to 314            at most 420: missed
macros     408 to 433 (rclk)     221 to 244            up to 30 ps early: missed
hclk       146 to 151            80 to 85              none
clk_pt     237 to 242            137 to 142            none
=========  ====================  ====================  ======================

The two divider registers are clocked from the pin's own net, 38 ps at the slow corner, and are left out of
the clk_ck range. clk_fe misses its target by about 100 ps: the tree builder puts the 92 clock gates of
clk_fe (28 in the front end, each with about 145 registers, and 64 for the address table) on a tree of their
own and pads the free registers' branch with five delay buffers to meet the gated branches. The macros'
read clocks come 40 to 60 ps after the mean of clk_dfi rather than up to 30 ps before it. These are the
figures that the crossing report and the clock-figure scripts measure on the final database.
