Anthem-WVE interface
====================

Anthem-WVE is placed once per MRAM channel, between the channel's DFI PHY on the west edge and the channel
scheduler on the east edge. It takes 64-byte lines from the scheduler, encodes them with a BCH code, writes them
through the DFI, reads each one back to verify it, rewrites the groups that failed, and decodes and corrects
lines on the way back. This document gives everything that is seen at its ports and registers. The
specification gives the design behind it.

All numbers of cycles are in the clock named with them. The block's own divided clocks, clk_dfi (clk_ck / 2)
and clk_fe (clk_ck / 4), are not ports. The PHY and the scheduler generate the same clocks from clk_ck with
dividers of their own, restarted in the same phase by phy_sync, and every DFI and front-end port is
synchronous to them.

Ports
-----

Clocks, resets and test (west edge unless stated):

=================== ===== ===== ======== ==============================================================
port                dir   width clock    meaning
=================== ===== ===== ======== ==============================================================
clk_ck              in    1              1,200 MHz channel clock from the PHY
rst_n               in    1     async    channel reset, active low
phy_sync            in    1     clk_ck   restarts the clock dividers, only while the channel is in reset
hclk                in    1              400 MHz AHB clock (north edge), asynchronous to clk_ck
ahb_hresetn         in    1     hclk     AHB reset, active low, deasserted synchronously to hclk (north)
clk_pt              in    1              1,200 MHz neighbor clock (south edge), asynchronous
scan_mode           in    1     static   1 selects scan: every register on clk_ck, dividers bypassed
scan_en             in    1     clk_ck   scan shift enable
scan_in             in    16    clk_ck   scan chain inputs
scan_out            out   16    clk_ck   scan chain outputs (low until the chains are stitched)
=================== ===== ===== ======== ==============================================================

DFI (west edge, clk_dfi):

====================== ===== ===== ===========================================================
port                   dir   width meaning
====================== ===== ===== ===========================================================
dfi_init_complete      in    1     PHY and device initialized, commands allowed
dfi_cs_n_p0            out   1     0 marks a line command in phase 0
dfi_we_n_p0            out   1     with dfi_cs_n_p0 = 0: 0 writes the line, 1 reads it
dfi_address_p0         out   28    line address of the command
dfi_wrdata_en_p0       out   1     write data valid in phase 0
dfi_wrdata_en_p1       out   1     write data valid in phase 1
dfi_wrdata_p0          out   36    write data, phase 0
dfi_wrdata_p1          out   36    write data, phase 1
dfi_wrdata_mask_p0     out   4     1 means the 9-bit group is not written, phase 0
dfi_wrdata_mask_p1     out   4     the same for phase 1
dfi_rddata_en_p0       out   1     read data expected in this cycle, phase 0
dfi_rddata_en_p1       out   1     read data expected in this cycle, phase 1
dfi_rddata_w0          in    36    read data, word 0
dfi_rddata_w1          in    36    read data, word 1
dfi_rddata_valid_w0    in    1     read data valid, word 0
dfi_rddata_valid_w1    in    1     read data valid, word 1 (equal to word 0 in a burst)
====================== ===== ===== ===========================================================

Front end (east edge, clk_fe):

================ ===== ===== ====================================================================
port             dir   width meaning
================ ===== ===== ====================================================================
fe_wr_valid      in    1     write beat valid
fe_wr_ready      out   1     write beat taken when both are 1
fe_wr_addr       in    28    line address, taken with the first beat
fe_wr_tag        in    8     write tag, taken with the first beat
fe_wr_meta       in    24    metadata, taken with the first beat
fe_wr_data       in    256   beat 0: line bits 255:0, beat 1: line bits 511:256
fe_wr_last       in    1     0 on the first beat, 1 on the second
fe_wrsp_valid    out   1     write response valid
fe_wrsp_ready    in    1     write response taken when both are 1
fe_wrsp_tag      out   8     tag of the retired write
fe_wrsp_fail     out   1     1 when the line still failed verify after the last allowed rewrite
fe_rd_valid      in    1     read request valid
fe_rd_ready      out   1     read request taken when both are 1
fe_rd_addr       in    28    line address
fe_rd_tag        in    8     read tag
fe_rdata_valid   out   1     read data beat valid
fe_rdata_ready   in    1     read data beat taken when both are 1
fe_rdata_data    out   256   beat 0: line bits 255:0, beat 1: line bits 511:256
fe_rdata_last    out   1     1 on the second beat
fe_rdata_tag     out   8     tag of the read, on both beats
fe_rdata_meta    out   24    metadata of the line, on both beats
fe_rdata_status  out   2     00 clean, 01 corrected, 10 uncorrectable, on both beats
================ ===== ===== ====================================================================

