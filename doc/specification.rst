Anthem-WVE specification
========================

Anthem-WVE is the write-verify BCH ECC engine of one MRAM channel. It is placed once per channel, between the
channel's DFI PHY on the west edge and the channel scheduler on the east edge, and it is built flat in ASAP7 as
one level named ``anthem_wve``: about 50,000 standard cells and ten ``fakeregfile_64x64`` macros, with a
1.2 GHz channel clock. Every line the scheduler writes is encoded, written through the DFI, read back and
compared with the buffered codeword. Groups that failed are rewritten, at most RETRY_LIMIT times, before the
write is retired. Reads are decoded and corrected on the way back. Everything seen at the ports and registers
is given in the interface document, which is the reference for verification.

Units
-----

=============== ============================ ================= ==================================================
unit            module                       clock             job
=============== ============================ ================= ==================================================
front end       ``wve_frontend``             clk_fe            valid/ready ports, write staging, read queue,
                                                               read return buffer, write responses
encoder         ``wve_encoder``              clk_ck            parallel BCH encoder beside the staging registers
write buffer    ``wve_wbuf``                 clk_fe write,     64 slots in ten macros, 64 x 28-bit address
                                             clk_dfi read      match, slot states, slot register and write
                                                               gearbox in the spine
scheduler       ``wve_sched``                clk_dfi           batches, verify reads, rewrites, reads, DFI
                                                               command timing
DFI gearing     ``wve_dfi_gear``             clk_dfi, clk_ck   DFI port registers, 72-bit write and read
                                                               gearboxes, stray-beat filter
decoder         ``wve_decoder``              clk_ck            syndromes, inversionless Berlekamp-Massey,
                                                               Chien search, correction
verify          ``wve_verify``               clk_ck            read-back against codeword, failed-bit count,
                                                               rewrite mask
registers       ``wve_ahb``                  hclk, clk_dfi     AHB-Lite slave, limits, error counters
clocks, resets  ``wve_clkgen``               clk_ck            dividers, scan bypass, reset sequence
pass-through    ``wve_passthru``             clk_pt            two register stages on the 288-bit neighbor bus
=============== ============================ ================= ==================================================

Kit cells appear only inside wrappers: ``wve_sram_64x64`` (the macro), ``wve_clock_gate`` (ICGx1),
``wve_clock_mux`` and ``wve_sync`` (two-stage synchronizer). Every register has a synchronous reset or none,
because the ASAP7 scan flops have no asynchronous reset.

Line format and code
--------------------

A 64-byte line is one DFI burst of 32 beats of 18 bits, 576 bits in all, which takes 16 clk_ck cycles or eight
clk_dfi cycles. The burst holds 512 data bits, 24 metadata bits and 40 parity bits. The code is a binary BCH
code over GF(2^10) with t = 4, shortened from (1023, 983) to (576, 536). The message is the data and the
metadata together, so metadata is protected and corrected like data. Bit positions, the field polynomial, the
generator and the decoder's status rules are given in the interface document.

A rewrite group is 9 bits, the width covered by one DFI write-mask bit, so a line has 64 groups and its rewrite
mask is 64 bits, one macro word. A line passes verify with at most one failed bit left, which keeps three of the
four corrections for retention errors.

The Chien search evaluates ``CHIEN_POSITIONS`` positions per clk_ck cycle, 36 by default and legal from 24 to
48. It is the parameter that moves the cell count most, and it is set once, after the first synthesis, to bring
the placed count nearest 50,000. Reads then run at one line per max(16, ceil(576 / N)) clk_ck cycles, and the
scheduler spaces reads by that amount when N is below 36.

Data flow
---------

