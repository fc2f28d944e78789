Anthem-WVE design review
========================

The specification was reviewed before design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Every row below was shown with a failing case, and the specification was fixed as
stated. Where the design as built meets a row differently from the fix first adopted, the row gives the fix as
built. Testbench runs are named by their ``+test=`` name, and a case that nothing covers yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Two writes to line A, then a stream of reads. The second write is held at the head of the only write
       channel, a batch of three never fills, A never retires, and the write channel hangs. A read to A
       blocks the read queue the same way.
     - high
     - A batch closes at once when a held write or the head read matches a live slot, or when a waiting
       write has seen eight reads pass. A head read waiting on a live slot counts as no read ready. A
       high-water rule adopted with these was removed, because allocation waits for room in the ready queue,
       so at most twelve slots are live and the mark is never reached.
     - Murphi message model (run with these rules removed), ``ordering`` (two writes to one line and a read
       stream, finished within a stated bound), ``batching`` (a second write to a line held behind a read of
       that line in each read-queue position, finished within 8,000 clk_ck of the read data's release)
   * - DR-2
     - A read issued just before rst_n falls returns its burst 20 to 36 clk_ck later. After a 16-cycle reset
       that burst is framed as the next read's line, a clean codeword of the wrong address, and every later
       read returns the line before it.
     - high
     - Channel reset of at least 96 clk_ck. The read gearbox takes beats only in cycles in which it drives
       dfi_rddata_en, and drops and counts every other valid beat.
     - ``resets`` (read burst in flight at the minimum length, a read and a write in the first clk_fe cycle
       after, unsolicited beats), ``ahb_registers`` (unsolicited beats counted)
   * - DR-3
     - Each macro column is a 140 um block that only M6 crosses, with at most about 1,800 usable tracks. The
       first floorplan sent about 1,970 wires west across it (slot read, staged line, corrected line, parity,
       mask, control), so global routing overflows there.
     - high
     - Write gearbox in the spine, taking the slot from the macros' read ports, so one 72-bit beat with 8
       mask bits goes west. Encoder east beside the staging registers, corrected line as a 144-bit stream,
       write data as one 256-bit beat. Fewer than 600 wires over each column.
     - flow: first global route of the designed floorplan (``make grt``), congestion and overflow in
       ``runs/``; its record there is not yet written
   * - DR-4
     - On a quiet channel a rewrite is issued within two clk_dfi cycles of its decision, while its mask
       reaches macro 9 through clk_fe four cycles later, so the rewrite uses the previous mask. The macro's
       Liberty view has no wclk-to-rclk arc, so timing analysis cannot see it.
     - medium
     - A first write is pushed into the front end's ready queue one clk_fe cycle after its parity and
       metadata word is written, and a rewrite is marked ready by a clk_fe event one cycle after its mask
       is written.
     - ``verify_fail`` (one failing write on an idle channel, device model checks the rewritten groups),
       ``batching`` (rewrites among reads at READ_PASS_LIMIT 0 to 3 and 8, each write mask checked
       the same way), Murphi pipeline model
   * - DR-5
     - dfi_wrdata_mask = 1 means a group is not written. Driving the stored mask directly writes every group
       but the failed ones, and a first write with all ones writes nothing. A device model written from the
       same text shares the error.
     - medium
     - Macro 9 stores 1 for a group to rewrite. dfi_wrdata_mask is its inverse on a rewrite and all zeros on
       a first write.
     - ``verify_fail``, with the device model written from the DFI meaning
   * - DR-6
     - With a plain two-bit counter, clk_fe can rise on a falling edge of clk_dfi. Paths from clk_dfi to
       clk_fe then have 833 ps, while generated clocks with default edges time them at 1,667 ps.
     - medium
     - Every clk_fe rising edge is a clk_dfi rising edge. The generated clocks' -edges state the phase, and
       clk_dfi to clk_fe pairs are in the crossing rules and the crossing report.
     - clock-generator unit bench (``make infra-test``, edge alignment after phy_sync); crossing report rows
       clk_dfi to clk_fe, not yet made
   * - DR-7
     - With ahb_hresetn through a two-stage synchronizer, the hclk registers stay in reset for two edges
       after it rises while hreadyout completes transfers sampled there, so an early retry-limit write is
       lost.
     - medium
     - ahb_hresetn is deasserted synchronously to hclk, as AHB defines, and is the hclk domain's synchronous
       reset, timed within the AHB budget.
     - ``ahb_registers`` (write and read in the first hclk cycle after ahb_hresetn rises)
   * - DR-8
     - After a channel reset alone the scheduler returns to the default limits, and a reload happens only if
       the toggle's parity differs from its reset value, so the limit in use depends on how many writes came
       before.
     - medium
     - Each side sends its values again when either reset ends. The limit registers saturate at three
       rewrites and eight reads.
     - ``reset_limits`` (limits written twice, each domain reset alone, limits in use checked by rewrite
       count and read passing), ``ahb_registers`` (AHB resets in mid-transfer, then the same checks)
   * - DR-9
     - A divider restart in mid-count makes one clk_fe period 2.5 ns against the 3.333 ns that timing
       analysis assumes.
     - medium
     - phy_sync is registered at the pin and acts only while the channel reset is asserted. It is required
       inside that reset after power-up and after scan.
     - ``phy_sync`` (pulses outside reset in traffic, with port timing checked against the expected phase;
       pulses inside the window), clock-generator unit bench (periods unchanged)
   * - DR-10
     - Ready writes are never issued when traffic stops, or when reads are blocked by a full return buffer
       whose data the host may withhold until those writes respond, because no closing rule of DR-1 becomes
       true.
     - high
     - Closing rule 5: a batch closes when no read or verify read has issued for 16 clk_dfi cycles while a
       line is ready.
     - ``verify_fail`` (a single write on an idle channel, no reads), ``batching`` (single writes on an
       idle channel between rewrites), ``ordering`` (read data withheld until an earlier write responds),
       Murphi message and pipeline models (runs with rule 5 removed)
   * - DR-11
     - One retirement releases a waiting read and a held write to the same line with no order between them,
       so the read can return data from before or after the write whatever the order of acceptance.
     - medium
     - The one accepted first goes first: a read accepted before the held write issues before the write takes
       a slot.
     - ``ordering``, Murphi message model
   * - DR-12
     - A channel reset during a write burst clears the data and mask registers in mid-burst and stores an
       all-zero line, a valid codeword that reads back clean.
     - high
     - No DFI command later than 3 clk_fe cycles after rst_n falls, from the scheduler's own synchronizer.
       The write-data enables, the data-cycle history and the write gearbox have no reset, so a burst
       already issued runs to its end, and rst_dfi follows chan_stop by eight clk_fe cycles.
     - ``resets`` (reset in each cycle of a write burst, then a read of the line)
   * - DR-13
     - A phy_sync pulse early in the channel reset is ignored before the clk_ck domain is in reset, or a
       pulse in running logic shortens a divided cycle.
     - medium
     - phy_sync acts only while the clk_ck-domain reset is asserted. The legal window is from 60 clk_ck after
       rst_n falls until rst_n rises.
     - ``phy_sync`` (pulses before, inside and after the window), clock-generator unit bench
   * - DR-14
     - An AHB reset during a configuration transfer changes the value the channel is sampling and leaves a
       corrupted limit in use.
     - medium
     - The held register is outside the AHB reset and is not loaded during it, transfers are acknowledged,
       and the minimum AHB reset is 8 hclk cycles.
     - ``ahb_registers`` (AHB reset of minimum length in each cycle of a transfer), register unit bench
   * - DR-15
     - A read to line A, then a write to A while the read is still queued. The write takes a slot, the read
       waits on it and returns the new data, although it was accepted first.
     - high
     - A write is held while a read to its line accepted before it is still in the read queue.
     - ``ordering``, ``batching`` (the read in each read-queue position, checked to return the earlier
       write), Murphi message and pipeline models (runs without the hold)
   * - DR-16
     - A host that withholds read data until the response of a write accepted after that read hangs the
       channel. The write is held behind an earlier read that needs a return-buffer entry, and every entry
       holds withheld data.
     - medium
     - None in the design. The interface requires that read data waits only for writes accepted before the
       read, and that write responses never wait for read data.
     - Murphi message model (host waiting on any write), ``ordering`` with a host that keeps the rule
   * - L-1
     - The front end could accept a request for a cycle after the codec enters reset.
     - low
     - One synchronizer in clk_fe with a timed distribution. The ready outputs fall one clk_fe cycle before
       the front end enters reset.
     - ``resets`` (requests held valid across each reset), ``resets_together``
   * - L-2
     - Registers behind a closed clock gate miss a synchronous reset.
     - low
     - Clock-gate enables are forced to 1 while their domain is in reset.
     - ``resets`` and ``resets_together`` from random points of traffic; the four-state reset simulation
       (``make reset-fourstate``)
   * - L-3
     - The macros' 50 ps clock lead would use most of the 80 ps crossing skew.
     - low
     - Lead limited to 30 ps, the rest of the macros' hold met by buffers in the spine.
     - the crossing report, macro clock pins included (doc/crossing_report.rst: every group within 80 ps on
       run 17's final database), and ``make clock-figures`` (14 of 20 macro clock pins within -30 to +5 ps
       on run 17, the rest in signoff/pending)
   * - L-4
     - The read return buffer could be too shallow for one read per 16 clk_ck.
     - low
     - Seven lines, from the 102 to 104 clk_ck life of a line at one read per 16 cycles.
     - ``sustained_reads`` (read_cycles_per_line 16.0)
   * - L-5
     - phy_sync has about 140 ps inside the block.
     - low
     - Registered at the pin. Superseded by DR-18, which gives phy_sync a budget of its own.
     - sign-off timing of phy_sync's pin register (runs 12 to 17 missed setup at SS by 29 to 32 ps)
   * - L-6
     - With CHIEN_POSITIONS below 36, reads run slower than one line per 16 clk_ck.
     - low
     - The parameter stays at 36. The scheduler spaces reads by 16 clk_ck, so a value below 36 would also
       need the scheduler to space reads by ceil(576 / N).
     - ``sustained_reads`` at 36, decoder unit bench at 24, 36 and 48 positions

Revision for release 2.0
------------------------

The as-built design of release 1.3 was reviewed again in the same way, and the rows below were added. Where
a row changes the design after RTL freeze, the change is named in the README's freeze note.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-17
     - The host holds write responses back and offers writes to distinct lines. The front end allocates a
       slot only while its four-entry ready queue has room, and the scheduler takes at most eight lines, so
       at most twelve slots are live. The lowest free slot is always taken, so slots 12 to 63 are never
       allocated, and the 64-line write buffer of the requirements works as a twelve-line one.
     - high
     - Allocation waits only for a free slot and the encoder. Encoded lines wait in a 64-entry ready queue
       of slot numbers on clk_fe, in age order, and their address and tag in the write buffer's table,
       widened to 36 bits. The high-water rule (rule 3, 48 live slots) returns.
     - ``full_buffer``, passes: 64 lines live and one in staging before fe_wr_ready stays low, the lines
       in slots 61, 62 and 63 taken ahead in the third, second and first batch after the waiting read, the
       held write and the pending rewrite (the third because rule 5 closes a batch of the first line before
       dfi_init_complete, so eight lines are in the scheduler at the read), and a write stream with no read
       from an empty buffer, in which rule 3 closes the batches from 48 live slots 12 clk_dfi after the last
       verify read instead of rule 5's 18, four of them beginning with 49 to 58 lines live; fails on the
       release 1.3 RTL, which accepts 13 lines
   * - DR-18
     - phy_sync, given the DFI ports' 667 ps on clk_ck's 833 ps period, leaves 166 ps, from which 25 ps of
       setup and 8 ps of hold uncertainty, 5% OCV, the register's setup and hold times and the corner
       spread of the path take the rest. Runs 12 to 17 missed setup at SS by 29 to 32 ps with hold at FF met
       or near zero. Shorter buffer chains fail hold at FF, and an early capture clock fits only with no
       margin at all.
     - high
     - The requirements give 667 ps to DFI, a clk_dfi interface, and no figure for phy_sync, which now takes
       the same share of its own clock's period, 40%, 333 ps. A PHY's output delay does not shrink with the
       receiving clock, so a PHY that drives phy_sync at 650 ps would restart the dividers one clk_ck late.
       The budget is therefore stated as an obligation on the PHY in the integration notes and the hand-off
       constraints, and the README keeps the miss measured under 667 ps.
     - sign-off setup at SS and hold at FF in func on phy_sync's pin register, not yet run under the new
       budget
   * - DR-19
     - A sustained stream of writes to distinct lines fills the buffer faster than batches drain it, so 48
       slots stay live. Rule 3 then closes a batch as soon as the previous one has issued its verify reads,
       and a read of an untouched line never issues.
     - high
     - A read turn begins at every batch close. Until eight reads have issued, or the scheduler holds no
       read, rules 3 and 6 close no batch. The idle timer of rule 5 holds while the head read waits only
       for a verify decision, so that at READ_PASS_LIMIT 0 rule 5 does not cut the turn either.
     - ``write_stream`` (read bound under a full buffer, rule 3 at the 48th live slot), passes: 14 read turns
       of eight reads at the high-water mark, reads within 230 of 238 clk_dfi; reference model (``flow``)
   * - DR-20
     - With 64 live slots, a write held on the youngest live line, or a read waiting on it, keeps rules 1
       and 2 closing batches, but the write queue takes lines oldest first, so the blocking line is written
       after 63 older ones, about 2,300 clk_ck later. A read of another line behind the waiting read misses
       its bound.
     - medium
     - Take-ahead. The blocking slot is sent to the scheduler ahead of the age order, no batch closes while
       it is on its way and the write queue has room, and the batch that closes then holds it. When the write
       queue is full, rules 1 and 2 close a batch to make room, and a rewrite is awaited until its mask is
       written.
     - ``blocked_youngest`` (held write and read to the youngest live line, in both orders, with a read of
       an untouched line behind), passes: the line is written in the second batch after the request with
       the write first and in the first with the read first; reference model (``flow``)
   * - DR-21
     - The interface bounds of 1,024 clk_dfi for a write and 512 for a read assume twelve live lines. A
       write accepted into a full buffer has 63 older lines ahead of it, each needing a write and a verify
       read, and its response comes after about 1,220 clk_dfi with no reads and 1,770 with reads taking
       their turns. The ready-write bound holds only for the head of the write queue.
     - medium
     - The bounds are derived again for 64 live lines with the read turn and the take-ahead: 1,796 clk_dfi
       for a write, 1,648 for a held write after the response it waits for, 238 for a read and 581 for a
       read behind a waiting read, at READ_PASS_LIMIT 2 to 8. The ready-write bound, 18 clk_dfi, is stated
       for the head of the write queue.
     - ``write_stream`` and ``blocked_youngest`` pass within the derived figures (write 1,766 of 1,796,
       held write 1,102 of 1,648, read 230 of 238, read behind a waiting read 562 of 581 clk_dfi), and
       ``full_buffer`` with write 1,330 and read 232 after the buffer fills; ``resets_spaced`` (channel
       resets of up to 300 clk_ck among reads spaced 24 clk_dfi) within every bound at READ_PASS_LIMIT 8,
       1 and 0; reference model (``flow``) within every bound
   * - DR-22
     - The buffer is full under a write stream with a read stream, and one to five reads to distinct live
       lines that are not yet in the scheduler are accepted together, followed by a read R of an untouched
       line. Only the head read has a blocking slot, so each waiting read has its line taken ahead only
       after the one before it has issued. In the reference model R returns beat 0 after 473, 677, 865,
       1,053 and 1,147 clk_dfi at READ_PASS_LIMIT 8 (503 to 1,350 at 0), about one batch cycle more for each
       waiting read, where the specification says that each takes one more line ahead of R. The interface
       gives no bound for this case, although the six-entry read queue allows it.
     - medium
     - The sentence under Throughput is replaced by a derivation: each further read that waits on a
       distinct live line adds two batches of at most six and five lines, 212 clk_dfi (259 at
       READ_PASS_LIMIT 0, with eight lines in the first), against the model's 204 and 251. The interface's
       latency table gives 581 + 212 (n - 1) for a read behind n such reads. n is at most 3 in the design,
       not 5, because only the front end's four-entry read queue holds reads that wait on live lines; the
       model's one queue of six is what let it reach 5.
     - ``blocked_youngest`` with three reads to distinct live lines ahead of a read of an untouched line,
       not yet run; reference model (``flow``, three waiting reads) within the new row at READ_PASS_LIMIT
       8, 1 and 0
   * - DR-23
     - At READ_PASS_LIMIT 0 a batch of lines A and B issues B's verify read 8 clk_dfi after A's, 15 before
       A's decision, and at 1 a batch of three lines issues two. A verify read is an ordinary read command
       at the DFI, and the interface limited the read commands after a line's verify read without
       excepting verify reads, so a testbench that counts DFI read commands fails every such batch. The
       derivation of P(k, r) and the reference model count only reads from the read queue.
     - low
     - Fixed in the interface's table of outcomes, where the limit now counts read commands other than
       verify reads.
     - ``ordering`` at READ_PASS_LIMIT 0 and 1 with batches of two and three lines, not yet run
   * - DR-24
     - Sizing gives 56.5% utilization on the unchanged die of 129.20 x 167.96 um and, beside it, 132.4 x
       172.12 um by the rule under Floorplan, without choosing. The flow computes the die from the
       netlist's area by that rule, so the revised RTL gets the larger die, while Floorplan still gives the
       old die, core and band widths. Keeping the old die fails the 54% starting utilization, which the
       floorplan check holds.
     - medium
     - The die stays at 129.20 x 167.96 um, a locked goal, and the floorplan is unchanged. Sizing says so
       and reports the starting utilization from the first synthesis of the revised RTL: 58.9%, with A of
       12,025 um2 on the core of 20,435 um2, against the 54% of the requirements.
     - the floorplan check on run 19's placement, which holds the die to the frozen outline and gives 58.7%
       of synthesized cell area, listed in signoff/pending as starting_utilization (runs/18-tree-stage.rst)
   * - DR-25
     - A read of line A waits behind five reads, and a write to A is then accepted and held until the
       read's command issues, up to 190 clk_dfi later. It is a held write, but the held write row of the
       interface's latency table starts at the response of the write it waits for, which does not exist
       here, and the row for a write that is not held excludes it. Its response time has no bound.
     - low
     - The interface's latency table has a row for a write held behind an earlier read of its line, from
       the clk_fe edge of its beat 1 to its fe_wrsp_valid: 1,986 clk_dfi, the 190 to the read's command
       and the 1,796 of a write that is not held, derived under Throughput with no overlap claimed. The
       reference model's worst case is 1,768, that of a write that is not held.
     - ``ordering`` with a write to a line whose read waits behind five reads in a full buffer, not yet run;
       reference model (``flow``) within the row at READ_PASS_LIMIT 8, 1 and 0
   * - DR-30
     - A read waits on the youngest live line C while eight older lines fill the scheduler and C is still
       encoded, so rule 2 closes a batch of them. The first two lines of that batch fail verify. Each
       rewrite keeps its place in the write queue, and the first one's mask is written 10 clk_dfi cycles
       after its decision, before the third decision frees a place 16 cycles after the first. The scheduler
       is full without C again, and rule 2 closes a batch of that rewrite alone. C is written in the third
       batch, where the interface document's outcome for a read or a held write on a line in any slot allows
       the next batch or the one after. The latency bounds assume every verify passing and are not affected.
     - low
     - The outcome is to read that, when eight lines are already in the scheduler, the line is taken at the
       first verify decision that frees a place, and each rewrite decided there before that delays it by one
       batch. No change to the design.
     - Murphi message model (``messages-rewrite-in-scheduler``), ``blocked_youngest`` with the first two
       lines of the batch ahead of the blocking line failing their first verify, not yet run
   * - DR-31
     - The front end's ready queue has 64 entries, but at most 55 lines are ever in it: the scheduler holds
       eight and the offer one, and the scheduler takes a line about every three clk_fe cycles while the
       encoder allocates one every six. Likewise the scheduler's four verify-read entries never hold more
       than three, since verify reads are at least 8 clk_dfi apart and each is decided 23 cycles after its
       command. Entries 56 to 63 of the ready queue and the fourth verify entry, with the logic that reads
       them, serve no case, which the requirement that every cell serve the function does not allow.
     - low
     - No change in release 2.0, whose RTL was frozen for this pass. Sizing the ready queue to 56 entries
       and the verify queue to three removes them. The two mutants drawn there (head_match at ready entry 59,
       bit 2 of a pass count in verify_limit_hit) survive for this reason (signoff/pending).
     - a probe in a copy of the RTL over every bench run: at most 55 ready lines and three verify reads in
       flight