Registers (north edge, hclk):

================ ===== ===== ====================================================================
port             dir   width meaning
================ ===== ===== ====================================================================
ahb_hsel         in    1     slave select
ahb_haddr        in    8     byte address
ahb_htrans       in    2     transfer type (IDLE, BUSY, NONSEQ, SEQ)
ahb_hwrite       in    1     1 for a write
ahb_hsize        in    3     transfer size, only 010 (word) is accepted
ahb_hwdata       in    32    write data, in the data phase
ahb_hready       in    1     previous transfer complete on the bus
ahb_hreadyout    out   1     this slave's transfer complete
ahb_hrdata       out   32    read data, in the data phase
ahb_hresp        out   1     1 signals ERROR
================ ===== ===== ====================================================================

Pass-through (clk_pt):

======== ===== ===== ======== =====================================================
port     dir   width edge     meaning
======== ===== ===== ======== =====================================================
pt_in    in    288   south    neighbor channel's response bus
pt_out   out   288   north    pt_in delayed by exactly two clk_pt cycles
======== ===== ===== ======== =====================================================

pt_out has no reset. It is unknown for the first two clk_pt cycles after power-up and otherwise independent of
every other port, reset and mode except scan, in which its registers are on clk_ck.

Functional operation requires scan_mode = 0 and scan_en = 0.

Clock phase and phy_sync
------------------------

clk_dfi rises on every second clk_ck rising edge and clk_fe on every fourth, and every clk_fe rising edge is
also a clk_dfi rising edge. phy_sync is sampled on every clk_ck rising edge. When e is the last clk_ck edge of
a pulse at which phy_sync is sampled 1, clk_dfi and clk_fe rise together at edge e + 2 and run from there. A
pulse must lie inside its legal window, which opens 60 clk_ck cycles after rst_n falls and closes when rst_n
rises. In this section cycles are clk_ck rising edges counted from the rst_n edge, the first edge after it
being 1. The block acts on a pulse sampled at an edge when its clk_ck-domain reset is still asserted at the
next edge, which holds for samples from 42 to 45 cycles after rst_n falls until 9 to 12 cycles after it rises.
A pulse from 15 cycles ahead of the window to 9 cycles after it therefore also restarts the dividers, and one
more than 18 cycles ahead of it or 13 or more cycles after it is ignored, with the divided clocks keeping
their period and phase. These figures are for a clean first sample of rst_n, and a metastable one moves both
ends of the span up to 4 cycles later.

A phy_sync pulse is required in the channel reset after power-up and after every scan operation, because the
dividers have no reset. Before it the phase of the divided clocks is undefined.

Line format and code
--------------------

A line is a 576-bit codeword, bits 0 to 575. Bits 0 to 511 are data, bits 512 to 535 metadata (fe_wr_meta[23:0]
is bits 535:512) and bits 536 to 575 parity (parity bit p is codeword bit 536 + p).

The code is a binary BCH code over GF(2^10) that corrects four errors. The field is built on the primitive
polynomial p(x) = x^10 + x^3 + 1, with alpha a root. The generator polynomial g(x) of degree 40 is the least
common multiple of the minimal polynomials of alpha, alpha^3, alpha^5 and alpha^7. The code is shortened from
(1023, 983) to (576, 536). Codeword bit i is the coefficient of x^(575 - i), so bit 0 is the highest-order
coefficient and bit 575 the coefficient of x^0. With m(x) the sum of bit_i x^(535 - i) over the message bits
i < 536, the codeword is c(x) = m(x) x^40 + (m(x) x^40 mod g(x)).