Write. The front end takes a line in two 256-bit beats, compares its address with the 64 live slots and with
the read queue, and writes it into a free slot: beat 0 into macros 0 to 3, beat 1 into macros 4 to 7. The staged
line crosses to clk_ck, the encoder computes the 40 parity bits, and parity with metadata is written into macro
8. The slot's ready flag is set in clk_fe one cycle after that write, because the macro has no timing arc from
wclk to rclk and a read in the same cycle returns the old word. The scheduler reads the whole slot, 640 bits, in
one clk_dfi cycle into the slot register in the spine, and the write gearbox sends it west as eight 72-bit
beats with their mask bits.

Verify and rewrite. Each write is followed by a verify read of its line. The slot register is loaded again
ahead of the read data, and its beats go to the comparator in step with the read-back beats on the same 80-wire
stream. The comparator counts failed bits and ORs each group into the rewrite mask. A line passes with at most
one failed bit. Otherwise, while rewrites remain, the mask crosses to clk_fe, is written into macro 9, and one
clk_fe cycle later the slot is ready again as a rewrite. A rewrite sends the buffered codeword again with
dfi_wrdata_mask set to the inverse of the stored mask, so only failed groups are written. A retired slot returns
a write response and becomes free.

Read. A read whose line matches no live slot is issued from the head of the read queue when a return-buffer
entry is reserved for it, so DFI read data is never stalled. The decoder takes the burst at 36 bits per clk_ck
cycle: syndromes while the burst arrives, the key-equation solver in at most 16 cycles, then the Chien search
and correction. The corrected line leaves as a 144-bit stream, one quarter per clk_fe cycle, crosses the write
buffer's spine to the return buffer in the east band, and goes out in two 256-bit beats.

Batching and ordering
---------------------

A slot runs through these states: free, filling, encoded, ready, written, verifying, and then retired or ready
again as a rewrite. It is live from allocation until retirement.

Ready slots, first writes and rewrites alike, are issued in batches. A batch closes and is issued at once when
any of these holds:

1. the front end holds a write on a live line;
2. the head read waits on a live slot, which counts as no read ready;
3. 48 of the 64 slots are occupied;
4. the oldest ready slot has seen eight reads pass it, or, for a rewrite, READ_PASS_LIMIT reads counted from its
   verify decision, after which no further read issues until the rewrite is issued;
5. no read has issued for 16 clk_dfi cycles while a slot is ready;
6. eight slots are ready.

A batch takes every ready slot at the moment it closes, at most eight. Its writes go back to back, then its
verify reads back to back, and then reads resume. A slot is never in two batches. Rule 5 keeps a ready write
from waiting on a channel whose reads have stopped, whether the queue is empty, the head read is blocked or
the return buffer is full.

Ordering follows acceptance for each line, and a write is accepted with its second beat:

- A write to a live line is held in staging until that slot retires.
- A write to a line with an earlier read still in the read queue is held until that read is issued.
- A read waits at the head of the queue while its line matches a live slot, or while a write to its line
  accepted before it is still in staging, until that write retires.
- When one retirement releases both a held write and a waiting read on one line, the one accepted first goes
  first.
- A write's beat 1 and a read to the same line in the same clk_fe cycle count as write first.

These rules, with the host obligations of the interface document, bound every wait, so neither channel can
hang the other.

Throughput
----------

The scheduler and the testbench's device model use the same fixed DFI timing, in clk_ck cycles: read latency
20, write latency 14, burst 16, 6 cycles from the last write beat to a read command, and a 2-cycle bus gap from
read to write. Commands are issued only after dfi_init_complete.

Reads. One read command every eight clk_dfi cycles fills the data bus, which is one line per 16 clk_ck. The
decoder keeps up at N = 36, because 576 / 36 = 16.

Mix. A batch of k writes pays one write-to-read turnaround. The data bus is idle from the last write beat until
the first read beat, 6 + 20 = 26 cycles, and for the 2-cycle gap before the next batch. A batch of k writes,
their k verify reads and 2k reads therefore takes

    T(k) = 16k + 16k + 32k + 26 + 2 = 64k + 28 clk_ck for 3k lines,

or 21.3 + 9.3 / k cycles a line. Batches of at least three writes are needed for 25 cycles a line:

