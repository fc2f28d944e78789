Anthem-WVE specification
========================

Anthem-WVE is the write-verify BCH ECC engine of one MRAM channel. It is placed once per channel, between the
channel's DFI PHY on the west edge and the channel scheduler on the east edge, and it is built flat in ASAP7 as
one level named ``anthem_wve`` with ten ``fakeregfile_64x64`` macros and a 1.2 GHz channel clock. It was planned
at about 50,000 standard cells, and its first synthesis has 59,521 (see Sizing). Every line the scheduler writes
is encoded, written through the DFI, read back and compared with the buffered codeword. Groups that failed are
rewritten, at most RETRY_LIMIT times, before the write is retired. Reads are decoded and corrected on the way
back. Everything seen at the ports and registers is given in the interface document, which is the reference for
verification.

Units
-----

=============== ============================ ================= ==================================================
unit            module                       clock             job
=============== ============================ ================= ==================================================
front end       ``wve_frontend``             clk_fe            valid/ready ports, write staging, ready queue,
                                                               read queue, read return buffer, write responses
encoder         ``wve_encoder``              clk_ck            parallel BCH encoder beside the staging registers
write buffer    ``wve_wbuf``                 clk_fe write,     64 slots in ten macros, 64 x 36-bit address and
                                             clk_dfi read      tag table with address match, live flags and
                                                               count, write gearbox in the spine
scheduler       ``wve_sched``                clk_dfi           write queue, batches, verify reads, rewrites,
                                                               reads, DFI command timing
DFI gearing     ``wve_dfi_gear``             clk_dfi, clk_ck   DFI port registers, 72-bit write and read
                                                               gearboxes, stray-beat filter
decoder         ``wve_decoder``              clk_ck            syndromes, inversionless Berlekamp-Massey,
                                                               Chien search, correction
verify          ``wve_verify``               clk_ck            read-back against codeword, failed bits (none,
                                                               one, several), rewrite mask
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
48. The decoder then accepts one line per max(16, ceil(576 / N)) clk_ck cycles. The scheduler spaces reads by 16
clk_ck, so the block is built for N of 36 or more. The value is chosen under Sizing.

Data flow
---------

Write. The front end takes a line in two 256-bit beats into its staging registers and compares its address
with the 64 live slots and with the reads it holds. It then allocates the lowest free slot, which stores the
line address and the tag in the write buffer's table, and writes beat 0 into macros 0 to 3 and beat 1 into
macros 4 to 7 in the next two clk_fe cycles. The staged line crosses to clk_ck, the encoder computes the 40
parity bits in seven 77-bit steps, and parity with metadata is written into macro 8. One clk_fe cycle after
that write the slot number is pushed into the front end's ready queue, because the macro has no timing arc from
wclk to rclk and a read in the same cycle would return the old word. Allocation waits only for a free slot and
for the encoder, so every slot can be live. The ready queue holds 64 slot numbers, one for each slot, so it
never fills. The front end loads one of them into its offer register with the line address and tag read from
the table by slot, and offers it to the scheduler.

The scheduler starts a burst by reading the slot from all ten macros in one clk_dfi cycle. There is no slot
register: the macros hold the words on their read ports while the write gearbox in the spine, an 8:1
multiplexer of 72-bit beats with their 8 mask bits, loads one beat per clk_dfi cycle into an 80-bit register.
Only that beat stream goes west. The next slot is read just after the eighth beat is taken, so writes run back
to back with no gap on the data bus.

Verify and rewrite. Each write is followed by a verify read of its line. The slot is read again through the
same gearbox ahead of the read data, and the DFI gearing takes each expected beat in the same cycle as the
read-back beat. The comparator classifies each line as having no, one or several differing bits and ORs each
group into the rewrite mask. A line passes with at most one failed bit. Otherwise, while rewrites remain, the
mask crosses to clk_fe and is written into macro 9, and one clk_fe cycle later a clk_fe event marks the line
ready again as a rewrite. A rewrite sends the buffered codeword again with dfi_wrdata_mask set to the inverse
of the stored mask, so only failed groups are written. A retired slot returns a write response and becomes
free. A line's address and tag are held in the write buffer's table until it is offered, and from then on they
travel with the line through the scheduler's write and verify queues, as does its retry count, which starts at
0 when the scheduler takes the line. A rewrite stays in the scheduler and never returns to the ready queue.

Read. A read whose line matches no live slot is issued from the head of the read queue when a return-buffer
line is reserved for it by a scheduler credit, so DFI read data is never stalled. The decoder takes the burst at
36 bits per clk_ck cycle: syndromes while the burst arrives, the key-equation solver in 8 cycles, then the Chien
search and correction. The corrected line leaves as a 144-bit stream, one quarter per clk_fe cycle, crosses the
write buffer's spine to the seven-line return buffer in the east band, and goes out in two 256-bit beats.

Codec latencies, in clk_ck cycles, as seen by the receiving clock:

============================================================== ==============================
step                                                           clk_ck
============================================================== ==============================
encoder, start to done seen by clk_fe                          12
decoder (N = 36), from the clk_ck edge that starts the cycle    48 for a line starting at
of the first piece to the clk_fe edge that takes quarter 0     ck_phase 0, 50 at ck_phase 2
decoder at N = 24 and N = 48                                   56 or 58, and 44 or 46
key-equation solver                                            8
verify, last beat in to done seen by clk_dfi                   2, or 3 for a line that ends
                                                               in ck_phase 1 or 3
read command at the DFI port to fe_rdata beat 0                92 or 94
============================================================== ==============================

The block builds the decoder at N = 36, so the figures at 24 and 48 are those of the decoder unit alone
(``wve_decoder``), whose ports are:

=========== === ===== ===========================================================================
port        dir width meaning
=========== === ===== ===========================================================================
clk         in  1     clk_ck
rst         in  1     synchronous reset, active high (rst_ck in the block); a line in progress is lost
phase       in  2     ck_phase
scan_en     in  1     test enable of the line buffer's clock gates, 0 in functional operation
in_valid    in  1     a piece on in_data, in 16 consecutive cycles for each line
in_first    in  1     with the first piece of a line only
in_data     in  36    piece j, 0 to 15, holds codeword bits 36j + 35 to 36j, bit 36j on in_data[0]
out_valid   out 1     a quarter on out_data
out_quarter out 2     the quarter q, 0 to 3 in turn
out_data    out 144   quarter q holds codeword bits 144q + 143 to 144q, bit 144q on out_data[0]
out_status  out 2     the line's status, the same with all four quarters
=========== === ===== ===========================================================================

The outputs change at the clk_ck edge that starts ck_phase 1 and hold for one clk_fe cycle. A corrected line
comes out with every flipped bit corrected, parity bits included, and an uncorrectable line comes out as
received. The unit takes a line in any ck_phase, but the block starts lines only at ck_phase 0 or 2, because
the DFI gearing passes each clk_dfi beat from an even ck_phase. The front end keeps bits 0 to 535 of the line
and takes the status with quarter 3.

Batching and ordering
---------------------

A slot is live from allocation until retirement. In between, the line is filled and encoded in the front end,
waits in the ready queue, is taken into the scheduler's eight-entry write queue, is written and verified, and
is then retired or queued again as a rewrite. The scheduler takes a line only while its write queue and its
verify reads in flight together hold fewer than eight lines. The write queue is full when they hold eight.

Ready queue. The front end keeps the slot numbers of encoded lines in a 64-entry queue on clk_fe, in the order
in which they became ready. Because the encoder takes one line at a time, that is also the order of
allocation, so the queue is in age order. Entries move up toward the head, so that an entry can be removed
from any position in one clk_fe cycle. The front end's offer register holds one line, and it is loaded from
the head unless a blocking slot is waiting (below). A line is offered once, and the scheduler takes one line
about every three clk_fe cycles. The choice of a line and the load of the offer register take one clk_fe cycle
from registers to registers: each registered blocking slot is compared with the 64 entries, an OR over the
entries up to the match marks those that move up, and the chosen slot reads the line address and tag from the
table, a 64-way multiplexer of 36 bits, into the offer register.

================================ ============================= ======== ====================================
item                             width                         clock    held in
================================ ============================= ======== ====================================
ready queue                      64 x 6-bit slot, 7-bit count  clk_fe   front end
line address and tag             64 x (28 + 8) bits            clk_fe   write buffer table, written at
                                                                        allocation
