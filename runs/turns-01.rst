=================================================================
turns-01: the bank arbitration's turns, seen at the ports
=================================================================

A one-line fault in the pull scheduler passed every test of CI: the bank arbitration's turn
flag flips only in cycles without a conflict (``if (contest)`` made ``if (!(contest))``, fault
tests/faults/turn_flag_frozen_in_conflict.patch). In a run of conflicts the flag then stays
as it was, so one side wins every conflict of the run and the other waits until it ends. The
stalls run's one-bank test did not see it: its workload leaves cycles without a conflict, in
which the flag flips, and it read 200 lines in and 200 beats out in 400 cycles both with and
without the fault. With the fault in a copy of commit ba5aff5, sign-off's design and bench
checks passed (``signoff run signoff/wpm.toml --only design,bench``: design 14 of 14, bench
16 of 16 items). The testbench's runs and case lists are locked, so the new test runs beside
them, outside sign-off's bench.

The test
========

tests/bank_turns_case.py writes tests/cases/bank_turns_one_bank.case. Each of its two rounds
stores 24 lines at the bank-0 indexes 20 to 66, sends their GO_WritePull two a cycle, and
then streams 24 writes to the bank-0 indexes 80 to 126, which it answers once they are in. The
second round starts its stream one cycle later than the first. The write head and the oldest
ready pull are then in bank 0 with no ready pull in bank 1, so the two conflict in every
cycle while the stream and the backlog last.

sim/wpm_bank_turns.sv is a second top beside the testbench. It reads the ports of wpm_top as
the testbench samples them, and from the transfer of index 80 it waits 4 cycles and records
16 cycles of line transfers on ``wr`` and beat transfers on D2H. A round fails when either
side goes two cycles in a row without a transfer, or when the two sides together transfer
more than 16 + 7 times, the bank's one access a cycle plus the two lines of the write skid
buffer and the five credited beats by which the ports can run ahead of the bank; the second
rule catches a case that makes no conflict. ``make bench-turns`` plays the case through the
testbench's cases run with the check as a second top, and passes only with the testbench's
own pass, both rounds judged and passed, and no error. CI runs it after ``make
bench-entries``; it takes about 1 s. The fault is listed for sign-off with ``make
bench-turns`` as its command.

Commands, at ba5aff5::

   make bench-turns
   make bench-turns                       # in a copy with the fault's patch applied
   python3 tests/bank_turns_case.py build/bank_turns_bank1.case --backlog-bank 1
   make bench-turns BENCH_TURNS_CASE=build/bank_turns_bank1.case
   python3 tests/bank_turns_case.py build/bank_turns_alone.case --no-backlog
   make bench-turns BENCH_TURNS_CASE=build/bank_turns_alone.case
   make bench-turns BENCH_TURNS_ROUNDS=3

Results
=======

W is a cycle with a line transfer on ``wr``, B one with a beat transfer on D2H.

.. list-table::
   :header-rows: 1

   * - Design and case
     - Round 0
     - Round 1
     - Target
   * - RTL, bank_turns_one_bank
     - lines ``W.W.W.W.W.W.W.W.``, beats ``B.B.B.B.B.B.B.B.``, pass
     - lines ``.W.W.W.W.W.W.W.W``, beats ``.B.B.B.B.B.B.B.B``, pass
     - pass, 2 of 2 rounds
   * - with the fault, bank_turns_one_bank
     - lines ``...........WWWWW``, beats ``BBBBBBBBBBBBBB..``: the writes starved
     - lines ``WWWWWWWWWWWWWWWW``, beats ``................``: the beats starved
     - FAIL, 0 of 2 rounds
   * - RTL, backlog in bank 1 (bad input)
     - 30 transfers in 16 cycles: no conflict
     - 29 transfers in 16 cycles: no conflict
     - FAIL, 0 of 2 rounds
   * - RTL, no backlog (bad input)
     - lines ``WWWWWWWWWWWWWWWW``, beats ``................``: the beats starved
     - the same
     - FAIL, 0 of 2 rounds
   * - RTL, three rounds required
     - pass
     - pass
     - FAIL, 2 of 3 rounds passed

The testbench itself passed in every row (its counters and the reference model agree), so
only the port check tells the rows apart. With the fault, the flag meets the first conflict
of each round in a different state, so the two rounds show the two ways to starve.

Not checked
===========

* The check runs on the RTL, not on the synthesized or routed netlist, and outside
  sign-off's bench, whose runs and case lists are locked.
* It is a directed test: the 4-cycle delay and the 16-cycle window follow the case's timing.
  The rule that the two sides alternate holds in any run of conflicts, but no general
  monitor of it at the ports was written, since the ports do not show when the write head
  and the ready pulls conflict.
* The stalls run's one-bank test asks for at least 100 lines in and 100 beats out in 400
  cycles, where the design gives 200 of each; the test is locked and was left as it is.
