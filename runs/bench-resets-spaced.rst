Channel resets among spaced reads
=================================

The bench's ``resets`` run puts its channel resets into traffic with reads at the full rate, each reset at
the minimum of 96 clk_ck. ``resets_spaced`` runs after it in the same sign-off entry
(``+test=resets,resets_spaced,phy_sync``). It makes ten channel resets of 96 to 300 clk_ck at random points
of traffic, with 60 reads spaced 24 clk_dfi (one every 12 clk_fe), each of an untouched line or of a pool of
64 lines at random, and 60 writes at the full rate, to untouched lines in even cases and to the pool in odd
ones. The host takes everything at once and every verify passes, so the latency bounds apply.
Four cases run at READ_PASS_LIMIT 8, four at 1 and two at 0, and the worst of each row is printed for each
limit.

Failure
-------

On the scoreboard of commit 1a7cfc7 the run failed 16 of 20 seeds. Seed 1 gave::

  BENCH FAIL 31061000 ps: read tag c3 of line 7191859: no data 246 clk_dfi cycles after it transferred, the interface bounds a read at 245
  BENCH FAIL 31101000 ps: read tag c4 of line f22411f: no data 246 clk_dfi cycles after it transferred, the interface bounds a read at 245
  BENCH FAIL 2 failures

Cause
-----

All 45 failures of the 20 seeds came from the check for an overdue request, and every one fell while rst_n
was low. Read c3 was accepted at clk_ck cycle 36,784. rst_n fell at 37,131, before its data, the check fired
at 37,288, and rst_n rose at 37,350, a reset of 219 clk_ck. A channel reset loses every accepted read whose
data was not yet taken (Anthem-WVE interface, Resets), so the read had no bound left once rst_n fell. The
scoreboard dropped such requests only when the reset ended, and until then the overdue check went on timing
them. The lost reads were 105 to 205 clk_dfi old when rst_n fell, in resets of 96 to 293 clk_ck, so a reset
of the minimum length can show it too. No read that returned its data was over its bound.

With that check mended, 3 of the 60 limit groups of the 20 seeds measured no read at all. At a channel reset
the scoreboard cleared its bound rows by deleting each entry inside a foreach over the array, and Verilator
ends that loop after the first deletion, so every other row stayed. A stale row of a held write still waiting
for its response kept every later request from counting until a write with the same tag replaced it. In seed
4, three rows of writes accepted before the reset at clk_ck 46,389 stayed, and no read was measured at
READ_PASS_LIMIT 0.

Fix
---

Commit d90f0da ends the bounds of every open request when rst_n falls and clears the rows as whole arrays.
Over the 20 seeds, with ``+test=resets,resets_spaced,phy_sync``:

===================================  ===================  ===================  ===================
figure                               commit 1a7cfc7       reset check mended   both mended
===================================  ===================  ===================  ===================
seeds failing                        16 of 20             0 of 20              0 of 20
BENCH FAIL lines                     45                   0                    0
limit groups with no read measured   3 of 60              3 of 60              0 of 60
reads measured at 8, 1 and 0         2,443, 2,361, 1,077  2,436, 2,355, 1,075  2,852, 2,812, 1,496
worst read at 8, 1 and 0 (clk_dfi)   198, 206, 214        198, 206, 214        198, 206, 214
===================================  ===================  ===================  ===================

The read bounds at READ_PASS_LIMIT 8, 1 and 0 are 238, 245 and 253 clk_dfi. The worst read behind a waiting
read was 478, 480 and 586 clk_dfi against 581, 588 and 596, and the worst write 808, 770 and 826 against
1,796, 1,852 and 1,916. The ``resets`` run alone is unchanged apart from one read and one read behind a
waiting read that completed after rst_n fell and are no longer counted (read 228 of 238 clk_dfi).

``signoff run signoff/anthem_wve.toml --only bench -j 4`` on commit d90f0da gave ``PASS bench 17 of 17
items passed, 92 s``, with 1.0 s of simulation for the entry and 6.2 s for all twelve. Its seed gives:

.. code-block:: text

   BOUND at READ_PASS_LIMIT 8: read worst 198 of 238 clk_dfi over 165
   BOUND at READ_PASS_LIMIT 1: read worst 206 of 245 clk_dfi over 126
   BOUND at READ_PASS_LIMIT 0: read worst 214 of 253 clk_dfi over 73
   BOUND at READ_PASS_LIMIT 0: read_behind_waiting_read worst 262 of 596 clk_dfi over 5

Retirement and the table's conditions
-------------------------------------

A slot's live flag clears two clk_fe cycles before its response is offered, and a staged write or queued read
that matched the slot keeps it until a check misses. A monitor bound into a copy of the bench, not kept since
the bench does not reach inside the block, measured this over 96 runs (the twelve entries at eight seeds). The
head read's head_blocked fell at most 4 clk_fe cycles after the response was offered, and a held write's
write_held at most 2, which by the RTL is at least one edge before fe_wr_ready rises again. Where the host
held responses back, both fell before the response was offered. A read further back is checked again only
after the reads ahead of it, and it cleared up to 11 clk_fe cycles after its response, or 44 behind a read
that still waited on another line. The bench was also run with the
table's conditions read that way: a read that matched a live line waits until 4 clk_fe cycles after that
line's response, and a held write until fe_wr_ready rises again. Every entry and all 20 seeds still passed,
with more reads under the read bound (763 against 744 in the entry) and fewer under the row for a read
behind a waiting read (76 against 123). The bench keeps the stricter reading, in which such a request
counts under its row as soon as the line's response is offered; the interface's Latency bounds give the
allowance for the check.

Other checks
------------

``make bench`` (signoff's lock, design, bench, mutants and coverage checks) on commit 3e1499a, which carries
the variant, gave bench 17 of 17, coverage 99.7% of lines and 99.8% of branches, and mutants 23 of 30 with 17
of 20 in control logic, the same survivors as before. ``make delayed-clock``, which runs the same entries,
gave 24 of 24 delayed runs agreeing with their reference.

Not checked
-----------

The gate-level runs were not run on this bench. Sign-off runs one seed, and the 20 seeds were run here alone.
Resets longer than 300 clk_ck and failing verifies among spaced reads were not run.
