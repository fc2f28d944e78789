Anthem-WVE integration notes
============================

Anthem-WVE is placed four times in the controller, once per MRAM channel, each between the channel's DFI PHY
and the channel scheduler. These notes give what the channel top and the scheduler must provide, and what is
handed over with the block. Port behavior is defined in the interface document, and the figures derived here
come from the specification.

Placement and pins
------------------

The block is a rectangle 1.3 times taller than wide. From the first synthesis its die is 129.2 x 167.96 um
(core 124.88 x 163.64 um), and the hand-off LEF gives the final size. Pins are on four edges:

============ ========================================================== =======
edge         ports                                                      pins
============ ========================================================== =======
west         DFI, clk_ck, rst_n, phy_sync, scan_mode, scan_en,           226
             scan_in, scan_out
east         front end (fe_wr, fe_wrsp, fe_rd, fe_rdata)                 661
north        AHB (hclk, ahb_*) toward the west half, pt_out over the     372
             codec's width
south        clk_pt, pt_in                                               289
============ ========================================================== =======

The block's signals use M1 to M7, and M8 and M9 carry power. The channel top may route over the block on M8
and M9 only, and the power mesh connects at the block's M9 pins. The neighbor channel's response bus enters at
the south edge and leaves at the north edge, so the channels should be stacked with pt_out of one block facing
pt_in of the next.

Clocks
------

clk_ck (1,200 MHz) comes from the PHY at the west edge. The block divides it by two (clk_dfi) and by four
(clk_fe), and every DFI port is synchronous to clk_dfi and every front-end port to clk_fe. The PHY and the
scheduler derive the same clocks from clk_ck with dividers of their own, restarted by the same phy_sync pulse,
so that their registers and the block's port registers see one phase. hclk (400 MHz) and clk_pt (1,200 MHz,
from the neighbor channel's PHY) are asynchronous.

clk_fe at the block's east-edge port registers is targeted at 380 +/- 40 ps of insertion delay, to match the
scheduler's own clock. The measured clk_fe port latency at the slow and fast corners is handed to the
scheduler's owner after clock tree synthesis. The scheduler's clk_fe at its registers facing the block must
match it, because both sides count their 1,500 ps front-end budgets from the same clock arrival.

Measured at the 1,106 front-end port registers on run 22's final database, release 2.0, after the ECO's
three rounds (``make clock-figures`` within ``make signoff`` on the flow of commit 44a2e7f, extracted
parasitics, one corner a session):

======== ========= ========= =========
corner   least     mean      greatest
======== ========= ========= =========
SS       361 ps    382 ps    409 ps
TT       264 ps    283 ps    309 ps
FF       210 ps    228 ps    253 ps
======== ========= ========= =========

At the slow corner every one of the 1,106 lies inside the 380 +/- 40 ps target (run 22's global route: 364 to
407 ps, mean 385). Release 1.3 (run 17's final database, 1,083 registers) gave 372 to 419 ps, mean 388, at SS,
287 ps mean at TT and 231 ps at FF.

Run 16's final database gave run 17's figures within 0.3 ps (371 to 419 ps, mean 388). Run 15's final database had
given 371 to 421 ps (mean 387, 3 outside), run 14's final database had given 372 to 446 ps at SS (mean 388,
25 outside, on the longest gated branches of clk_fe), and run 12's 372 to 444 ps (mean 388, 21 outside). The scheduler matches the mean, and
its port budget covers the spread. Run 11's tree stage, with placement parasitics, had measured 370 to 396 ps
(mean 383); run 10's final database a mean of 455 ps at the slow corner and 270 ps at the fast one.

phy_sync
--------

phy_sync restarts the block's dividers. It is synchronous to clk_ck and registered at the pin, and it acts
only while the channel reset is asserted inside the block. The channel top must pulse it:

- in the channel reset after power-up, because the dividers have no reset and their phase is undefined
  before the first pulse;
- in the channel reset after every scan operation, because scan leaves the dividers in any state;
- only inside the legal window, from 60 clk_ck cycles after rst_n falls until rst_n rises.