A rewrite group is 9 bits: group g holds codeword bits 9g + 8 to 9g, for g = 0 to 63.

Decoding takes the syndromes S1, S3, S5 and S7 of the received word r(x), with S_j = r(alpha^j) and the even
syndromes found by squaring. Inversionless Berlekamp-Massey gives the error locator sigma(x) of degree L. The
Chien search finds every exponent e in 0 to 575 with sigma(alpha^-e) = 0 and flips codeword bit 575 - e. The
status is:

============= ===============================================================================
status        condition
============= ===============================================================================
00 clean      every syndrome is 0
01 corrected  1 <= L <= 4 and the search finds exactly L roots, all in 0 to 575
10 uncorr.    otherwise; data and metadata are returned as received, uncorrected
============= ===============================================================================

Metadata is corrected like data. Every pattern of up to four flipped bits is corrected. A line that was never
written reads as the all-zero codeword, which is clean.

DFI
---

Commands use phase 0 only. A command is a cycle in which dfi_cs_n_p0 = 0 at the port. dfi_we_n_p0 and
dfi_address_p0 have no meaning when dfi_cs_n_p0 = 1. Pages are closed after every command, so the PHY and device
see only whole-line reads and writes.

=============== ============= ============ =================================================
command         dfi_cs_n_p0   dfi_we_n_p0  dfi_address_p0
=============== ============= ============ =================================================
no command      1             any          any
write line      0             0            line address
read line       0             1            line address
=============== ============= ============ =================================================

Timing, in clk_dfi cycles, for a command in cycle c:

===================== ==========================================================================
rule                  requirement
===================== ==========================================================================
write data            dfi_wrdata_en_p0 and _p1 are 1 in cycles c + 7 to c + 14 of a write and 0
                      in every other cycle; data and mask are valid in those cycles
read data enable      dfi_rddata_en_p0 and _p1 are 1 in cycles c + 10 to c + 17 of a read and 0
                      in every other cycle
device read data      the device returns dfi_rddata_valid_w0 and _w1 = 1 with data in cycles
                      c + 10 to c + 17 of every read
same kind             two read commands, or two write commands, are at least 8 cycles apart
write to read         a read command comes at least 4 cycles after the last write data cycle
                      (c_read >= c_write + 18)
read to write         at least one idle cycle between the last read data cycle and the first
                      write data cycle (c_write >= c_read + 12)
initialization        no command in a cycle unless dfi_init_complete was 1 in the cycle before
===================== ==========================================================================

Write data cycle k of a burst (k = 0 to 7) carries codeword bits 72k + 71 to 72k. dfi_wrdata_p0 carries bits
72k + 35 to 72k, with bit 72k on data bit 0, and dfi_wrdata_p1 carries bits 72k + 71 to 72k + 36. Mask bit j of
phase 0 covers group 8k + j and mask bit j of phase 1 covers group 8k + 4 + j. Read data uses the same order on
dfi_rddata_w0 and dfi_rddata_w1.

A first write of a line has every mask bit 0. A rewrite has mask bit 0 for exactly the groups that differed in
the verify read before it, and 1 for every other group.

A read beat is taken only in a cycle in which the block drives dfi_rddata_en. A cycle in which
dfi_rddata_valid_w0 or _w1 is 1 and the block did not drive dfi_rddata_en is a stray beat: it is dropped and
counted in STRAY_BEATS. The outcome of a read whose beats do not arrive in exactly its enable cycles is
undefined.

Write and verify
----------------

Every write of a line is followed by a verify read, which is an ordinary read command to the same line. The
line passes when at most one bit of the read-back burst, over all 576 bits, differs from the codeword written.
Otherwise the line is rewritten with the mask above and verified again. A line gets at most RETRY_LIMIT
rewrites. When the verify read after the last allowed rewrite fails, the write is retired with fe_wrsp_fail = 1.
With RETRY_LIMIT = 0 a write that fails its first verify is retired as failed at once. The limit in force when a
verify read is decided applies to that decision.

The verify decision is taken at most 12 clk_ck cycles after the clk_dfi edge that takes the last beat of the
verify read.