======= ============ ==============
k       T(k)         cycles a line
======= ============ ==============
1       92           30.7
2       156          26.0
3       220          24.4
4       284          23.7
8       540          22.5
======= ============ ==============

A rewrite adds one write and one verify read, 32 cycles, to a later batch. With 1% of writes rewritten once,
that is 0.01 x 32 / 3 = 0.11 cycles a line. The batches formed by rule 4 in a 2:1 mix hold about four writes,
because eight reads pass while four writes arrive, so the mix runs at about 23.8 cycles a line against the 25
required.

Read return buffer. An entry is reserved at the read command and freed when the host takes the second beat.
At N = 36 the decoder returns the first corrected quarter 44 to 46 clk_ck after the first beat enters it:

==================================================== ==========================
step                                                 clk_ck after the command
==================================================== ==========================
first beat at the DFI port                           20
first beat into the decoder                          22 to 23
first corrected quarter out                          66 to 69
last quarter out, line complete in the buffer        82 to 85
fe_rdata_valid, beat 0 taken                         about 89
beat 1 taken, entry free                             about 93
free entry seen by the scheduler                     about 95
==================================================== ==========================

At one read per 16 cycles, an entry held for 95 cycles needs ceil(95 / 16) = 6 entries. The buffer holds six
lines. The margin is one cycle at N = 36, and it grows for N above 36 (shorter decoding) and for N below 36
(reads spaced further apart).

Verify turnaround. The decision is taken at most 12 clk_ck cycles after the clk_dfi edge that takes the last
read-back beat into the DFI port register:

=============================================================== ========
stage                                                           clk_ck
=============================================================== ========
second 36-bit half of the last beat handed to clk_ck            2
comparator count and mask complete, done aligned to clk_dfi     8
decision register in the scheduler                              2
total                                                           12
=============================================================== ========

Clocking
--------

================ ============================== =========== ==========================================
clock            source                         period      clocks
================ ============================== =========== ==========================================
clk_ck           port, west edge                0.833 ns    codec, comparator, DFI gearing's clk_ck side
clk_dfi          clk_ck / 2, on the block       1.667 ns    DFI, scheduler, write-buffer read port
clk_fe           clk_ck / 4, on the block       3.333 ns    front end, write-buffer write port
hclk             port, north edge, async        2.5 ns      AHB registers
clk_pt           port, south edge, async        0.833 ns    pass-through only
================ ============================== =========== ==========================================

The dividers are two clk_ck registers near the clk_ck pin, with no reset. The pair (clk_fe, clk_dfi) runs
00, 11, 10, 01, so every clk_fe rising edge is also a clk_dfi and a clk_ck rising edge. The generated clocks
are defined on the outputs of their bypass muxes, with -edges stating this phase. The clk_ck domain keeps a
separate copy of the divider state, ck_phase (0 in the clk_ck cycle that starts at a clk_fe edge, then 1, 2, 3),
and the clk_dfi domain keeps dfi_phase (0 in the clk_dfi cycle that starts at a clk_fe edge).

phy_sync is registered at the pin and restarts the dividers into state 00 only while the clk_ck-domain reset is
asserted, which is also when every other domain is in reset. A restart at any other time would shorten a
divided cycle below the period that timing analysis assumes, so it is ignored. The restart can shorten one
clk_fe cycle to two clk_ck cycles, and then only while the logic on clk_fe is in reset.

Crossing rule. Every signal between clk_ck, clk_dfi and clk_fe goes from a register straight to a register in
the other domain, with at most a 2:1 mux between them. Each such path is timed as a single-cycle path, 833 ps
between clk_ck and a divided clock and 1,667 ps between clk_dfi and clk_fe, with no exception. A fast domain
samples a slow register once per slow cycle, in its first fast cycle (clk_ck at ck_phase 0 or 2 for clk_dfi and
at ck_phase 0 for clk_fe, clk_dfi at dfi_phase 0). A fast register read by a slow domain changes only at the
start of a slow cycle and holds for the whole slow cycle, so a one-cycle event is seen exactly once. The
crossing registers are placed next to each other, so the 833 ps window is spent on skew margin and not on
logic.

