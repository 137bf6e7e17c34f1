==================================================================
bench-01: early responses behind a write port held for completions
==================================================================

With ``cmp_ready`` held low the completion queue fills, write grants stop and ``wr_ready``
falls, while the host still answers the lines that the write-back engine has issued. Its
GO_WritePull then lands on free entries as early responses. On the RTL of commit 2a7e81e
those entries kept aging, so once ``cmp_ready`` had stayed low past 3T + ``ENTRIES`` the
sweep cleared them with their pulls and logged free-entry timeouts, and their lines were
later allocated fresh and never sent. Commit d841a8f mended the tracker: a free entry now
skips every tick whose period saw the head of the write port wait for completion queue room
(the specification, Timeouts). This run adds the case that shows the failure and brings the
reference model to the mended rule.

The case
========

tests/cases/cmp_stall_early_responses.case writes TIMEOUT = 32 and holds ``cmp_ready`` low
for about 3T + ``ENTRIES`` + 400 = 880 cycles. Nine requests complete and their completions
wait, so the occupancy stays at 9, grants stop and ``h2d_ready`` stays high. About 60 cycles
later six more lines are offered one a cycle. Two enter the write skid buffer and four wait
behind ``wr_ready``, and each line's GO_WritePull transfers two cycles after its offer.
TIMEOUT_COUNT is read before ``cmp_ready`` rises, and after the drain the case expects
TIMEOUT_COUNT 0, LINE_COUNT, BEAT_COUNT and CMP_COUNT 15 and ERR_COUNT 0.

The reference model
===================

The model sees only transfers and the cycle number, so it cannot see ``cmp_ready``,
``wr_ready``, ``h2d_ready`` or the head of the write port. It bounds them instead. In each
cycle it takes the completion queue occupancy between the completions that were surely
pushed (beat seen or dropped, last event five cycles back) and those that may have been
pushed (every completable entry whose line does not surely wait, and the completions of the
last two cycles). From those it judges whether room for a grant surely or possibly lacks. A
line accepted while room surely lacked, and lacking since, surely waits. A line may still
wait until six cycles after its transfer or after the last cycle that may have lacked room,
or until its beat or completion is seen, and its entry counts as free for that time.

Surely held cycles on a surely free entry raise the lower bound of its timeout window by T
for every tick period they touch but the last. Runs of possibly held cycles on a possibly
free entry, counted from T cycles before its first event, raise the upper bound by at most
1 + ceil((L - 1) / T) periods for a run of L cycles. An entry whose completion may have been
pushed gets no definite timeout, because the block frees it at the push, and one whose
completion was surely pushed before its window opened gets none at all. A line that may
still wait on an entry with early events inside its window is a stimulus error.

Results
=======

.. list-table::
   :header-rows: 1

   * - RTL
     - Model
     - The case alone
   * - 2a7e81e
     - this run's
     - FAIL: ``register read 01c returned 00000006, expected 0..0 (cycle 1261)``
   * - 2a7e81e
     - this run's, without the read
     - FAIL: ``drain: unfinished after 4000 cycles``, pulls 130 to 135 outstanding and entries 230 to 235 stored with no response
   * - d841a8f
     - d841a8f's
     - FAIL: ``register read 01c returned 00000000, expected 15..15 (cycle 1261)``
   * - d841a8f
     - this run's
     - PASS: 15 lines in, 15 beats out, 15 OK completions, TIMEOUT_COUNT 0

On the RTL of 2a7e81e the other eleven runs pass with the new model, so the case alone
tells the two RTL versions apart. On the mended RTL every run passes, with the cycle counts
of d841a8f except the cases run, which grew from 10,634 to 11,898 cycles.

``make bench`` passed, and on the final commit (84ea3dc) sign-off ran again with four cores,
``signoff run signoff/wpm.toml --only lock,design,bench,coverage -j 4`` and then
``--only mutants -j 4``, each into its own folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock
     - PASS, 0 of 39 locked files missing or changed
   * - design
     - PASS, 14 of 14 items
   * - bench
     - PASS, 16 of 16 items (12 runs), 125 s
   * - coverage
     - PASS, lines 99.845% (643 of 644), branches 99.554% (223 of 224); only rtl/wpm_completion.v:124, four pushes in one cycle, is missed
   * - mutants
     - PASS, 30 of 30 and 20 of 20 in control logic caught, 168 s

No drawn mutant lies in the new tick logic of the tracker.

The bounds were also checked against the RTL by a copy of the testbench kept outside the
repository, which reads the held head, the occupancy, each entry's allocated bit and the
sweep's timeouts in every cycle. Over the twelve runs and 84 generated cases (T from 8 to
100, stalls of 40 to 700 cycles, stray GO responses and early lines at random times) no bound
was broken. Three cases at T = 8 stopped as stimulus errors, since a line still possibly
waiting had reached its window. In the committed case the closest waiting line stayed 29
cycles ahead of its window.

What stays open
===============

The bounds are loose where many completions are in flight. In the workload run a head wait
was possible in 2,993 of 3,669 cycles and never happened, which widens only the upper bounds,
and at the reset value of TIMEOUT no window opens in any run. With a small T and heavy
completion traffic the model would therefore judge fewer timeouts as certain, and a case at
T = 8 like the committed one is refused as a stimulus error. The tick phase is not followed.

Verilator 5.046 compiled ``high + completion_cycles.size()`` in the model as the queue's size
alone, so the model counts those completions one by one. The gate-level runs and the whole
sign-off were not run.