Front-end channels
------------------

The four front-end channels are valid/ready channels on clk_fe. A beat transfers at a rising edge of clk_fe at
which valid and ready are both 1. Once valid is 1, the source keeps it 1 and keeps the payload stable until the
beat transfers. The one exception is a channel reset, at which the block's fe_wrsp_valid and fe_rdata_valid fall
and the beats they offered are lost. The block's ready outputs never depend combinationally on a valid input.
fe_wrsp_ready and fe_rdata_ready may depend on the block's valid outputs.

Write channel. A line is two beats: beat 0 with fe_wr_last = 0, then beat 1 with fe_wr_last = 1. Address, tag and
metadata are taken with beat 0. fe_wr_ready can fall between the two beats. A write is accepted when its beat 1
transfers. The block counts beats itself: a beat whose fe_wr_last disagrees with its position is taken at its
position and counted in FRAME_ERRORS. fe_wr_ready is 0 while the block holds a complete line that has not yet
taken a slot in the write buffer. With every slot in use, one more line is accepted and waits for a slot.

Write response channel. One response is returned for every accepted write, when its line is retired: after its
last verify read has passed, or after the last allowed rewrite has failed. Responses come in the order of
retirement. The block does not interpret tags, so the host should keep the tags of its outstanding writes
distinct.

Read request channel. One beat per request. The block holds up to six requests not yet issued, in order:
four in the front end, where fe_rd_ready is 0 while it holds four, and two in the scheduler.

Read data channel. Each read returns two beats, beat 0 then beat 1 (fe_rdata_last = 1), with the read's tag,
metadata and status on both. Read data returns in the order the requests were accepted.

Host obligations. fe_wrsp_ready must not wait for read data. The host may withhold read data until a write
response arrives only when that write was accepted before the read. Any other wait of one channel on another
can hang the channels.

Latency bounds. The bounds below hold with the host taking responses and read data at once, with every verify
passing, with dfi_init_complete = 1, and while the request waits, with no write held and no read waiting on a
live line other than those the row names. They are counted in clk_dfi cycles, two to a clk_fe cycle:

=========================== ============================= ============================= =================
request                     from the clk_fe edge at which to the clk_fe edge at which   clk_dfi
=========================== ============================= ============================= =================
write, not held             its beat 1 transfers          fe_wrsp_valid rises with its  1,796
                                                          tag
held write                  fe_wrsp_valid rises for the   fe_wrsp_valid rises with its  1,648
                            write it waits for            own tag
write held behind an        its beat 1 transfers          fe_wrsp_valid rises with its  1,986
earlier read of its line                                  tag
read of a line with no      the read transfers            fe_rdata_valid rises with     238
live slot, with no read                                   its beat 0
ahead of it waiting
read behind n reads that    the read transfers            fe_rdata_valid rises with     581 + 212 (n - 1)
wait on distinct live                                     its beat 0
lines, n from 1 to 3
=========================== ============================= ============================= =================

The figures are for READ_PASS_LIMIT from 2 to 8. At 1 the write bounds are 56 cycles longer, the write held
behind a read 63 and the read bounds 7. At 0 they are 120, 135 and 15 cycles longer, and each waiting read
after the first adds 259 cycles instead of 212. At most three reads that wait on live lines can be queued
ahead of a read.

A write or read accepted before the response of an earlier write to its line is offered counts as held or
waiting: a write until fe_wr_ready rises again, a read until 4 clk_fe cycles after that response. The front
end checks its reads again one at a time in queue order, so a read behind other reads that waited on live
lines counts as waiting until 4 clk_fe cycles for it and for each of them after the last of those responses.

A write at the head of the scheduler's write queue, with its line ready, is issued within 18 clk_dfi cycles
of the last read or verify read command, when no read can be issued, no read waits for a verify decision and
no line that blocks a held write or a waiting read is on its way to the scheduler. A write further back waits
for the lines ahead of it, which the bounds above cover.

Throughput. A stream of reads to lines with no write live runs at one line per 16 clk_ck cycles. A mix of two
reads to one write, to random lines, with 1% of writes failing their first verify once, runs at one line per
25 clk_ck cycles or better. Both assume the host ready on every channel and dfi_init_complete = 1.