hclk and clk_pt are asynchronous to the channel. Configuration crosses from hclk in a held register with a
toggle through ``wve_sync`` and an acknowledge back, and the counters cross the other way by snapshot, toggle
and acknowledge. The held register and the snapshot have no reset, so a reset on either side during a transfer
cannot change them while the other side samples them. The pass-through never meets another domain.

Modes. ``func``, and ``shift`` at 200 MHz on clk_ck. With scan_mode = 1 every register is clocked from clk_ck:
the dividers are bypassed and the hclk and clk_pt roots are muxed to clk_ck. There are 16 chains, ordered by
clock tree and location, with a lockup latch where a chain changes tree. Clock gates are ICG cells whose test
enable is scan_en, and their enables are forced to 1 while their domain is in reset, so every register behind a
gate sees its reset.

Clock tree targets
------------------

============================================================ ===================
target                                                       value
============================================================ ===================
clk_ck insertion delay                                       at most 350 ps
clk_dfi and clk_fe insertion delay                           at most 420 ps
skew within each domain                                      at most 80 ps
skew between clk_ck and each divided clock at crossings      at most 80 ps
clk_fe at the east-edge port registers                       380 +/- 40 ps
macro clock pins ahead of their registers                    at most 30 ps
============================================================ ===================

With 3% setup uncertainty (25 ps) and 80 ps of skew, a crossing from clk_ck keeps 728 ps of its 833 ps for
clock-to-output, wire, the one mux and setup. At the fast corner the same 80 ps plus the 8 ps hold uncertainty
must be covered by the minimum path. The macro clock pins are clocked up to 30 ps before their registers,
which eases the macros' 50 ps input hold and speeds their read path while keeping inside the 80 ps crossing
skew. The rest of the macros' hold is met by buffers in the spine, and the crossing report counts the macro
clock pins as crossing registers. The clk_fe latency at the east ports matches the scheduler's own clock, so
that the 1,500 ps budget holds on both sides, and the measured figure is handed to the scheduler's owner.

Port budgets
------------

Input and output delays are counted from the mean clock arrival at the port registers. Every port is driven by
BUFx4_ASAP7_75t_R and loaded with 10 fF.

============== ============ ========== ============== ========================== ===========
interface      clock        period     budget outside uncertainty                 left inside
============== ============ ========== ============== ========================== ===========
DFI            clk_dfi      1,667 ps   667 ps         50 ps                      950 ps
phy_sync       clk_ck       833 ps     667 ps         25 ps                      141 ps
front end      clk_fe       3,333 ps   1,500 ps       100 ps                     1,733 ps
AHB            hclk         2,500 ps   1,375 ps       75 ps                      1,050 ps
pass-through   clk_pt       833 ps     450 ps         25 ps                      358 ps
any, shift     clk_ck       5,000 ps   2,000 ps       150 ps                     2,850 ps
============== ============ ========== ============== ========================== ===========

phy_sync leaves only 141 ps inside the block, so it goes straight into a register at the pin. Every other port
also meets its port register first.

Resets
------

================ ======================================== ==========================================
reset            port                                     domains
================ ======================================== ==========================================
channel          rst_n, asynchronous, active low          clk_ck, clk_dfi and clk_fe
AHB              ahb_hresetn, active low, deasserted      hclk alone
                 synchronously to hclk
================ ======================================== ==========================================

