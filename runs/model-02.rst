===========================================================
model-02: the pipeline model with the release 1.2 data path
===========================================================

Commit d50f79d changed the line data path, and the pipeline model followed it. The write
skid buffer now has two slots loaded and granted in turn, and the SRAM takes each line at
the end of G+1 from the slot named by the registered head pointer of the grant cycle G. The
model checks that this slot still holds the granted index and generation, which is the
reason the write data register could go. The read side has one read register behind the
bank mux, loaded for every beat, which holds the fifth credited beat while the registered
``queue_count`` is full. The D2H queue is a ring of four entries with valid bits, a write
pointer and a read pointer. The entry at the read pointer is shown, and a transfer clears
it and moves the pointer at the end of its own cycle. A load into an entry that stays
valid is an overflow.

Because the queue no longer holds a transferred beat until the credit returns, the credit
invariant now counts the registered transfer (``d2h_taken``) as a beat in flight, so that
the credits, the three stages, the queue and the beat taken in the cycle before add up to
five.
The rate check moved from the pop to the transfer and checks the hold time of the credit,
the cycles from the issue up to the transfer plus the one in which it returns.

Two variants were added. fault_late_count lowers the queue count on the registered
transfer, as the shifted queue did, while the entry is freed at the transfer. It fails the
credit invariant at once, so the moment of the free is checked. fault_write_slot selects
the slot by the current head pointer instead of its registered copy. Two variants were
redrawn because the held bank mux is gone. fault_no_hold now stops the read register from
holding, and fault_six_credits now fails with "beat lost in the held read register" where it
used to fail with "beat lost behind the held bank mux". The cover "bank mux holds a beat"
is now called "read register holds a beat". wpm_message.m has no pipeline and is unchanged.

``make -C model BUILD=/var/cache/wpm-exp/model THREADS=4 all faults`` ran at 0b967e9 plus
the model change, in 642 s together. No checked run found an error. The model before the
change was run again with four threads for the comparison.

.. list-table::
   :header-rows: 1

   * - Run
     - States before
     - Time before
     - States after
     - Rules fired after
     - Time after
     - Result
   * - message
     - 4,064,536
     - 221 s (model-01, two threads)
     - 4,064,536
     - 27,078,142
     - 151 s
     - no error
   * - pipeline_single
     - 1,090,912
     - 71 s
     - 1,748,872
     - 5,603,974
     - 99 s
     - no error
   * - pipeline_pair
     - 849,592
     - 33 s
     - 1,243,423
     - 2,223,946
     - 46 s
     - no error
   * - pipeline_banks
     - 464,073
     - 16 s
     - 739,649
     - 1,332,634
     - 29 s
     - no error
   * - pipeline_hold
     - 337,689
     - 15 s
     - 493,659
     - 1,283,014
     - 25 s
     - no error, all three covers hit

The extra states come from the ring and slot pointers. In pipeline_hold the queue was full
in 15,652 states against 27,304 before, because the shifted queue still counted a
transferred beat for one cycle, and a beat was held in the read register in 4,040.
pipeline_single with the hold covers switched on failed with all three covers not hit, as
it must.

.. code-block:: text

   cover "ready pull waits for a credit" hit 36 times
   cover "output queue full" hit 15652 times
   cover "read register holds a beat" hit 4040 times

Each fault variant failed with its named message.

.. code-block:: text

   fault_drop_beat      beat after a drop                                          503 states
   fault_report_lag     bogus bit disagrees with the reports                   138,631 states
   fault_no_generation  bogus bit disagrees with the reports                    14,344 states
   fault_credits        credit held longer than the credits cover at full rate   2,546 states
   fault_snoop_race     wrong completion status                                 24,306 states
   fault_ready_compare  liveness property "every request completes" violated 1,182,922 states
   fault_no_turn        write starved by pulls                                  45,240 states
   fault_no_hold        output queue overflow                                  300,340 states
   fault_six_credits    beat lost in the held read register                    444,218 states
   fault_late_count     d2h credits cover every beat in flight                   2,093 states
   fault_write_slot     SRAM written from the wrong write slot                     113 states

fault_write_slot fails first on an empty head slot. A separate run with the pair settings
and only the mismatch case enabled failed after 1,480 states on a head slot that held the
other index, so both halves of the check can fail.

Not checked: the tracker's new read-out codes are below the model's ports and are left to
the testbench. The held beat is never bogus, because pipeline_hold has no snoop reports,
and the run with reports was not repeated on the new model. Data, byte enables, poison and
drain beats are not modelled, so the read register's zero for a drain beat and the AND-OR
read mux of the queue are not checked. The model has one copy of each pointer where the RTL
has five slot pointers and twenty read pointers, and the completion room term of
``issue_ok`` is still the model's own same-cycle rule.