live count and high-water flag   7 bits and 1 bit              clk_fe   write buffer, the flag sampled by
                                                                        the scheduler at the start of
                                                                        dfi_phase 1
blocking slots (write_held,      2 x (1 + 6) bits              clk_fe   front end, sampled by the scheduler
head_blocked)                                                           at the start of dfi_phase 1
retry count                      2 bits a line                 clk_dfi  scheduler's write and verify queues
read turn                        1 bit and a 4-bit read count  clk_dfi  scheduler
================================ ============================= ======== ====================================

Every signal in the table that crosses between clk_fe and clk_dfi follows the crossing rule under Clocking,
like the offer it joins.

Blocking slots. The address match of the write buffer returns the matching slot with the hit. The query
address is registered, and the 64 comparators and the encoding of the matching slot fit one clk_fe cycle into
the hit and slot registers. A staged write that matches a live slot is held, and that slot is the held
write's blocking slot. A read at the head of the read queue that matches a live slot waits, and that slot is
the head read's blocking slot. The head read is the oldest read not yet issued, so the front end's head is
the head read only while the scheduler's read queue is empty, and until then rule 2 and its hold below do not
apply. A head read that waits on a write still in staging has no blocking slot. A staged write and each
queued read keep the slot of their last match and are checked again until they miss, so for a few clk_fe
cycles after a retirement a blocking slot can name a slot that is already free. The scheduler then holds its
batches as for a line on its way, or closes one when the write queue is full, until the check misses.

Lines in the write queue, first writes and rewrites alike, are issued in batches. A batch closes and is issued
at once when any of these holds:

1. a held write's blocking slot is in the write queue and every line ahead of it there is ready, or the write
   queue is full and the blocking slot is neither in it nor among the verify reads in flight;
2. the same, for the head read's blocking slot, and such a head read counts as no read ready;
3. 48 slots are live, outside a read turn;
4. a line waiting in the write queue has seen eight reads issue since the scheduler took it, or a rewrite has
   seen READ_PASS_LIMIT reads issue since its verify read command;
5. no read or verify read has issued for 16 clk_dfi cycles while a line is ready;
6. eight lines are ready, outside a read turn.

A batch takes the ready lines at the head of the write queue when it closes, up to the first that is not ready
(a rewrite whose mask is not yet written), at most eight. Its writes go back to back, then its verify reads
back to back, and then reads resume. A verify read is issued only while the front end's eight-entry response
queue has room for its outcome, so a retirement never waits. A slot is never in two batches.

Take-ahead. Writes to different lines have no order between them, so the line that blocks a held write or a
waiting head read is taken out of the age order and into the next batch:

- The front end loads a blocking slot into the offer register next, ahead of the head of the ready queue, and
  removes it from the queue. A line already in the offer register is taken first. When both blocking slots
  wait in the queue, the held write's goes first. While a blocking slot is still being encoded, the front end
  loads no line other than the other blocking slot, so the scheduler keeps room for it.
- While a blocking slot is neither in the write queue nor among the verify reads and the write queue has room,
  no batch closes. The blocking line reaches the write queue within two offers of its encoding.
- When the write queue is full without it, rules 1 and 2 close a batch of the ready lines at the head to make
  room, and the blocking line is taken at the first verify decision that frees a place, or at the second when
  another line was already waiting in the offer register.
- While a blocking slot is in the write queue behind a line that is not ready, or is itself a rewrite whose
  mask is not yet written, no batch closes. The mask event marks a rewrite ready at most 10 clk_dfi cycles
  after its decision, and the batch that closes then holds the blocking line.
- While the blocking slot is among the verify reads in flight, rules 1 and 2 do not apply, because the line is
  retired or queued as a rewrite at its decision.

The scheduler compares each sampled blocking slot with the eight entries of its write queue and the four
verify reads in flight and registers the outcome, so rules 1 and 2, and the hold of every rule above, act one
clk_dfi cycle after the state that they test, as the other closing terms do.

Read turn. A read turn begins when a batch closes. Until eight reads have issued after it, or until the
scheduler holds no read once the batch's verify reads have issued, rules 3 and 6 do not close a batch. Rules
1, 2, 4 and 5 still do. A read is held when it is in the scheduler's read queue, or offered by the front end
and not yet taken, so a head read that waits on a live slot ends the turn. The turn counts to eight, the
figure of rule 4, and not to READ_PASS_LIMIT, because a lower limit already holds reads behind verify reads in
flight and would otherwise cut the turn to a read or two. Without the turn, a sustained stream of writes to
distinct lines keeps 48 slots live, rule 3 closes a batch as soon as the last one has issued its verify reads,
and no read issues.

Idle timer. The idle timer of rule 5 does not advance while the scheduler's head read waits only on a verify
read in flight that READ_PASS_LIMIT reads have passed: no batch is open, a return-buffer credit is free and no
rewrite in the write queue has reached the limit. The decision comes at most 23 clk_dfi cycles after the
verify read command, so the hold is bounded. Without it, with READ_PASS_LIMIT at 0 and a sustained write
stream, rule 5 closes each batch before the decisions free the reads.

Rule 5 keeps a ready write from waiting on a channel whose reads have stopped, whether the queue is empty, the
head read is blocked or the return buffer is full. Rule 6 and rule 3 are the only rules that depend on
occupancy alone, and the read turn keeps both from cutting a run of reads short.

Read passing is counted from the verify read command. Once READ_PASS_LIMIT reads have issued after a line's
verify read, no further read issues until that line is retired or its rewrite's write command is issued.

Ordering follows acceptance for each line, and a write is accepted with its second beat:

- A write to a live line is held in staging until that slot retires.
- A write to a line with an earlier read still in the read queue is held until that read is issued.
- A read waits at the head of the queue while its line matches a live slot, or while a write to its line
  accepted before it is still in staging, until that write retires.
- When one retirement releases both a held write and a waiting read on one line, the one accepted first goes
  first.
- A write's beat 1 and a read to the same line in the same clk_fe cycle count as write first.

Every wait is bounded. A held write or a waiting head read waits for its blocking line, which the take-ahead
puts into the next batch or, when the write queue is full, the one after it. A write that is not held waits
for a free slot and then behind at most 63 older lines, which leave in batches of up to eight. A read waits
for at most five reads ahead of it and one batch, because of the read turn. The figures are derived under
Throughput and stated in the interface document. Release 1.3 allocated a slot only while its four-entry ready
queue had room, so at most twelve slots were live and rule 3 could never fire. The bench's ordering run holds
write responses back and counts the lines accepted before fe_wr_ready stays low. It counted 21 of 80 on
release 1.3 and counts 73 on the revised design, the eight lines whose responses wait, 64 live ones and one
in staging.

Throughput
----------

The scheduler and the testbench's device model use the same fixed DFI timing, in clk_ck cycles: read latency
20, write latency 14, burst 16, 6 cycles from the last write beat to a read command, and a 2-cycle bus gap from
read to write. Commands are issued only after dfi_init_complete.

Reads. One read command every eight clk_dfi cycles fills the data bus, which is one line per 16 clk_ck. The
decoder keeps up at N = 36, because 576 / 36 = 16. The sustained read run measures 16.0 clk_ck a line.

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
required. The workload run measures 23.8.

Below 48 live slots rule 3 does not fire, and the read turn only holds rule 6 back, so the mix batches are those
of rule 4. The reference model's 2:1 run (``model/wve_ref.py flow``) forms batches of 4.04 writes and runs at
23.8 cycles a line.

Latency bounds. The bounds of the interface document follow from the DFI timing and these fixed delays of the
design, in clk_dfi cycles, with every verify passing and the host taking responses and read data at once:

=============================================================== ========
step                                                            clk_dfi
=============================================================== ========
verify read command register to decision                        23
decision to slot free for allocation                            6
decision to fe_wrsp_valid                                       8
allocation to the line's first possible take                    20
takes, one line every                                           6
rewrite decision to its mask event                              10
read command register to fe_rdata_valid with beat 0             48
=============================================================== ========

From a batch's first write command to the next batch's first write command, a batch of k writes followed by
r reads takes

    P(k, r) = 8(k - 1) + 18 + 8(k - 1) + 8r + 12 = 16k + 8r + 14 clk_dfi.

With the buffer full and reads waiting, every batch holds eight lines and every turn eight reads, so
P = P(8, 8) = 206. With READ_PASS_LIMIT at 1 or 0 the second or the first read of a turn waits for the last
verify decision, 7 or 15 cycles more, and P is 213 or 221.