rst_n passes one ``wve_sync`` in the clk_fe domain. When the request rises, chan_stop rises at once: front-end
ready and valid outputs fall and the scheduler issues no new command. rst_fe follows one clk_fe cycle later.
rst_dfi and rst_ck follow eight clk_fe cycles after the request, taken from clk_fe registers by a clk_dfi and a
clk_ck register, so that a write burst already issued (write latency 14 plus burst 16, 30 clk_ck) completes with
its own data and mask. Without that drain the data and mask registers would clear to zero in mid-burst and
store an all-zero line, which is a valid codeword and would read back clean. On release, rst_ck and rst_dfi
fall first, rst_fe one clk_fe cycle later and chan_stop one clk_fe cycle after that, so the ports open only
when every domain behind them runs. The pass-through has no reset.

Channel reset length. Counted in clk_ck cycles after rst_n falls, with the synchronizer taking 8 to 12 cycles
each way:

=============================================================== ========================
requirement                                                     rst_n low at least
=============================================================== ========================
rst_dfi and rst_ck asserted (12 + 32 + 2 = 46, released at      40
rst_n rise + 8 or later)
last read burst issued before chan_stop arrived (12 + 36 + 2    42
= 50) before the read gearbox leaves reset
hclk side sees the channel in reset (3 hclk, 9 clk_ck)          47
phy_sync window, from 60 cycles after rst_n falls, still open   61
channel minimum                                                 96
=============================================================== ========================

96 clk_ck leaves a phy_sync window of 36 cycles and at least 35 cycles of margin on every other term. Read
beats that still arrive after the gearbox leaves reset find no read outstanding and are dropped and counted as
stray beats.

AHB reset length. ahb_hresetn is the hclk domain's own synchronous reset, timed within the AHB budget, so a
transfer in the first hclk cycle after it completes. It must be low for at least 8 hclk cycles (20 ns). A
configuration toggle in flight reaches the channel side within three clk_dfi cycles (5 ns), and its acknowledge
returns through the two-stage synchronizer within three hclk cycles, so no toggle is in flight when the reset
ends. The hclk side sends no configuration while in reset.

A reset of one domain alone:

- Channel reset alone. Every accepted write, queued read, response and read data not yet taken is lost, and
  the host re-issues them. The channel restarts with the default limits (3 rewrites, 8 reads), and the hclk
  side, seeing the channel leave reset, sends the register values again, so the limits in use equal the
  registers whatever happened before. The counters restart at 0. The AHB port keeps working.
- AHB reset alone. The registers read their reset values. The channel keeps running with the limits it had,
  and is then sent the reset values. The counters read 0 until the channel's next snapshot.

No port takes a transfer while the logic behind it is in reset.

Floorplan
---------

The outline is a rectangle 1.3 times taller than wide, sized for 54% utilization of cells and macros inside a
core margin of m = 2.16 um (eight rows) on each side. With A the area of cells and macros, the core area is
A / 0.54, and the die width W solves

    (W - 2m) (1.3 W - 2m) = A / 0.54,

rounded up to a 0.4 um step, with the die height 1.3 W on the matching 0.52 um step. The estimate before
synthesis is A = 9,000 um2 (ten macros of 8.36 x 28 um, 2,341 um2, and about 6,660 um2 of cells):

========================== =============================
figure                     estimate before synthesis
========================== =============================
core area needed           16,667 um2
die                        117.2 x 152.36 um
core                       112.88 x 148.04 um
utilization                53.9%
========================== =============================

The first synthesis replaces A, and the flow computes the outline from the synthesized netlist by the same
formula.

Bands. The core is divided west to east in proportion 18 : 40 : 32 : 25, following the data flow:

============== ============ ====================================================================
band           width (est.) contents
============== ============ ====================================================================
west           17.7 um      clk_ck entry, dividers and reset synchronizers at mid-height, DFI port
                            registers and gearboxes, scheduler
center-west    39.3 um      decoder and comparator; the pass-through crosses it north to south
center-east    31.4 um      write buffer: two macro columns and the 14 um spine between them
east           24.5 um      front-end port registers along the edge, staging registers and encoder,
                            read return buffer
============== ============ ====================================================================