Counted in clk_ck edges from the rst_n edge, the block acts on a pulse from 42 to 45 cycles after rst_n falls
until 9 to 12 cycles after it rises, which covers the window, and ignores one outside that span (the interface
document gives the figures). clk_dfi and clk_fe rise together on the second clk_ck edge after the last edge
that samples phy_sync high, and the PHY and the scheduler must restart their dividers on the same edge.

Resets
------

================= ============================ ============== ========================================
reset             port                         minimum        requirement
================= ============================ ============== ========================================
channel           rst_n, asynchronous, low     96 clk_ck      phy_sync pulse inside it after power-up
                                                              and after scan
AHB               ahb_hresetn, low,            8 hclk         deasserted synchronously to hclk
                  synchronous release
================= ============================ ============== ========================================

Each reset may be applied alone or with the other. A channel reset loses every request, response and read
data that was not complete, and the scheduler must re-issue its outstanding writes and reads afterwards. No
DFI command is issued later than 3 clk_fe cycles after rst_n falls. The front-end ready outputs rise at most 6
clk_fe cycles after rst_n rises. A write burst already issued to the PHY completes during the reset, so the PHY
must keep accepting write data until it ends, up to 30 clk_ck after its command.

What the block expects of the PHY
---------------------------------

- The DFI timing of the interface document, in every cycle: read data in exactly the cycles the block drives
  dfi_rddata_en, ten clk_dfi cycles after the read command, and write data accepted seven cycles after the
  write command.
- dfi_rddata_valid_w0 and _w1 equal in every cycle of a burst. Beats outside an enable window are dropped and
  counted as stray beats.
- dfi_init_complete held at 1 from initialization until at least 3 clk_fe cycles after rst_n falls.
- The DFI ports timed to the 667 ps budget outside the block, measured from the mean clock arrival at the
  block's port registers.
- phy_sync valid at the block's pin at most 333 ps after the mean clk_ck arrival at its port register and held
  until that arrival, 40% of clk_ck's period, as the DFI ports have 40% of clk_dfi's. A PHY whose phy_sync
  output comes later than 333 ps at the block, for example one that keeps the DFI ports' 667 ps, would restart
  the dividers one clk_ck cycle late. The hand-off SDC carries this budget.
- dfi_wrdata_mask taken in the DFI meaning: 1 leaves the 9-bit group unwritten.

What the block expects of the scheduler
---------------------------------------

- Valid/ready handshakes as in the interface document: valid and payload held until the beat transfers.
- Write responses taken without waiting for read data. Read data withheld only until responses to writes
  accepted before that read.
- Distinct tags for outstanding writes, since write responses come in retirement order.
- The front-end ports timed to the 1,500 ps budget outside the block.

Port budgets
------------

================== ========== ============= ===============================================
interface          clock      budget        note
================== ========== ============= ===============================================
DFI                clk_dfi    667 ps
phy_sync           clk_ck     333 ps        40% of the period, as DFI; one register at the pin
front end          clk_fe     1,500 ps      clk_fe at the port registers 380 +/- 40 ps
AHB                hclk       1,375 ps
pass-through       clk_pt     450 ps        pt_out is pt_in two clk_pt cycles later
shift mode, all    clk_ck     40% of 5 ns
================== ========== ============= ===============================================

Budgets are input and output delays from the mean clock arrival at the port registers. The block is timed with
BUFx4_ASAP7_75t_R driving every input and 10 fF on every output, and the channel top should not present more.

Scan
----

scan_mode = 1 clocks every register from clk_ck, including the hclk and clk_pt registers. The 16 chains run
from scan_in[15:0] to scan_out[15:0] with scan_en as shift enable, at up to 200 MHz. After scan, the channel
top applies a channel reset with a phy_sync pulse and an AHB reset before functional operation.

Power
-----

The block's static IR drop is at most 2% per rail at its M9 pins, assuming 1.5 mW for each of its ten macros.
The drops of the channel top's grid and the block's grid add, so the channel top's own budget must leave the
block's 2% inside the controller's total.

Hand-off
--------

The channel-top owner receives:

============================ ==========================================================
view                         contents
============================ ==========================================================
GDS                          final layout
netlist                      scan-inserted gate-level netlist
SDC                          constraints for the func and shift modes
Liberty                      timing abstract, slow, typical and fast corners
LEF                          abstract with pins and obstructions
SPEF                         extracted parasitics, one file a corner
pin order                    every port with its edge, layer, position and rank
                             within its bus along the edge