Write. Let c be the first write command of batch n + 1. Batch n's last verify read is at c - 76, its decision
at c - 53, and the staged write before W takes that slot at c - 47, so W's second beat is accepted at c - 43
at the earliest. The next slot frees at batch n + 1's first decision, c + 74 + 23 + 6. W then has 63 older
lines: seven of batch n + 1 still in verify and 56 waiting, which fill batches n + 2 to n + 8. W is the first
line of batch n + 9, which starts at c + 8P. Its verify read is 74 cycles later, and its response 23 + 8 after
that. The bound is 8P + 148, which is 1,796 cycles. The model's worst case is 1,768, because the encoder
allocates at most one line every 12 cycles while batch n's decisions free one every 8, so the last of them is
allocated 28 cycles later than assumed here.

Held write. The held write takes its blocking line's slot 6 cycles after that line's decision, 2 before its
response. Of the 63 other live lines, seven share the blocking line's batch m and 56 fill batches m + 1 to
m + 7, so the held write is the first line of batch m + 8. Its response comes at most 8P, 1,648 cycles, after
the response that it waits for. The model's worst case is 1,442, because no write is accepted while the held
write occupies staging, so the buffer is no longer full when it takes its slot.

Read. A read is accepted when the read queue has room, so at most five reads are ahead of it, three in the
front end and two in the scheduler. In the worst case it is accepted just after the read that ends a turn, at
cycle a. The next batch's writes start at a + 12, its verify reads end at a + 142, and the sixth read of the
next turn issues at a + 190, with beat 0 at a + 238. With READ_PASS_LIMIT at 1 or 0 the turn starts 7 or 15
cycles later. The model's worst case is 237.

Read behind a waiting read. While the head read waits on a live slot no read issues, so each read turn ends at
once, and rule 3 closes the next batch as soon as the last one has issued its verify reads. That batch holds
the lines that the scheduler could take by then: the 8 - k places that the last batch of k left free and the
k - 3 freed by its first decisions, five lines, which take P(5, 0) = 94. The worst order is a write to the
youngest live line Y, a second write to Y (held), a read of Y and a read R of another line. R is accepted just
after batch B1 closed without Y, at most 11 cycles before B1's first write and 142 cycles before B2's. Y is
taken ahead into B2. The held write takes Y's slot after Y's decision, too late for B3, and is taken ahead into
B4. The read of Y reaches the scheduler only after B5 has closed and issues after B5's verify reads, 82
cycles after B5's first write, and R issues 8 cycles later. The bound is 11 + 142 + 3 x 94 + 82 + 8 + 8 + 48,
which is 581 cycles, plus 7 or 15 at READ_PASS_LIMIT 1 or 0. The model's worst case is 507, with Y and the held
write in the middle of their batches and B1 of five lines.

Reads behind several waiting reads. Only the head read has a blocking slot, so the line of a second waiting
read is taken ahead only once the read before it has left the front end's queue, after its own line has
retired. By then the next batch has closed, because a head read that waits ends the read turn, so the read
ahead issues only after that batch's verify reads, and the second read's line goes into the batch after. Each
further read that waits on a distinct live line therefore adds two batches. The first closes one read after
the verify reads of the batch before, when at most two of them are undecided, so it holds at most six lines.
The second closes as soon as the first has issued its verify reads, with three undecided, so it holds at most
five. From the command of one such read to the next, the wait is

    12 + P(6, 0) + 16 x 5 + 2 + 8 = 212 clk_dfi.

With READ_PASS_LIMIT at 0 the read ahead issues only after the last decision of its batch, so the first batch
finds every place free and holds eight lines, and the wait is 12 + P(8, 0) + 16 x 5 + 2 + 8 + 15 = 259. A read
behind n reads that wait on distinct live lines is therefore issued within 581 + 212 (n - 1) cycles, and
within 596 + 259 (n - 1) at READ_PASS_LIMIT 0. n is at most 3, because only the front end's four-entry read
queue holds reads that wait on live lines: a read that the scheduler has taken matched no live slot, and a
later write to its line is held until it issues. The reference model, whose one read queue of six lets n reach
5, gives at most 204 cycles for each further read at READ_PASS_LIMIT 8 and 251 at 0.

Write held behind a read. A write to a line whose earlier read is still queued is held in staging until that
read's command issues, at most 190 cycles after the read was accepted (the read bound less the 48 cycles to
beat 0), so at most 190 cycles after the write. It then waits as a write that is not held, and its response
comes within 190 + 1,796 = 1,986 cycles of its beat 1, 63 more at READ_PASS_LIMIT 1 and 135 more at 0. No
other write is accepted while it is held, so the buffer drains meanwhile, and the model's worst case is that
of a write that is not held.

Apart from these cases, every bound assumes that, while the request waits, no other write is held and no
other read waits on a live slot.

The reference model runs these cases at clk_dfi granularity with the delays above: a full buffer under a
sustained write stream to distinct lines with a read stream, the held write with and without a read of its
line, both orders of a held write and a read to the youngest live line with a read of an untouched line
behind, three reads of the youngest lines not yet in the scheduler with a read of an untouched line behind,
and a write to a line whose read waits behind five reads. It prints the worst latencies against the bounds at
READ_PASS_LIMIT 8, 1 and 0:

=============================== ============== =========== =========== ===========
case                            bound (8)      model (8)   model (1)   model (0)
=============================== ============== =========== =========== ===========
write                           1,796          1,768       1,831       1,903
held write                      1,648          1,442       1,491       1,547
read                            238            237         244         252
read behind a waiting read      581            507         514         522
read behind three waiting reads 1,005          739         753         848
write held behind a read        1,986          1,768       1,831       1,774
=============================== ============== =========== =========== ===========

Read return buffer. A line of the buffer is reserved when the scheduler registers the read command, by taking
one of its seven credits, and the credit returns when the front end frees the line. At N = 36:

==================================================== ==========================
step                                                 clk_ck after the command
                                                     at the DFI port
==================================================== ==========================
credit taken at the command register                 -2
first beat at the DFI port                           20
first beat into the decoder                          24
first corrected quarter taken by clk_fe              72
line complete in the buffer                          88
fe_rdata_valid with beat 0                           92
beat 0 taken, beat 1 loaded, line free               96
credit back in the scheduler                         100
==================================================== ==========================

The figures are for a read whose first beat enters the decoder at ck_phase 0, and a read at ck_phase 2 adds 2
cycles. A line is therefore held for 102 to 104 clk_ck. At one read per 16 cycles that needs
ceil(104 / 16) = 7 lines, and the buffer holds seven. Six would limit reads to about one per 17 cycles. The
margin is 8 cycles at N = 36, and it grows at N = 48, where the decoder is 4 cycles faster.

Verify turnaround. The decision is made at most 8 clk_ck cycles after the clk_dfi edge that takes the last
read-back beat into the DFI port register, against the 12 allowed:

=============================================================== ========
stage                                                           clk_ck
=============================================================== ========
first 36-bit half of the last beat at the comparator            1
second half at the comparator                                   2
done, pass and mask, changing at the start of ck_phase 1 or 3   3
verify result registered in the scheduler                       4
decision outputs, taken only in dfi_phase 0                     6 or 8
=============================================================== ========

The smoke bench (``make smoke``) measures 5 clk_ck from that edge to the scheduler's decision register.

The comparator takes verify beats straight from the gearing's clk_ck registers, and the decoder takes read
beats one clk_ck later, so that a read line starts at ck_phase 0 or 2.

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
between clk_ck and a divided clock and 1,667 ps between clk_dfi and clk_fe, with no exception. The crossing
registers are placed next to each other, so the 833 ps window is spent on skew margin and not on logic.

No crossing register pair acts on an edge that both clocks share. In zero-delay simulation the divided clocks
rise a delta after clk_ck, so a clk_ck register that changes on a shared edge is seen new there, while in
silicon it is seen old. A register read by a slower clock therefore changes only on an edge that the slower
clock does not have, and holds until the slower clock has taken it, so a one-cycle event is seen exactly once.
A register that reads a slower clock's register samples only on an edge that the slower clock does not have:

============== ===================================== =====================================================
crossing       launching register changes            capturing register samples
============== ===================================== =====================================================
clk_ck to      at the start of ck_phase 1 or 3       every clk_dfi edge
clk_dfi
clk_ck to      at the start of ck_phase 1            every clk_fe edge
clk_fe
clk_dfi to     at the start of a clk_fe cycle (see   every clk_fe edge
clk_fe         below)
clk_dfi to     on its own edges                      at the edge that starts ck_phase 1 or 3
clk_ck
clk_fe to      on its own edges                      at the edge that starts ck_phase 1
clk_ck
clk_fe to      on its own edges                      at the edge that starts dfi_phase 1
clk_dfi
============== ===================================== =====================================================