Macros. Two columns of five macros face each other across the 14 um spine, centered in the write-buffer band.
The west column is mirrored (MY) with its pins east, and the east column is unmirrored (R0) with its pins west,
since the macro's pins are on its left M4 edge. The macros are stacked on a pitch of 104 rows (28.08 um), so a
column is 140.32 um tall, and the column is placed on an eight-row step, which keeps each macro on a row and its
M4 pins on their tracks. The data macros 0 to 7 and macro 8 (parity and metadata) are read and written as one
slot, and macro 9 (mask) is written alone.

Wiring over the columns. A column blocks every east-west signal layer except M6, which has 2,190 tracks over
140 um and at most about 1,800 usable after its straps and the router's derating. Only narrow streams cross it: going west, one 72-bit beat
with its 8 mask bits per clk_dfi cycle, shared by writes and verify; going east, the 144-bit corrected stream
and the 64-bit rewrite mask; and the 256-bit write data beat from the front end over the east column. With
about 150 control wires each column carries fewer than 600 wires. The spine holds the write-buffer address,
enable and mask registers, the 640-bit slot register with the write gearbox, and the macros' hold buffers.

Pins. West edge: DFI (189 pins) and clk_ck, rst_n, phy_sync and test (37 pins). East edge: front end (661
pins). North edge: AHB (84 pins) toward the west half and pt_out (288 pins) spread over the codec's width.
South edge: clk_pt and pt_in (289 pins) under the codec. The pass-through's first stage sits in rows along the
south edge and its second along the north edge, and its 288 wires cross the codec on M5 and M7.

Power. M1 rails, M5 to M7 straps, and an M8 and M9 mesh fed at the block's M9 pins, with M5 straps over the
macros' M4 supply pins. Signals use M1 to M7. Static IR drop is at most 2% per rail, assuming 1.5 mW for each
macro. SLVT is at most 28% of cells, and LVT is the main flavor.

Protocol model checking
-----------------------

The write buffer's protocol was model-checked in Murphi before its RTL was written. The models are in
``model/murphi`` and ``make model`` runs them with rumur, compiling each verifier with ``cc -O2 -mcx16``. A run
fails on any error or a five-minute time-out. Idle fields are undefined when a slot or entry is freed, which
keeps the state count down.

Message model (``wve_messages.m``). Front end, write buffer, scheduler and device exchange messages through
in-order queues, and each request is one whole-line step. A message that its receiver's state does not expect is
an error. The model checks ownership (a slot has one owner, a line at most one live slot), data (a read returns
the value of the last write accepted before it, as left by that write's last verify), order (read data in
request order, write responses in order for each line) and deadlock (every request completes, checked as a
liveness property and by stuck states). Its size is two lines, two slots, a read queue of two, one return
entry, one response entry, three writes, three reads, two write errors, RETRY_LIMIT 1, a read-pass limit of 1,
batches of two and a high-water mark of two slots. It covers two writes to one line followed by reads, the
release of a held write and a waiting read at one retirement, a full return buffer with the host withholding
read data until a write response, and a channel that goes idle with a ready write. It explores 2.5 million
states in about 50 s on two threads. It leaves out timing, the clock crossings, resets and the decoder.

Pipeline model (``wve_pipeline.m``). One rule firing is one clk_dfi edge, and the clk_fe registers change on
every second edge. The model holds the scheduler's tables (slot states, ready flags, the read queue head,
batch state, read-pass counters, the 16-cycle idle timer), the front end's slot table, staging, read queue and
return buffer, and the macro words. It uses the DFI timing above in clk_dfi cycles, the decision 6 cycles after
the last verify beat, the corrected line in the return buffer 44 cycles after the command, and a two-cycle encoder. The scheduler sees
front-end tables one cycle late through its crossing registers, and its pulses to the front end are held for a
whole clk_fe cycle. It has only the stalls and bypasses stated in this specification. Besides the message
model's checks, it checks that the slot register never loads a codeword or mask older than the one in force.
Its size is two lines, two slots, two writes, two reads and one write error, and it explores 320,000 states in
about 120 s on two threads, most of it proving liveness. It leaves out the full-size limits (eight reads, 48 of 64 slots,
batches of eight), resets, the AHB crossing and beat-level data.