Where requests meet
-------------------

A write is live in the write buffer from the moment its line takes a slot until it is retired. A write that
shares its line with an earlier write, or with an earlier read still in the read queue, is held: its beats
transfer, and fe_wr_ready stays 0 until the hold ends and the line takes a slot. If a write's beat 1 and a read
to the same line transfer in the same clk_fe cycle, the write counts as accepted first.

======================================= =================================================================
case                                    outcome
======================================= =================================================================
two writes to one line                  the second is held until the first retires; the line then holds
                                        the second; responses return in acceptance order
read after a write to the same line     the read waits in the queue until that write retires and returns
(write accepted first)                  the line as left by its last verify, with its decoded status;
                                        reads behind it in the queue wait too
write after a read to the same line     the write is held until the read's command is issued; the read
(read accepted first)                   returns the line as it was before the write
held write and waiting read released    the one accepted first goes first
by one retirement
reads and writes to different lines     the order of their commands on the DFI is free; write responses
                                        follow retirement, read data follows acceptance
read passing a pending rewrite          reads to other lines may be issued while a rewrite is pending;
                                        counting from a line's verify read command, at most
                                        READ_PASS_LIMIT read commands other than verify reads are
                                        issued until the line is retired, or, when it is rewritten,
                                        until the rewrite's write command
all 64 slots live                       a complete line waits in staging with fe_wr_ready at 0 until a
                                        slot retires, and the next line is accepted after it takes that
                                        slot; reads continue
high-water batch (48 or more slots      after each batch, up to eight waiting reads issue before the
live) while a read waits                next batch that the occupancy closes; a read of a line with no
                                        live slot meets the read bound above
held write on a line in any slot,       the line in that slot is written and verified in the next batch,
0 to 63                                 ahead of older lines, or in the batch after when eight lines are
                                        already in the scheduler; the held write then takes a slot
read waiting on a line in any slot,     the line in that slot is taken ahead in the same way, and the
0 to 63                                 read issues after it retires, ahead of the reads behind it
held write or waiting read on a line    the rewrite is issued in the first batch that closes after its
whose rewrite is pending, in any slot   mask is written, ahead of older lines
read queue full                         fe_rd_ready is 0
read return buffer full                 no read command is issued until a return-buffer entry is free,
                                        so DFI read data is never stalled; ready writes are issued
write response queue full (8            no further verify read is issued until a response is taken;
responses)                              the slots stay live; reads continue
ready write on an idle or blocked       the write is issued (latency bounds above)
channel
stray DFI read beat                     dropped and counted in STRAY_BEATS
fe_wr_last out of place                 beat taken at its position, counted in FRAME_ERRORS
limit written while a line is in        the limit in force at each verify decision applies
retry
channel reset between the two beats of  the line is discarded and gets no response
a write
channel reset while a response or read  fe_wrsp_valid or fe_rdata_valid falls and the response or line
data beat is offered                    is lost
channel reset during a DFI write burst  the burst completes with its own data and mask
AHB reset during a register transfer    the transfer is abandoned; a limit in use is never a mix of two
                                        values
phy_sync outside the block's reset      ignored; the divided clocks keep their period and phase
======================================= =================================================================

Resets
------

No port takes a transfer while the logic behind it is in reset.

=================== ============== ========================================================================
reset               minimum length what it does alone
=================== ============== ========================================================================
channel (rst_n low) 96 clk_ck      fe_wr_ready and fe_rd_ready fall, fe_wrsp_valid and fe_rdata_valid fall,
                                   at the third clk_fe edge after rst_n falls (the fourth when the first
                                   sample is metastable); no DFI command is issued later than 3 clk_fe
                                   cycles after rst_n falls; a write burst already issued completes with
                                   its own data and mask; every accepted write, read, response and read
                                   data not yet taken is lost; the counters restart at 0 and the channel
                                   takes the register values again after the reset; the AHB port keeps
                                   working
