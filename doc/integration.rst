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

Measured on run 10's final database (``make clock-figures``, extracted parasitics), at the 1,083 front-end
port registers: a mean of 455 ps at the slow corner (419 to 507 ps) and 270 ps at the fast corner (240 to 325
ps), outside the target window; the block is not signed off, and these figures move with the next clock
tree.

phy_sync
--------

phy_sync restarts the block's dividers. It is synchronous to clk_ck and registered at the pin, and it acts
only while the channel reset is asserted inside the block. The channel top must pulse it:

- in the channel reset after power-up, because the dividers have no reset and their phase is undefined
  before the first pulse;
- in the channel reset after every scan operation, because scan leaves the dividers in any state;
- only inside the legal window, from 60 clk_ck cycles after rst_n falls until rst_n rises.

A pulse outside the window is ignored. clk_dfi and clk_fe rise together on the second clk_ck edge after the
last edge that samples phy_sync high, and the PHY and the scheduler must restart their dividers on the same
edge.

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
- dfi_init_complete held at 1 from initialization until the next channel reset.
- The DFI and phy_sync ports timed to the 667 ps budget outside the block, measured from the mean clock
  arrival at the block's port registers.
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
DFI, phy_sync      clk_dfi,   667 ps        phy_sync leaves 141 ps inside, one register
                   clk_ck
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
Liberty                      timing abstract of the block, slow and fast corners
LEF                          abstract with pins and obstructions
SPEF                         extracted parasitics
pin order                    pin names, edges and positions
crossing report              every clk_ck to divided-clock path, launch and capture
                             edges, worst slack at the slow and fast corners, and the
                             measured skew between the trees
============================ ==========================================================

``make handoff`` builds these views from the final database in build/handoff (the Liberty and SPEF of each
corner in a session of its own); the pin order is the LEF's, and the crossing report is made by ``make
crossing-report``. The SDCs source the sign-off command's port-budget helper (``/opt/signoff/sdc.tcl``),
which the channel top needs as well.

The scheduler's owner receives the measured clk_fe port latency. Figures that rest on the macro's typical-only
timing view are marked as estimates in every hand-off document.