Counterexamples. Each of these was found by a run with one rule removed, and each is a testbench case:

======================= =============================================================================
run                     scenario and outcome without the rule
======================= =============================================================================
messages, rules 1, 2,   Write A, read A, read A, write A. The first write takes a slot and becomes
4 and 5 removed         ready, the second is held on the live line, and the head read waits on the
(DR-1)                  slot. No batch closes below the high-water mark, and both channels hang.
messages, rule 5        Write B, read A, read A, write A (held behind the earlier reads to A), read B.
removed                 The first read to A fills the return buffer. The host withholds its data until
                        write B responds, which it may, since write B was accepted first. The second
                        read cannot issue, write B is ready with no closing rule true, and everything
                        hangs.
messages, write not     Read A, then write A. The write takes a slot, the read waits on the live slot,
held behind an earlier  and after the write retires the read returns the new data, although it was
read                    accepted before the write.
messages, host          Read A, read A, write A (held behind the reads), read A. The first read fills
waiting on any write    the return buffer, and the host withholds its data until the write responds.
                        The second read cannot issue, the write is held behind it, and everything
                        hangs.
pipeline, rewrite       Write A, whose first write stores an error, then read A. At cycle 56 the verify
ready at its decision   decision asks for a rewrite. The head read waits on the live slot, so a batch
(DR-4)                  closes at 57 and the rewrite is issued at 58. The slot register loads at 59,
                        one clk_fe edge before the front end writes the new mask at 60, and the rewrite
                        would use the old mask.
pipeline, rule 5        Write A with read A in the same clk_fe cycle, the write fails verify once, read
removed                 A and write A follow during the rewrite. After the rewrite passes, both reads
                        issue and the second write becomes ready with no traffic left, and it is never
                        issued.
pipeline, write not     Read A, read A, write A at cycle 6 while the second read is queued behind the
held behind an earlier  first, which holds the only return entry. The write takes a slot at cycle 8,
read                    the second read waits on it, issues only at cycle 68, after the write retired,
                        and returns the write's data.
======================= =============================================================================

Every one of these runs is part of ``make model``, which requires each to fail with its own message, so the
models are seen to fail when a rule is broken. With every rule in place both models pass.

Decisions. Writing the models required these decisions, which the interface document states as outcomes:

- A write is held while a read to its line accepted before it is still in the read queue. Without it a read
  can return data written after it was accepted.
- The host may withhold read data only until responses to writes accepted before that read, and it must not
  withhold write responses for read data. A host that waits on a later write can hang the channel, because
  that write may be held behind a read that needs a return entry.
- Closing rule 5 is required. Rules 1 to 4 and 6 leave a ready write stranded when reads stop or are blocked.
- A rewrite is ready only through the clk_fe-side flag set one cycle after its mask is written.
- A ready flag is cleared when the batch takes the slot, and the scheduler ignores the lagging copy of the flag
  while it holds the slot. The copy is never stale when the scheduler returns the slot, because a verify takes
  far longer than the crossing.
- The scheduler needs no stall of its own after issuing a read. The front end's queue head reaches the
  scheduler's copy within five clk_dfi cycles of the issue, and the next read command is at least eight cycles
  later.
- A write's beat 1 and a read to its line in the same clk_fe cycle count as write first.
- The read-pass count for a rewrite starts at the verify decision.

Verification
------------

The top-level testbench is written from the interface document, with a device model that applies the DFI
timing, stores groups whose mask bit is 0, injects write and read errors, and checks every DFI rule. It prints
``FIGURE read_cycles_per_line`` from a sustained read run and ``FIGURE mix_cycles_per_line`` from a 2:1 run
with 1% of writes failing verify once, and the second run gives the activity for power. The macro has only a
typical timing view, so it takes a 10% derate, and every figure that rests on it is an estimate.
