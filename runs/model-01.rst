=====================================================
model-01: the pipeline model with the RTL's D2H queue
=====================================================

The pipeline model had checked a five-entry D2H output queue, while the RTL has four
entries and, with ``d2h_ready`` low, holds the fifth credited beat at the bank mux. The
model now has the RTL's stages: issue, SRAM access, read registers and bank mux, the
four-entry queue, the registered transfer and the credit counter (model README). A read
that would reach the read registers while the bank-mux stage holds is reported as a lost
beat, and the credits plus the beats in flight must always equal five. The host takes
UQIDs from a pool, so an index can be pulled again while its previous beat still waits in
the queue, and a new run, pipeline_hold, must reach a waiting pull, a full queue and a held
beat, or it fails.

``make -C model`` and ``make -C model faults`` ran at commit e50124e with two threads, in
10 minutes 38 seconds together. No checked run found an error, so no counterexample
against the RTL's structure was found and the design review gets no new row.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - message
     - 4,064,536
     - 27,078,142
     - 221 s
     - no error
   * - pipeline_single
     - 1,090,912
     - 3,548,586
     - 72 s
     - no error
   * - pipeline_pair
     - 849,592
     - 1,540,984
     - 37 s
     - no error
   * - pipeline_banks
     - 464,073
     - 849,746
     - 17 s
     - no error
   * - pipeline_hold
     - 337,689
     - 881,180
     - 15 s
     - no error, all three covers hit

Each fault variant failed with its named message. With two threads the state count at the
first error varies from run to run.

.. code-block:: text

   fault_drop_beat      beat after a drop                                       1,121 states
   fault_report_lag     bogus bit disagrees with the reports                  131,504 states
   fault_no_generation  bogus bit disagrees with the reports                   13,503 states
   fault_credits        credit held longer than the credits cover at full rate 50,276 states
   fault_snoop_race     wrong completion status                                27,843 states
   fault_ready_compare  liveness property "every request completes" violated  793,507 states
   fault_no_turn        write starved by pulls                                 29,540 states
   fault_no_hold        output queue overflow                                 268,147 states
   fault_six_credits    beat lost behind the held bank mux                    299,719 states

fault_credits (four credits) and fault_six_credits show that five credits are exactly
enough: four miss the line rate, and a sixth beat would reach the read registers while the
fifth is held. pipeline_single was also run once with the hold covers switched on, where it
never fills the queue, and failed with all three covers not hit, as it must.

Not checked: only pipeline_hold fills the queue, and it has no snoop reports, so a held
bogus beat is not checked (with reports on, that run reached 12.5 million states without
finishing its liveness pass in 15 minutes). The completion room check is the model's own
same-cycle rule, not the RTL's registered occupancy limits, the per-slice copies of the read
path are one flag each, and drain beats and poison are not modelled.
