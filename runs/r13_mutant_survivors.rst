Mutants: the pending buffer's deep entries and the FIFO full flag
=================================================================

The mutation check of both levels was run on the testbench as it stood after runs r11,
with the default draw (``signoff run ... --only lock,design,bench,mutants,coverage``).
Both passed their bars, with three survivors on the lane and two on the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
   * - lane
     - 14 (all)
     - pending view, entry 11, way 3: lookup bucket bit 4 stuck at 0 in the bucket compare
   * - lane
     - 25 (all)
     - pending view, entry 12, way 0: the way compare stuck at 0
   * - lane
     - 107 (control)
     - write position of entry 15 stuck at 0, with or without a retire
   * - top
     - 15 (all)
     - FIFO full compare with ``rd_gray_sync[0]`` stuck at 1
   * - top
     - 105 (control)
     - lane 5 lookup: reset of ``out_valid``, ``out_hit`` and ``out_subscribed`` lost

Cause
-----

The three lane survivors sit in entries 11 to 15 of the 16-entry pending
buffer. The pending run reached the credit limit only with copies of
non-table commands, and each of its table commands was staged on its own,
so it entered a buffer that had drained and never stood in a deep entry
while its bucket was looked up. The runs read STATUS only when the FIFO
was empty or draining, so the full flag was never compared at a count of
eight.

New checks
----------

The pending run now ends with three directed sequences, each behind a
flood of SUBSCRIBE copies that keeps every pending buffer at its credit
limit:

- Copies of an ADD to way 3 of bucket B fill the buffers while lanes 0 to 3
  look up the key held in way 3 of bucket A, which differs from B in bucket
  bit 4 alone. Every lookup must hit.
- A key held in way 1 is added to way 0 under a new ID and deleted from
  way 1 right after, while every lane looks it up. Every prefix of the two
  commands holds the key in some way, so a miss is an error.
- The last doorbells of each flood go two at a time with a STATUS read in
  between. Each read follows the push that fills the FIFO again, and the
  full bit must agree with a count of eight.

Each check was seen to fail on a scratch copy of the RTL with the mutation
applied by hand, and the same testbench passes on the real RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Pending run on the hand-mutated copy
   * - lane 14
     - BENCH FAIL, 4 errors (bucket A lookups gave no event)
   * - lane 25
     - BENCH FAIL, 24 errors (the moved key gave no event)
   * - top 15
     - BENCH FAIL, 5 errors (``STATUS 00000017: full flag disagrees with the count``)
   * - none
     - BENCH PASS, 12,818 cycles

Survivors that stay
-------------------

Lane mutant 107 loses a command written into entry 15, the sixteenth. The
credit allows that fill, so the mutant is not equivalent, but no port
sequence reaching it has been found. At the credit limit ``cmd_ready``
rises only after a retire brings the buffer to 13 entries, the three
commands that the top then delivers land three, four and five edges after
that retire, and the next retire comes at most four edges after it, so the
buffer peaks at 15. A fill to 16 needs the FIFO to stream commands one a
cycle into a buffer that reaches 13 entries at a retire, which needs a FIFO
backlog while the lane still has credit. A probe of lane 0's valid bits on
a scratch copy showed a peak of 15 entries and no write into entry 15, both
with the floods above and with a trial that placed TEMPLATE copies ahead of
the subscriptions so that the FIFO would stream into a half-empty buffer.
The trial was not kept because it could not be seen to fail.

Top mutant 105 removes the reset of lane 5's last lookup stage. With
``test_mode`` low it changes no output. The lane reset is the core
synchronizer's output delayed by one register, and it spans at least two
lane clock edges even for the shortest ``core_rst_n`` pulse, because the
gate enable register is forced on by the reset. ``bit_valid`` clears at the
first edge, so the three flops load zero at the second. With ``test_mode``
high the synchronizer is bypassed, and a pulse over a single ``core_clk``
edge reaches the lane for one edge only. The flops then keep a lookup in
flight, the in-flight count wraps and lane 5 stops issuing lookups. No run
drives ``test_mode`` high, so this survivor remains open and is not claimed
as equivalent.

Results
-------

Both checks were run again with the new testbench, at the same draw.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Survivors after
   * - lane
     - all
     - 28 of 30
     - 30 of 30
     -
   * - lane
     - control
     - 19 of 20
     - 19 of 20
     - 107
   * - top
     - all
     - 29 of 30
     - 30 of 30
     -
   * - top
     - control
     - 19 of 20
     - 19 of 20
     - 105

Every bench run passed at both levels, and coverage stayed at 100% of lines
and branches on the lane and at 99.6% of lines and 99.7% of branches on the
top. The survivors that the new checks answer (lane 14 and 25, top 15) are
now caught by the pending run. An unused variable was removed from the new
helper after these runs, and that edit was checked only by a lint pass of
the testbench.