crossing report              every clk_ck to divided-clock path, launch and capture
                             edges, worst slack at the slow and fast corners, and the
                             measured skew between the trees
============================ ==========================================================

``make handoff`` builds these views from the final database in build/handoff (the Liberty and SPEF of each
corner in a session of its own), and the crossing report is made by ``make crossing-report``; its table
on run 22's final database (release 2.0) is doc/crossing_report.rst, where all eight groups meet their
targets: the worst skews are clk_fe to clk_ck (+73.9 ps) and clk_ck to clk_fe (-69.4 ps), and every group's
slack is met at SS and FF (the least hold slack 8.4 ps at FF). The SDCs source
the sign-off command's port-budget helper (``/opt/signoff/sdc.tcl``), which the channel top needs as well.

The scheduler's owner receives the measured clk_fe port latency. Figures that rest on the macro's typical-only
timing view are marked as estimates in every hand-off document.

Pin order
---------

``make pin-order`` writes the pin order of the final database to build/handoff/anthem_wve_pins.csv, one row a
port: name, direction, edge, layer, the pin's center in um, its bus and bit, and its rank along the edge within
the bus, counted from the south end of the west and east edges and from the west end of the north and south
edges. ``make handoff`` runs it first. The table is checked against the flow's DEF and netlist, so every port
of the netlist appears exactly once, on the layer, edge and position of its pin. Its copy from run 22's final
database (release 2.0) is doc/pin_order.csv (``make pin-order-doc``); run 22 placed the pins anew on the revised
RTL, so the positions differ from release 1.3's. 1,548 ports: DFI, clk_ck, rst_n, phy_sync and test
on M4 along the west edge, the front end on M4 along the east edge, AHB and pt_out on M5 along the north edge,
clk_pt and pt_in on M5 along the south edge.

The pins were placed for wire length, so the bits of a bus are not in index order along the edge. Only
ahb_htrans runs in ascending and fe_rdata_status in descending order, and every other bus is interleaved.
The channel top must connect by the table, bit by bit.

Timing abstract
---------------

The Liberty model of each corner is written from the final database with the extraction read back into the
timer and from the functional constraints without their port driver, since the channel top brings its own
drivers (``flow/handoff.tcl``). ``make abstract-check`` compares it with the flat block's own timing at ten
ports: OpenSTA on the final database with the corner's hand-off SPEF, one corner a session, under the same
constraints, propagated clocks, no source latency at the clock pins and no derates (the top applies its own).
The divided clocks keep their path from clk_ck through the dividers, so every figure counts from a clock pin
of the block. An input's setup is the data delay from its pin less the capture clock's delay from the clock
pin, plus the register's setup time, over every register it reaches, and its hold the reverse with the
earliest data. An output's figure is the latest arrival at the pin after the launching edge at the
constraints' 10 fF load. Times are in ps, and the difference is the model less the flat block, on run 22's
final database (release 2.0), with the views of ``make handoff`` at commit 881244d:

=================== ======= ======== ======== ======== ======== ======== ======== ========
port                clock   arc      slow     slow     slow     fast     fast     fast
                                     model    flat     diff.    model    flat     diff.
=================== ======= ======== ======== ======== ======== ======== ======== ========
dfi_rddata_w0[5]    clk_dfi setup    -167.6   -167.6   0.0      -111.2   -111.2   0.0
dfi_rddata_w0[5]    clk_dfi hold     222.6    222.6    0.0      143.7    143.7    0.0
fe_wr_data[0]       clk_fe  setup    -200.9   -200.9   0.0      -128.1   -128.1   0.0
fe_wr_data[0]       clk_fe  hold     270.0    270.0    0.0      168.0    168.0    0.0
ahb_hwdata[0]       hclk    setup    -58.3    -58.3    0.0      -37.9    -37.9    0.0
ahb_hwdata[0]       hclk    hold     174.6    174.6    0.0      98.8     98.8     0.0
phy_sync            clk_ck  setup    -141.7   -141.7   0.0      -99.0    -99.0    0.0
phy_sync            clk_ck  hold     197.0    197.0    0.0      125.6    125.6    0.0
pt_in[0]            clk_pt  setup    -127.2   -127.2   0.0      -89.2    -89.2    0.0
pt_in[0]            clk_pt  hold     171.8    171.8    0.0      115.0    115.0    0.0
dfi_wrdata_p0[3]    clk_dfi output   426.9    428.5    -1.6     243.7    245.2    -1.5
fe_rdata_data[0]    clk_fe  output   530.2    531.0    -0.8     298.2    299.1    -0.8
ahb_hrdata[0]       hclk    output   690.7    695.4    -4.6     370.5    376.3    -5.8
ahb_hreadyout       hclk    output   404.2    410.4    -6.1     217.7    225.5    -7.8
pt_out[0]           clk_pt  output   414.1    415.1    -1.0     236.3    237.3    -1.0
=================== ======= ======== ======== ======== ======== ======== ======== ========