The reset registers follow the same rule. rst_ck takes its clk_fe source at the edge that starts ck_phase 1,
and rst_dfi at the edge that starts dfi_phase 1. The scheduler's events to the front end (the offer and read
takes, the read-issued event and the verify decision) change at the start of dfi_phase 1 and hold through the
next clk_fe edge.

hclk and clk_pt are asynchronous to the channel. Configuration crosses from hclk in a held register with a
toggle through ``wve_sync`` and an acknowledge back, and the counters cross the other way by snapshot, toggle
and acknowledge. The held register and the snapshot have no reset, so a reset on either side during a transfer
cannot change them while the other side samples them. The pass-through never meets another domain.

Modes. ``func``, and ``shift`` at 200 MHz on clk_ck. With scan_mode = 1 every register is clocked from clk_ck:
the dividers are bypassed and the hclk and clk_pt roots are muxed to clk_ck. There are 16 chains, ordered by
clock tree and location at placement, and reordered after the clock tree so that each stretch of a chain on
one tree takes its flops leaf net by leaf net (its first and last flops stay). Chains 0 to 13 hold the clk_ck, clk_dfi and clk_fe registers, with a lockup latch
where a chain changes tree, chain 14 the hclk registers and chain 15 the pass-through, so no chain joins clocks
that are asynchronous in functional mode. Clock gates are ICG cells whose test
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

Clock trees as built
--------------------

Each tree has a target latency at the slow corner, chosen from the windows above. clk_fe must reach the
front-end port registers between 340 and 420 ps, clk_ck must stay within 80 ps of it at the crossings and at
most 350 ps itself, and in shift mode, where every tree takes clk_ck and the divided trees skip their
dividers, the mean of all registers lies near 320 ps:

======== ============== ==============================================================================
tree     target (ps)    how it is reached
======== ============== ==============================================================================
clk_ck   305 to 345     the tree builder's tree with four BUFx12f stages after its root buffer
clk_dfi  about 350      its divider, mux and the tree builder's tree, with no padding
clk_fe   360 to 400     gates cloned and driving their registers, no padding on the free branch
hclk     about 320      in shift mode; two HB4xp67 delay cells after its mux
clk_pt   about 320      in shift mode; one HB4xp67 after its mux
======== ============== ==============================================================================

clk_ck took two stages up to run 21. On the revised RTL's placement of run 22 two stages put clk_ck about
70 ps ahead of clk_dfi and 100 ps ahead of clk_fe at the crossing registers, all four crossings outside 80 ps
on the global route; four put its latest register at 343 ps there and meet three of them
(runs/22-empty-build.rst).

The trees are built by the flow's tree builder with BUFx12f buffers, and are completed by the flow's own steps
(``flow/cts_pre.tcl``, ``flow/cts_post.tcl``). The builder and every estimate of a tree before routing take
clock wires at 31.4 ohm and 0.171 fF a micron, the layers' values weighted by where run 17's route put its
clock wires (M2 19%, M3 42%, M4 22%, M5 13%, M6 4%, M7 1%). Only the trunks go on the clock layers M4 to M7,
and the leaf and gate nets, four fifths of the clock wire, lie mostly on M2 and M3. M5 alone, as the builder
took it before, read clk_fe's registers 23 ps earlier on average than the global route of the same
database, and the layer mix reads them within 4 ps on average (runs/18-tree-stage.rst). The steps:

- The two divider registers (SDFHx4), their next-state loops and the clk_dfi and clk_fe bypass muxes (AO22x2)
  sit beside the clk_ck pin on the west edge, each mux with an inverter of its own for its divided input, and
  are locked there once legalized, since the tree builder otherwise moves each mux towards its tree's sinks.
  A BUFx16f at the pin drives the dividers and the muxes' clk_ck inputs, so that no register hangs on the
  port's net. The pass-through mux, 120 um from the pin, takes clk_ck through a BUFx12f of its own at the pin.
- clk_fe's 92 clock gates drive registers spread over the front-end band (a line quarter's 144 registers
  span up to 60 by 90 um). Before the tree each gate is cloned for about every 8 of its registers, which are
  grouped by nearest centre so that a few outlying registers get a gate of their own (670 clones). The tree
  builder then builds the gates' tree in clusters of up to 8 within 35 um, with its wires buffered every
  40 um, and after it each gate, now an
  ICGx5, drives its registers directly; the builder's subtrees below the gates and the delay buffers it put
  on the free branch to match them are taken out. The gated registers then come one gate delay after the
  gates' clock pins, about where the free registers are.
- After the tree, a BUFx16f at the pin drives the clk_ck tree and a BUFx16f after each divided clock's mux
  drives its tree. The tree builder leaves a net behind an existing buffer unbuilt, so these buffers and the
  delay stages of the table above cannot go in before it; the stages are added behind the builder's clones
  of a mux too.
- The macros' clock pins are off the nets while the trees are built, so that the builder makes no macro tree
  of its own. A write clock is then driven by a BUFx12f at the nearest pin of a net of clk_fe's tree that
  drives leaf buffers; a read clock, whose pins lie 30 to 80 um from clk_dfi's sparse tree over the write
  buffer, by two BUFx12f from a net one level further up, the second beside the macro. Each feed is finally
  moved to the tree net whose arrival, with the feed's delay and about 0.3 ps a micron of wire, lands nearest
  12 ps ahead of the mean arrival of the registers that the macro talks to. An aim of 20 ps, for the
  macros' inputs, which need about 50 ps of hold in their view, put four write clocks 31 to 48 ps ahead at
  the tree stage, outside their window (runs/18-tree-stage.rst).
- The scan chains are reordered by leaf net (Modes, above).
- Timing is repaired for setup after the tree, both corners loaded, and then for hold in sessions of one
  corner and one mode each (``flow/cts_hold.tcl``), functional and shift at the slow and the fast corner.
  With both corners in one session the divided clocks take the slow corner's latency up to their dividers at
  the fast corner too.