AHB (ahb_hresetn    8 hclk         the registers read their reset values; a transfer in progress is
low)                               abandoned; the channel keeps running with the limits it had and is sent
                                   the reset values after the reset; the counters read 0 until the
                                   first snapshot after the reset, at most 3 hclk cycles after
                                   ahb_hresetn rises, which holds the counts from the start of the
                                   reset, and every event up to the reset's end shows within 8 hclk
                                   cycles of it
=================== ============== ========================================================================

After a channel reset, fe_wr_ready and fe_rd_ready rise at most 6 clk_fe cycles after rst_n rises. A request
held valid from the rising of rst_n is taken at the first clk_fe edge at which ready is 1. Read beats that
arrive while the channel is in reset are dropped. After an AHB reset, a transfer whose address phase is in the
first hclk cycle with ahb_hresetn high completes normally.

After a channel reset, the host must re-issue every write that had no response. Its line then holds either the
content before the write or the written codeword, possibly with the bit errors that a rewrite would have
removed. It never holds a partial or all-zero line written by the reset.

Registers
---------

The AHB-Lite slave is at byte addresses 0x00 to 0xFF, with 32-bit registers. Unused bits read 0 and ignore
writes. Counters saturate at 0xFFFF, are not cleared by reading, and are cleared only by the channel reset.

======= ================ ====== ===== ==========================================================================
address name             access reset bits
======= ================ ====== ===== ==========================================================================
0x00    RETRY_LIMIT      rw     3     [1:0] rewrites allowed per line; a written value above 3 stores 3
0x04    READ_PASS_LIMIT  rw     8     [3:0] reads that may pass a pending rewrite; a value above 8 stores 8
0x08    STATUS           ro     2     [0] channel in reset, [1] limit update not yet taken by the channel
0x10    CORRECTED        ro     0     [15:0] lines decoded with status corrected, counted when the decoder
                                      delivers the line
0x14    UNCORRECTABLE    ro     0     [15:0] lines decoded with status uncorrectable, counted when the
                                      decoder delivers the line
0x18    REWRITES         ro     0     [15:0] rewrite commands issued
0x1C    VERIFY_FAILS     ro     0     [15:0] writes retired as failed
0x20    STRAY_BEATS      ro     0     [15:0] stray DFI read beats dropped
0x24    FRAME_ERRORS     ro     0     [15:0] write beats whose fe_wr_last disagreed with their position
======= ================ ====== ===== ==========================================================================

The written value of a limit is ahb_hwdata[31:0] taken as an unsigned number.

Transfers. A transfer is selected in the address phase when ahb_hsel, ahb_hready and ahb_htrans[1] are 1.
IDLE and BUSY get an OKAY response and have no effect. A mapped read or write with ahb_hsize = 010 and
ahb_haddr[1:0] = 00 completes with OKAY and no wait state. Every other selected transfer, and every write to a
read-only register, gets a two-cycle ERROR response (ahb_hreadyout = 0 and ahb_hresp = 1, then
ahb_hreadyout = 1 and ahb_hresp = 1) and has no effect. ahb_hreadyout is 1 during reset.

Crossing to the channel. After a write to a limit, STATUS[1] is 1 until the channel has taken the new value,
which takes at most 16 hclk cycles while the channel is out of reset. The channel uses the new value at most 4
hclk plus 8 clk_dfi cycles after the write's data phase. While the channel is in reset, STATUS[1] stays 1 and
the update is taken when the channel leaves reset. It is also 1 from a channel reset or an AHB reset until the
channel has taken the register values sent after it. STATUS[0] rises 43 to 46 clk_ck plus at most 3 hclk
cycles after rst_n falls and falls 11 to 14 clk_ck plus at most 3 hclk cycles after rst_n rises (4 clk_ck
later after a metastable first sample). A counter shows an event at most 32 hclk cycles after it, and an event
during an AHB reset at most 8 hclk cycles after the reset.

Scan
----

With scan_mode = 1 every register is clocked by clk_ck, including those of hclk and clk_pt. scan_en = 1 shifts
the 16 chains from scan_in to scan_out at up to 200 MHz. After scan, a channel reset with a phy_sync pulse and
an AHB reset are required before functional operation.