An output's model figure is the model's table at the 10 fF outside plus the pin's own capacitance, since a
timer that reads the model loads the pin with both: OpenSTA under a one-instance top, with 10 fF on
ahb_hreadyout, put 18.59 fF on the pin and gave 404.2 ps at SS, the figure in the table. The check read the
tables at 10 fF alone up to commit 98a0ad9, which was short by each pin's capacitance: run 22's AHB output
pins carry 7.9 and 8.6 fF of their own (run 17's 0.4 and 1.2 fF), so that reading had them 24.7 and 28.1 ps
early.

Every input arc of the model equals the flat figure. Read so, the check still **fails** on three output arcs,
by 0.8 to 2.8 ps over its 5 ps tolerance: ahb_hreadyout is 6.1 ps early at SS and 7.8 ps at FF, and
ahb_hrdata[0] 5.8 ps at FF; the other outputs are within 1.6 ps. Those two ports' nets carry the largest
capacitance of the outputs checked, which the model holds as one lumped pin capacitance where the flat block
has the wire's resistance too; that explanation was not tested. The channel top may add 10 ps to the model's
clock-to-output of the AHB outputs, or time them from the flat block. The typical corner's model is written
the same way and is not part of the check.

The models hold only the port arcs. The block's own register-to-register hold is not in them, and it has no
little margin at FF: run 22's sign-off gives +3.3 ps at worst there, in both modes. A top that times the block flat, with both netlists and their extractions,
may read hold inside it differently from the block's own run, with its own clock and derates. That was not
measured here, so hold inside the block is judged by the block's sign-off alone.

OpenSTA's ``write_timing_model`` writes arcs only against clocks defined at a port, so it leaves out the DFI
and front-end ports (189 and 661 pins), whose clk_dfi and clk_fe are generated inside the block.
``flow/model_arcs.tcl`` adds them in the same session, against clk_ck: an input's setup and hold and an
output's delay and slew (a table over the model's own loads) count from the rising edge of clk_ck at its pin
on which the divided clock's rising edge starts, with the path through the divider, under the model's own
conditions. These arcs are the flat figures themselves, written by the hand-off session, so for them the
check shows that they were written and read back right, and no more. The channel top times them with the
divided clocks' periods by multicycle constraints on the block's pins, for example
``set_multicycle_path 2 -setup`` and ``1 -hold`` to and from the ``dfi_*`` pins and ``4 -setup`` and ``3 -hold``
for the ``fe_*`` pins, which holds only while clk_ck at the top keeps the divider's phase that phy_sync sets.

The same script takes the clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path`` groups out of the
model. Every arc already counts the clock's delay from the pin, and OpenSTA reading the model under a
one-instance top (one run on run 15's slow model, clk_ck at 833 ps, ideal top clock, input delay 0) added them
again as a macro clock tree delay: phy_sync's setup came out 18.6 ps and its hold 314.2 ps away from the flat
figures, the hold on the optimistic side. With the groups out, the same top gave the flat figures exactly
(setup required 1,005.35 ps, hold 211.70 ps), and ``dfi_rddata_w0[5]`` with the multicycles above gave
1,818.88 and 211.63 ps. The check fails on a model that holds such a group (``make abstract-check-selftest``).
The insertion delays that those groups carried are in the clock figures of this document and of the
specification. The views of run 10, before the hand-off session read its extraction back and left the port
driver out (commit 145e19c), had been timed without wires and with the port driver counted, and missed by up
to 146 ps.