The figures against the targets are in runs/11-clock-trees.rst (run 11, with the trials that led to the
present scripts) and the README. At the tree stage of run 11 every target but two is met: clk_fe's latest
register is 3 ps over 420 ps, and 7 of the 20 macro clock pins lie up to 32 ps early or 18 ps late. Those
figures were read with clock wires as M5, which the tree stage no longer uses. The hold repair after the
tree inserts about 4,400 buffers (4,364 in run 17, 4,274 on the revised RTL's first placement).
``make hold-causes`` sorts what each repair session finds by cause. In run 17 the largest causes at FF were
the pass-through inputs (288 inputs, up to 37 ps short), scan inputs within a tree, the front-end inputs,
the macros' inputs, which need about 50 ps of hold in their view, and the crossings into clk_fe that the
80 ps skew allows (runs/18-tree-stage.rst). The port inputs lack their delay because the minimum input
delay is zero from a reference register at the mean arrival and the derates apply to that register's clock
and the capturing one apart, which no clock change removes.

The routed trees come out later than the tree stage measured them. On the final databases of run 14 (flow
at commit 8bc2016, two ECO rounds), run 15 (commit 6ba4554, two ECO rounds with a crossing step), run 16
(commit e08bfa6, two ECO rounds with a crossing step and delay stages) and run 17 (commit 9fd9c94, run 16's
rounds and a clock twin for one register), extracted parasitics,
``make clock-figures`` within ``make signoff``, at the slow corner, in ps (run 12, one ECO round, gave
304 to 356, 302 to 380 and 345 to 458 ps of insertion and 52, 78 and 113 ps of skew):

=============================== ============== =============== ================ ================ ================ ================
figure                          target         tree stage      run 14, final    run 15, final    run 16, final    run 17, final
=============================== ============== =============== ================ ================ ================ ================
clk_ck insertion                at most 350    301 to 341      304 to 356       304 to 356       304 to 376       304 to 376
clk_dfi insertion               at most 420    310 to 362      302 to 379       302 to 379       302 to 383       302 to 383
clk_fe insertion                at most 420    364 to 423      349 to 497       369 to 475       357 to 457       357 to 458
skew clk_ck / clk_dfi / clk_fe  at most 80     40 / 52 / 59    52 / 77 / 147    52 / 77 / 107    72 / 81 / 101    72 / 81 / 101
crossings with clk_fe           -80 to 80      -77 to 78       -132 to 82       -96 to 80        -74 to 67        -74 to 67
clk_fe at the port registers    380 +/- 40     370 to 396      372 to 446       371 to 421       371 to 419       372 to 419
macro clock pins in window      -30 to +5      13 of 20        14 of 20         12 of 20         14 of 20         14 of 20
=============================== ============== =============== ================ ================ ================ ================

The global route's parasitics already read clk_fe's latest register at 452 ps, so the tree stage's
placement estimate was about 30 ps optimistic on the longest gated branches of clk_fe, and the trees are
best judged again at the global route. The crossings into and out of clk_fe and three of the four clk_fe
figures miss; the clk_dfi figures and clk_ck's skew meet theirs. Before the ECO, whose twins of 14 clock
drivers moved some gated registers earlier, clk_fe's skew was 96 ps and its earliest register 359 ps.
Run 14's ECO gave 40 leaf clock drivers a twin each; six of them hang on one quadrant net of clk_fe's gated
tree (clkbuf_2_2_0_clk_fe, 11 to 17 loads), whose slew then made its other leaves up to 48 ps later, so
clk_fe's latest register moved from 458 to 497 ps (runs/14-eco-leaves.rst). Run 15's ECO allowed at most two
twins on a net, and its first round moved clock stages for the crossing skew: every clk_fe register on a
crossing had come 22 to 132 ps after the register at its other end, all of them on the free branch of clk_fe's
tree. The latest leaf of that branch, wired to a parent 17 um away, moved to the input net of a nearer leaf
(49 ps earlier); the buffer above the free branch, which drives only the branch's top buffer, was taken out,
but it was the repeater of the root's 82 um wire, and the branch gained 3 ps instead of 29. clk_fe's crossing
with clk_ck was still 16 ps over its target, worst at a register of clkbuf_leaf_17_clk_fe_regs, a leaf of that
branch with no nearer parent within the step's reach (runs/15-eco-crossing.rst). Run 16's first round moved
three clk_fe leaves to nearer parents of their own clock within 25 um, and put one to three BUFx12f stages
(about 18 ps each at SS) between the leaf net and the clock pins of 37 groups of registers that came more than
65 ps ahead of their other end, 33 of the groups on clk_ck and four on clk_dfi. Every crossing
then meets its target, and the port registers lie inside their window. The stages cost clk_ck's insertion
target, whose latest register is now a decoder output behind three stages (376 ps), and clk_dfi's skew
(80.7 ps) (runs/16-eco-delay-stages.rst). Run 17 gave one register whose clock pin was over the slew bar
a twin of its driver beside it, and its figures are run 16's within 1 ps (runs/17-eco-clock-twin.rst).

Port budgets
------------

Input and output delays are counted from the mean clock arrival at the port registers. Every port is driven by
BUFx4_ASAP7_75t_R and loaded with 10 fF.

============== ============ ========== ============== ========================== ===========
interface      clock        period     budget outside uncertainty                 left inside
============== ============ ========== ============== ========================== ===========
DFI            clk_dfi      1,667 ps   667 ps         50 ps                      950 ps
phy_sync       clk_ck       833 ps     333 ps         25 ps                      475 ps
front end      clk_fe       3,333 ps   1,500 ps       100 ps                     1,733 ps
AHB            hclk         2,500 ps   1,375 ps       75 ps                      1,050 ps
pass-through   clk_pt       833 ps     450 ps         25 ps                      358 ps
any, shift     clk_ck       5,000 ps   2,000 ps       150 ps                     2,850 ps
============== ============ ========== ============== ========================== ===========

The requirements give 667 ps to DFI, a clk_dfi interface, and no figure for phy_sync. phy_sync runs at the
clk_ck rate, so it takes the DFI ports' share of their own clock's period, 667 of 1,667 ps or 40%, which is
333 ps of clk_ck's 833 ps. The DFI figure applied to phy_sync would leave 141 ps inside the block, from which
the setup uncertainty, 5% OCV on a tree of about 320 ps, the register's setup time and the spread between SS
and FF take nearly all: runs 12 to 17 missed setup at SS by 29 to 32 ps with hold at FF met, and no buffer
chain or early capture clock fits both corners. The 333 ps budget is an obligation on the PHY's phy_sync
output, stated in the integration notes. phy_sync still goes straight into a register at the pin, and every
other port also meets its port register first.

Resets
------

================ ======================================== ==========================================
reset            port                                     domains
================ ======================================== ==========================================
channel          rst_n, asynchronous, active low          clk_ck, clk_dfi and clk_fe
AHB              ahb_hresetn, active low, deasserted      hclk alone
                 synchronously to hclk
================ ======================================== ==========================================

rst_n passes one ``wve_sync`` in the clk_fe domain, in ``wve_clkgen``, and every domain reset is taken from
it in a fixed order. One clk_fe cycle after the synchronized request rises, chan_stop rises: front-end ready
and valid outputs fall and the scheduler issues no new command. rst_fe follows one clk_fe cycle later. rst_dfi
and rst_ck follow eight clk_fe cycles after chan_stop, taken from one clk_fe register by a clk_ck register at
the start of ck_phase 1 and by a clk_dfi register at the start of dfi_phase 1. On release,
rst_ck and rst_dfi fall first, rst_fe one clk_fe cycle later and chan_stop one clk_fe cycle after that, so the
ports open only when every domain behind them runs. The pass-through has no reset.

The scheduler also has its own two-stage synchronizer of rst_n in clk_dfi (``u_sched.u_reset_sync``). It is
used only to stop new DFI commands, so that no command is issued later than 3 clk_fe cycles after rst_n falls,
and it resets nothing.

A write burst already issued runs to its end through the reset with its own data and mask. The DFI write-data
enables, the scheduler's data-cycle history and the write gearbox have no reset. They clear themselves, because
the command register holds no command while the domain is in reset. If those registers cleared in mid-burst,
the device would store an all-zero line, which is a valid codeword and would read back clean.

Sequence, in clk_ck edges after the rst_n edge, from simulation. A metastable first sample in the synchronizer
adds up to 4 to every figure.

=============== ====================== ======================
register        after rst_n falls      after rst_n rises
=============== ====================== ======================
chan_stop       9 to 12                17 to 20
rst_fe          13 to 16               13 to 16
rst_ck          42 to 45               10 to 13
rst_dfi         43 to 46               11 to 14
=============== ====================== ======================

Channel reset length. Counted in clk_ck cycles, with the metastable sample added where it lengthens a term:

=============================================================== ========================
requirement                                                     rst_n low at least
=============================================================== ========================
rst_dfi and rst_ck asserted at all (nine clk_fe cycles of the   40
request)
last read burst, issued at most 12 cycles after the fall,       39
taken by the port register 36 + 2 cycles later, before the
read gearbox leaves reset (12 + 38 - 11)
hclk side sees the channel in reset: rst_dfi held for 3 hclk    48
(9 clk_ck) between 50 after the fall and 11 after the rise
phy_sync window, from 60 cycles after rst_n falls, still open   61
channel minimum                                                 96
=============================================================== ========================

96 clk_ck leaves a phy_sync window of 36 cycles and at least 48 cycles of margin on every other term. Read
beats that still arrive after the gearbox leaves reset find no read outstanding and are dropped and counted as
stray beats.

AHB reset length. ahb_hresetn is the hclk domain's own synchronous reset, timed within the AHB budget, so a
transfer in the first hclk cycle after it completes. It must be low for at least 8 hclk cycles (20 ns). A
configuration toggle in flight reaches the channel side within three clk_dfi cycles (5 ns), and its acknowledge
returns through the two-stage synchronizer within three hclk cycles, so no toggle is in flight when the reset
ends. The hclk side sends no configuration while in reset. The register unit bench passes with 4 hclk, and
the 8 required leave margin over it.

A reset of one domain alone:

- Channel reset alone. Every accepted write, queued read, response and read data not yet taken is lost, and
  the host re-issues them. The channel restarts with the default limits (3 rewrites, 8 reads), and the hclk
  side, seeing the channel leave reset, sends the register values again, so the limits in use equal the
  registers whatever happened before. The counters restart at 0. The AHB port keeps working.
- AHB reset alone. The registers read their reset values. The channel keeps running with the limits it had,
  and is then sent the reset values. The counters read 0 until the first snapshot after the reset, which
  arrives at the third hclk edge after ahb_hresetn rises with the counts from the start of the reset. A
  snapshot taken after the reset follows within eight hclk edges.

No port takes a transfer while the logic behind it is in reset.

Sizing
------

The first synthesis of the whole block (the flow's synthesis, ASAP7 LVT cells, flat) gave these counts, each
including the ten macros:

================ ============ ======================================
CHIEN_POSITIONS  cells        read rate of the decoder
================ ============ ======================================
24               58,655       one line per 24 clk_ck
36               59,521       one line per 16 clk_ck
48               60,416       one line per 16 clk_ck (12 in the
                              Chien search)
================ ============ ======================================

The parameter moves the count by only about 1,800 cells over its legal range, so no legal value brings the
block to 50,000. It stays at 36, the least value that sustains one read per 16 clk_ck as required, and the
block is about 20% above its planned size. Most cells are the 14,330 flip-flops (the decoder's line buffer, the
read return buffer, the address table and the pass-through) and their multiplexers. The synthesized chip area
at 36 is 10,952 um2, of which 2,293 um2 is the macros' Liberty area. These are figures from the first
synthesis.

Revision for release 2.0. Making every slot reachable changes these registers, counted from the RTL of release
1.3 and the revision above:

=============================================================== ========= =========
registers                                                       removed   added
=============================================================== ========= =========
four-entry ready queue of slot, address and tag, with pointers  173
encoder-side copies of address and tag                          36
64-entry ready queue of slot numbers, with its count                      391
tags in the write buffer's table, 64 x 8                                  512
live count and high-water flag                                            8
matched slot of the write buffer, staged write, four read                 48
queue entries and the two blocking-slot registers
scheduler samples of the blocking slots and high-water flag,              21
read turn and its count, registered take-ahead terms, the
idle timer's hold term
total                                                           209       980
=============================================================== ========= =========

The block gains 771 flip-flops. Before synthesis the revision was estimated at about 550 um2 of cells. The
flow's synthesis of the revised RTL gives:

=============================== ================ ================
figure                          release 1.3      revised RTL
=============================== ================ ================
cells, with the ten macros      59,615           67,938
flip-flops                      14,361           15,132
chip area                       10,969 um2       11,978 um2
A, cells and macros             11,016 um2       12,025 um2
=============================== ================ ================

The flip-flops rise by the 771 counted, so no register was optimized away. The other 7,550 cells are mostly the
36-bit read of the table by slot, a 64-way multiplexer for each bit, the comparison of both blocking slots
with the 64 entries of the ready queue, and the queue's shift multiplexers, so the area grows by about twice
the estimate. The die stays at 129.20 x 167.96 um (design review row DR-24), whose core is 20,435 um2, so the
starting utilization from this first synthesis of the revised RTL is 58.9%, against the 54% of the
requirements and the 53.9% of release 1.3 in the same flow. The rule under Floorplan would give 134.8 x
175.24 um.

A ready structure of per-slot flags was also counted. Flags with a rotating priority need only 70 registers,
but the order is not age: a line allocated later into a slot between the pointer and a waiting line goes
first, which puts up to eight more lines ahead of a write, one more batch of 206 clk_dfi. Flags with a true
age order need an age matrix of 2,016 registers, or 64 seven-bit stamps with a 64-way search for the least.

Floorplan
---------

The outline is a rectangle 1.3 times taller than wide, sized for 54% utilization of cells and macros inside a
core margin of m = 2.16 um (eight rows) on each side. With A the area of cells and macros, the core area is
A / 0.54, and the die width W solves

    (W - 2m) (1.3 W - 2m) = A / 0.54,

rounded up to a 0.4 um step, with the die height 1.3 W on the matching 0.52 um step. The flow computes A from
the netlist's instance outlines, which count each macro at its LEF size of 8.36 x 28 um, so A is 8,659 um2 of
cells and 2,341 um2 of macros:

========================== ============================= =============================
figure                     estimate before synthesis     first synthesis, as used
========================== ============================= =============================
A, cells and macros        9,000 um2                     11,000 um2
core area needed           16,667 um2                    20,370 um2
die                        117.2 x 152.36 um             129.2 x 167.96 um
core                       112.88 x 148.04 um            124.88 x 163.64 um
utilization                53.9%                         53.8%
========================== ============================= =============================

Bands. The core is divided west to east in proportion 18 : 40 : 32 : 25, following the data flow:

============== ============ ====================================================================
band           width        contents
============== ============ ====================================================================
west           19.55 um     clk_ck entry, dividers and reset synchronizers at mid-height, DFI port
                            registers and gearboxes, scheduler
center-west    43.44 um     decoder and comparator; the pass-through crosses it north to south
center-east    34.75 um     write buffer: two macro columns and the 14 um spine between them
east           27.15 um     front-end port registers along the edge, staging registers and encoder,
                            ready queue, read return buffer
============== ============ ====================================================================

Macros. Two columns of five macros face each other across the 14 um spine, centered in the write-buffer band.
The west column is mirrored (MY) with its pins east, and the east column is unmirrored (R0) with its pins west,
since the macro's pins are on its left M4 edge. The macros are stacked on a pitch of 104 rows (28.08 um), so a
column is 140.32 um tall, and the column is placed on an eight-row step, which keeps each macro on a row and its
M4 pins on their tracks. The data macros 0 to 7 and macro 8 (parity and metadata) are read and written as one
slot, and macro 9 (mask) is written alone.

Wiring over the columns. A column blocks every east-west signal layer except M6, which has 2,190 tracks over
140 um and at most about 1,800 usable after its straps and the router's derating. Only narrow streams cross
it: going west, one 72-bit beat with its 8 mask bits per clk_dfi cycle, shared by writes and verify; going
east, the 144-bit corrected stream and the 64-bit rewrite mask; and the 256-bit write data beat from the front
end over the east column. With
about 150 control wires each column carries fewer than 600 wires. The spine holds the macros' read address
and enable registers, the write gearbox with its 80-bit beat register, and the macros' hold buffers.

The routed block carries more than that plan. Counted on run 10's final database (``make wall-wires``, the
routed signal wires cut across each column and the spine for east-west traffic and at the middle of each
macro row for north-south traffic), 851 wires of 834 nets pass over the middle of the west column on M6 and
814 wires of 802 nets over the east column, about 40% above the 600 planned and close to the 890 and 835 nets
that the global route of the placed design counted. Half a micron inside the columns' spine-side edges, where
the wires to the macros' pins join them, the count rises to 916 and 842. The plan still serves, because the
columns have the tracks for it. At the busiest cut of each region and layer:

========= ================ ====== ============= ========== =========
region    traffic          layer  wires         free       used
                                                tracks
========= ================ ====== ============= ========== =========
west      east-west        M6     916           1,880      49%
east      east-west        M6     842           1,880      45%
west      north-south      M5/M7  21 / 23       142 / 111  15% / 21%
east      north-south      M5/M7  29 / 28       143 / 111  20% / 25%
spine     east-west        M2     814           3,120      26%
spine     east-west        M4     1,327         2,924      45%
spine     east-west        M6     812           1,880      43%
spine     north-south      M3     266           389        68%
spine     north-south      M5     182           279        65%
spine     north-south      M7     108           201        54%
========= ================ ====== ============= ========== =========

Free tracks are those of the layer's track grid over the region's height or width, less those that the power
straps and the macros' obstructions cover at the cut. Of the 2,192 M6 tracks over a column, 312 lie under the
M6 straps, which leaves 1,880, and the walls use under half of them. M2 and M4 cross a column only in the
gaps between its macros. The spine is fullest in its vertical layers (M3 and M5 at about two thirds at the
busiest macro row), where the macros' pins meet the spine's registers. The route of run 10 ended with no
violation, so the 14 um spine and the column spacing stand as planned. Run 12's final database, routed with
no violation too, carries more over the columns: 1,173 wires on M6 at the busiest cut of the west column and
1,060 of the east one (62% and 56% of the 1,880 free tracks), and 963 on M6 and 1,038 on M4 across the
spine (``make wall-wires`` on the final database after the ECO). Run 14's, after two ECO rounds, carries
1,197 and 1,071 on M6 over the west and east columns (64% and 57%), and 977 on M6 and 1,049 on M4 across the
spine; run 15's 1,199 and 1,072 (64% and 57%), and 979 on M6 and 1,059 on M4; run 16's 1,205 and 1,081
(64% and 57%), and 988 on M6 and 1,053 on M4; run 17's 1,205 and 1,083 (64% and 58%),
and 988 on M6 and 1,053 on M4.

Pins. West edge: DFI (189 pins) and clk_ck, rst_n, phy_sync and test (37 pins). East edge: front end (661
pins). North edge: AHB (84 pins) toward the west half and pt_out (288 pins) spread over the codec's width.
South edge: clk_pt and pt_in (289 pins) under the codec. The pass-through's first stage sits in rows along the
south edge and its second along the north edge, and its 288 wires cross the codec on M5 and M7.

Power. M1 rails, M5 to M7 straps, and an M8 and M9 mesh fed at the block's M9 pins, with M5 straps over the
macros' M4 supply pins. Signals use M1 to M7. Static IR drop is at most 2% per rail, assuming 1.5 mW for each
macro. SLVT is at most 28% of cells, and LVT is the main flavor.

Protocol model checking
-----------------------

The write buffer's protocol was model-checked in Murphi before its RTL was written, and the models were later
brought to the scheduler as built. They are in ``model/murphi``, and ``make model`` runs them with rumur,
compiling each verifier with ``cc -O2 -mcx16``. A run fails on any error or a five-minute time-out. Idle fields
are undefined when a slot or entry is freed, which keeps the state count down.

Both models close batches by the six rules of release 2.0 and hold writes and reads by the ordering rules.
A batch closed by any rule starts a read turn, and rules 3 and 6 wait for its end. A head read that waits on
a write still in staging is held, but it is not a blocked head for rule 2, so rule 5 issues the ready lines
in that case. Reads passing a line are counted from its verify read command, and no read issues once
READ_PASS_LIMIT have passed, until the decision retires the line or its rewrite's write command is issued. A
verify read is issued only while the response queue has room for its outcome.

The models are scaled down together, so that requests still collide. The message model has 3 slots and 3
lines, a high-water mark of 2 live slots, 2 places in the scheduler for the write queue and the verify reads
in flight, batches of up to 2 lines, and a read turn of 1 read, the figure that also stands for the eight
reads of rule 4. The ready queue holds one entry a slot, as in the RTL. The pipeline model keeps 2 slots,
with the high-water mark at 2 and a read turn of 1. With a third slot and the writes to fill it, its state
space does not fit in five minutes.

Message model (``wve_messages.m``). Front end, write buffer, scheduler and device exchange messages through
in-order queues, and each request is one whole-line step. A message that its receiver's state does not expect is
an error. The model holds the ready queue in age order, the offer register, and the scheduler's write queue
with the batch at its head. A slot is allocated when it is free and the encoder is idle. The front end loads
a blocking slot into the offer register ahead of the age order and loads nothing while that slot is encoded,
and no batch closes while the blocking slot is on its way and the scheduler has room, or waits in the write
queue behind a line that is not ready. A rewrite keeps its place in the write queue from its decision and is
ready at its mask write. The model checks ownership (a slot has one owner, a line at most one live slot),
data (a read returns the value of the last write accepted before it, as left by that write's last verify),
order (read data in request order, write responses in order for each line), read passing (at most
READ_PASS_LIMIT reads after a line's verify read, counted apart from the scheduler's own count), the response
queue (a retirement never finds it full) and deadlock (every request completes, checked as a liveness
property and by stuck states). It also checks two outcomes of the interface document. A read that could issue
is passed over by at most one batch closed by rules 3, 5 or 6 alone, and a line that blocks a held write or
the head read is passed over by at most one batch before it is written, unless a rewrite holds a place in
the scheduler. The model has no time, so the idle timer of rule 5 may run out in any state in which no read
can issue, except while the head read waits only on verify reads at the pass limit. The model covers two
writes to one line followed by reads, the release of a held write and a waiting read at one retirement, a
full return buffer with the host withholding read data until a write response, reads passing a verify read
in flight, a channel that goes idle with a ready write, all three slots live with a write waiting in staging,
and a line blocking a read while older lines fill the scheduler.

Pipeline model (``wve_pipeline.m``). One rule firing is one clk_dfi edge, and the clk_fe registers change on every
second edge. The model holds the scheduler's write queue with the batch at its head, its verify reads in flight,
the closing and blocking rules registered a cycle ahead, the read-pass counts and the idle timer, the front
end's slot table, staging, read queue, return buffer and response queue, and the macro words. A first write is
taken from the front end's offer, and a rewrite joins the write queue at its decision and becomes ready at the
clk_fe event that follows its mask write. The idle timer counts clk_dfi cycles since the last read or verify
read command, whether a line is ready or not, as the RTL's does. The model uses the DFI timing above in clk_dfi
cycles. The scheduler sees front-end tables one cycle late through its crossing registers, and its pulses to the
front end are held for a whole clk_fe cycle. It has only the stalls and bypasses stated in this specification.
Rule 3 counts the live slots in the scheduler's copy of the slot table, a batch close starts a read turn, and
the idle timer holds while the head read waits only on a verify read at the pass limit. With two slots both
lines are always in the scheduler's reach, so the model has no ready queue order and no take-ahead, and runs
without the read turn or the idle-timer hold do not fail at this size. The message model covers those.
Besides the message model's checks, it checks that a slot read for a write or verify returns the codeword and
mask in force, and that it comes at least a clk_fe cycle after the last macro write, because the macro has no
write-to-read timing arc. It reads the macros one edge after the command, several cycles earlier than the write
gearbox does, so both checks keep a margin.

Both models are cut down from the RTL as follows:

====================== ============================== =========================== ===========================
item                   RTL                            message model               pipeline model
====================== ============================== =========================== ===========================
lines, slots           2^28 lines, 64 slots           3 lines, 3 slots            2 lines, 2 slots
requests               unbounded                      3 writes, 2 reads           2 writes, 2 reads
high-water mark        48 live slots                  2                           2
read turn              8 reads                        1                           1
writes storing errors  any                            2                           1
RETRY_LIMIT            0 to 3                         1                           1
reads passing a line   8 for a waiting first write,   READ_PASS_LIMIT 1, first    FIRST_PASS_LIMIT 1,
                       READ_PASS_LIMIT 0 to 8 after   writes not counted          READ_PASS_LIMIT 1
                       a verify read
batch                  up to 8 lines                  up to 2                     up to 2
read queue             4 in the front end, 2 in the   2                           2
                       scheduler
return buffer          7 lines                        1                           1
response queue         8                              2                           2
scheduler queues       ready queue 64, write queue    ready queue 3, offer 1,     write queue 2, verify
                       and verify reads 8 together,   write queue and verify      reads 2, no ready queue
                       verify reads 4                 reads 2 together            or take-ahead
line contents          576 bits, 64 rewrite groups    write number, pass or fail  write number, pass or
                                                                                  fail, mask as a rewrite
                                                                                  count
timing                 as built                       none                        DFI timing; decision 23
                                                                                  or 24 cycles after the
                                                                                  verify read command,
                                                                                  about four more than in
                                                                                  the RTL; encoder 2
                                                                                  clk_fe (RTL 12 clk_ck);
                                                                                  corrected line 44 cycles
                                                                                  after the read command
clocks                 clk_ck, clk_dfi, clk_fe, hclk  none                        clk_dfi and clk_fe
left out                                              resets, AHB, decoder,       resets, AHB and its
                                                      crossings                   crossing, decoder
====================== ============================== =========================== ===========================

With ``make model`` at commit 336cb64, on two threads:

=========== ============ =======
run         states       time
=========== ============ =======
messages    3,649,504    132 s
pipeline    320,656      203 s
=========== ============ =======

Most of the pipeline model's time goes to proving liveness. The whole of ``make model``, with the runs below,
takes 13 minutes, of which the pipeline run without rule 5 takes 177 s.

Counterexamples. Each of these was found by a run with a rule removed or changed, and each is a testbench
case. The verify read without room for its outcome is covered by the ``ordering`` run, which holds write
responses back until the response queue holds all eight and checks that no ninth verify read issues.

======================= =============================================================================
run                     scenario and outcome without the rule
======================= =============================================================================
messages, rules 1, 2,   Write A, read A, read A, write A. The first write takes a slot and becomes
4 and 5 removed         ready, the second is held on the live line, and the head read waits on the
(DR-1)                  slot. Rule 6 never closes a batch of one line, and both channels hang.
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
messages, read passing  Read A, write B, read A. The first write of B stores an error. The first read
counted from the        issues while B's verify read is in flight, the decision asks for a rewrite
decision                and restarts the count, and the second read issues before the rewrite, two
                        reads past B with READ_PASS_LIMIT 1. The testbench's device model counts reads
                        from each verify read command (``batching``).
messages, verify read   Write A, then a second write A, held. The host takes no write response. The
without room for its    first write retires, and the second write A and a write B take the two slots
outcome                 and pass their verify reads together. The third retirement finds both entries
                        of the response queue full.
messages, no read turn  Write A, read C, write B. Two slots are live, so rule 3 closes a batch of A
                        while the read of C could issue. A's write stores an error and its decision
                        asks for a rewrite, and rule 3 closes the rewrite's batch before the read
                        issues. Under a sustained write stream this repeats and the read never issues.
messages, no idle-timer Write A, read C, write B, with READ_PASS_LIMIT 0. Rule 3 closes a batch of A,
hold                    whose verify read then holds the read of C back. The read turn stops rule 3,
                        but rule 5 closes a batch of B before A's decision, and the read is passed over
                        a second time.
messages, no take-ahead Writes A, B and C, then a read of C, which waits on C's slot, the youngest.
                        In age order B is offered after A, so a batch of A closes while C is on its way
                        and the scheduler has room, then a batch of B, and C is passed over twice.
messages, rewrite in    Writes A, B and C, then a read of C. A and B fill the scheduler while C is
the scheduler (DR-30)   encoded, so rule 2 closes a batch of both. A's write stores an error, and its
                        rewrite keeps A's place, so the scheduler is full without C again and rule 2
                        closes a batch of A before B's decision frees a place. C is passed over twice,
                        which the interface document's outcome for a waiting read does not allow.
pipeline, rewrite       Write A, whose first write stores an error, then read A. At cycle 59 the verify
ready at its decision   decision asks for a rewrite, which joins the write queue ready. The head read
(DR-4)                  waits on the live slot, so a batch closes at 61, and the rewrite is issued at
                        62, on the edge at which the front end writes the new mask. The slot is read
                        at 63, within a clk_fe cycle of that write, which timing analysis does not
                        cover.
pipeline, rule 5        The last write becomes ready after the last read has issued, on a channel with
removed                 nothing else to do. With no held write, no waiting read and no read to pass
                        the line, no rule other than 5 closes a batch, and the write is never issued.
                        The run uses two threads, so the requests ahead of that write change from run
                        to run.
pipeline, write not     Read A, read A, write A at cycle 6 while the second read is queued behind the
held behind an earlier  first, which holds the only return entry. The write takes a slot at cycle 8,
read                    the second read waits on it, issues only after the write retired at cycle 68,
                        and returns the write's data.
======================= =============================================================================

Every one of these runs is part of ``make model``, which requires each to fail with its own message, so the
models are seen to fail when a rule is broken. With every rule in place both models pass. The message model
also passes with READ_PASS_LIMIT 0. Allocation that waits for room in a short ready queue, as in release 1.3,
is not a run: at this size the scheduler holds two of the three lines, so every slot is still reached, and
the fault of release 1.3 shows only at the full size. The pipeline model
run with read passing counted from the decision passes, because its one return entry keeps the second read
waiting until the rewrite has been issued, and it is not part of ``make model``.

Decisions. Writing the models required these decisions, which the interface document states as outcomes:

- A write is held while a read to its line accepted before it is still in the read queue. Without it a read
  can return data written after it was accepted.
- The host may withhold read data only until responses to writes accepted before that read, and it must not
  withhold write responses for read data. A host that waits on a later write can hang the channel, because
  that write may be held behind a read that needs a return entry.
- Closing rule 5 is required. Rules 1, 2, 4 and 6 leave a ready write stranded when reads stop or are blocked.
- A head read waiting on a staged write is not a blocked head for rule 2. The write takes its slot without a
  batch, and rule 5 issues the ready lines if every slot is taken.
- A rewrite is ready only through a clk_fe-side event one cycle after its mask is written, because the macro
  has no write-to-read timing arc.
- The scheduler takes a first write from the front end's offer and ignores the lagging copy of that offer
  while it holds the slot. The copy is never stale when a rewrite of the slot waits for its event, because a
  verify takes far longer than the crossing.
- The scheduler needs no stall of its own after issuing a read. The front end's queue head reaches the
  scheduler's copy within five clk_dfi cycles of the issue, and the next read command is at least eight cycles
  later.
- A write's beat 1 and a read to its line in the same clk_fe cycle count as write first.
- Read passing is counted from the verify read command. Counted from the decision, reads that issue while the
  verify read is in flight are not counted, and more than READ_PASS_LIMIT reads can pass a line before its
  rewrite.
- A read turn ends when its reads have issued, or when, after the batch's verify reads, the scheduler holds no
  read that waits on nothing but its turn. A read waiting on a live slot ends the turn, because rule 2 takes
  that case. A read that waits on the pass limit or on a return-buffer credit keeps the turn open.
- The take-ahead's inhibition stops every closing rule, rules 4 and 5 included, while the blocking slot is on
  its way. It is bounded by the encoder, two offers or a mask write.
- A rewrite keeps its place among the scheduler's lines from its decision. A line that blocks a request and
  waits outside a full scheduler is therefore passed over once more for each rewrite decided there before a
  place frees (DR-30).

Verification
------------

The top-level testbench is written from the interface document, with a device model that applies the DFI
timing, stores groups whose mask bit is 0, injects write and read errors, and checks every DFI rule. It prints
``FIGURE read_cycles_per_line`` from a sustained read run and ``FIGURE mix_cycles_per_line`` from a 2:1 run
with 1% of writes failing verify once, and the second run gives the activity for power. The macro has only a
typical timing view, so it takes a 10% derate, and every figure that rests on it is an estimate.

The runs are selected with ``+test=``, one name or several separated by commas, which run in turn after
one power-up; sign-off takes at most twelve entries, so nine runs share one, in three pairs and one group of
three. Every run checks the interface's latency bounds, at the READ_PASS_LIMIT in force, for each request that
meets their conditions: the host taking everything at once, no verify failing and dfi_init_complete high from
its acceptance on, and no other write held or read waiting on a live line. A request still open when rst_n
falls is lost and is not counted. The runs marked release 2.0 check the revised write buffer and those
bounds for 64 live lines:

================= ===================================================================================
run               contents
================= ===================================================================================
sustained_reads   1,000 reads with up to four errors, read_cycles_per_line (16.0)
workload          2:1 mix with 1% of writes failing once, mix_cycles_per_line (23.8)
mixed_traffic     small line pool with back-pressure, read errors and stuck writes
error_counts      read errors in data, metadata and parity, uncorrectable lines, counters
verify_fail       a single write on an idle channel, rewrites of changing groups, RETRY_LIMIT 0 to 3
ordering          same-line cases, held writes, read data withheld by the host, latency bounds
resets            channel reset during a read burst and in each write-burst cycle, stray beats
resets_spaced     ten channel resets of 96 to 300 clk_ck in traffic with reads spaced 24 clk_dfi and
                  writes to untouched lines or to a pool of 64, the latency bounds at READ_PASS_LIMIT 8,
                  1 and 0
phy_sync          phy_sync outside reset, before its window and inside it
ahb_registers     registers, errors, first transfer after ahb_hresetn, AHB reset in each transfer cycle
reset_limits      limits written twice, each domain reset alone, limits checked by behavior
resets_together   both resets from traffic, rst_n falling in each clk_ck cycle of a clk_fe cycle
full_buffer       release 2.0: write responses held back until 64 lines are live, fe_wr_ready low with
                  one line in staging; a waiting read, a held write and a rewrite on lines in slots 61 to
                  63; batches begun at 48 live slots or more; the write and read bounds under a full buffer
write_stream      release 2.0: sustained writes to distinct lines with a read stream, the read bound, rule
                  3 at 48 live slots and the read turn after it
blocked_youngest  release 2.0: a held write and a read to the youngest live line in a full buffer, with a
                  read of an untouched line behind, in both orders
held_on_verify    a write held on a line whose verify read is in flight, with a ready write of another line
                  behind it and no read: the interface's 18 clk_dfi for a ready write at the head of the
                  write queue, since a blocking line among the verify reads holds no batch
================= ===================================================================================

Unit benches cover the codec (``make codec-test``, the decoder at 24, 36 and 48 positions), the clock
generator, the registers, the kit-cell wrappers and the pass-through (``make infra-test``).
