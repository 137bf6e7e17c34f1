=================================================
faults-01: the project's own faults for sign-off
=================================================

Sign-off's faults check plants each fault of signoff/wpm.faults.toml in a copy of the
project and its build, and passes only if a check or test that passes on a clean copy
fails on the damaged one. Until release 1.0 no fault was listed, so the check read N/A and
nothing showed that the checks catch this design's own failure modes. The faults below
re-create the high-severity findings of the design review, one medium one (R6), an
eight-cycle pull latency and three kinds of layout damage.

Two partial sign-offs tried them before they were listed: ``--only faults`` with the twelve
RTL faults (PASS, 12 of 12, 1,652 s at four faults side by side), and with the three layout
faults, their release flag left off (PASS, 3 of 3, 2,396 s). Both ran on working trees of
this release's work with the build of release 1.0. The whole runs final-04 and final-05
ran again the thirteen that are planted in every whole sign-off, and the release run
release-1.1 ran all fifteen. A first run of the RTL faults caught 11 of 12:
the first latency patch added a fifth D2H queue entry, and with it three clock gates, so the
testbench's gate count failed every run before the latency could be judged. The patch now
keeps four entries and adds a register after the bank mux, with a sixth credit so that the
line rate holds and only the latency moves.

.. list-table::
   :header-rows: 1
   :widths: 10 26 30 34

   * - Finding
     - Fault
     - What it breaks
     - Caught by
   * - R1
     - r1_pull_without_credit
     - pulls issue whether or not a D2H credit is free
     - bench run stalls: a beat with the wrong byte enables
   * - R2
     - r2_early_response_dropped
     - a response to a free entry is rejected as a repeat
     - bench run cases: drain unfinished, pulls outstanding
   * - R3
     - r3_drop_sends_beat
     - GO_WritePull_Drop also pushes a pull
     - bench run opcodes: a beat with no pull outstanding
   * - R4
     - r4_fast_go_and_go_err_unknown
     - Fast_GO_WritePull and GO_ERR_WritePull decode as unknown
     - bench run latency: no beat after 200 cycles
   * - R6
     - r6_two_lanes_complete_one_entry
     - lane 1 also completes an entry that lane 0 completes in the same cycle
     - bench run cases: a completion for an index with no request
   * - R11
     - r11_beat_shown_twice
     - the D2H port shows the queue head, which advances on the registered ready
     - bench run stalls: ``d2h_valid`` dropped without a transfer
   * - R12
     - r12_late_snoop_on_reused_index
     - a stored entry takes a snoop report of either generation
     - bench run cases: a bogus beat without an early snoop report
   * - R13
     - r13_drop_before_line_never_completes
     - the allocate port completes nothing
     - bench run opcodes: drain unfinished, dropped entries open
   * - R14
     - r14_completion_reservation_raised
     - pull issue and write grant stop only when the completion queue is full
     - bench run stalls: a completion for an index with no request
   * - R15
     - r15_stale_pull_not_drained
     - while draining, pull responses land on the tracker as early pulls
     - bench run resets: stale responses not answered
   * - R17
     - r17_four_credits
     - four D2H credits for the five-cycle loop
     - the bench and goals in the copy: ``fail bench_line_rate: 0.716 (at least 1)``
   * - R10
     - pull_latency_eight_cycles
     - a register after the bank mux, eight cycles from WritePull to data
     - the bench and goals in the copy: ``fail bench_pull_latency_cycles: 8 (at most 7)``
   * - R8
     - bumps_west_half (release only)
     - the bump map stops at the die's middle, so the east half is fed from the west
     - ir: ``fail drop/VDD: 11.885 % (at most 2.4)``, and 11.364% on VSS
   * -
     - signal_wire_on_m8 (release only)
     - the first signal wire on M2 of the routed DEF moved onto M8
     - routing: ``fail top_layer: 1 nets above M7``, with minimum area and width markers
   * -
     - scan_chain_broken
     - one register of chain 5 left out of the routed netlist
     - the project's scan shift: ``SCAN FAIL: 1 of 16 chains``

Sign-off does not let a fault name the goals check, and the bench passes with four credits
and with eight cycles of latency, since only the goals judge line rate and latency. Those
two faults therefore run sign-off's bench, placement and goals in their copy as their own
command, and must print the failing goal. The ir and routing faults take about twenty
minutes each, so they run only with ``--release``.

Two other layout faults were tried for the ir check and could not serve. A VDD bump moved
by 2.5 um puts its feed points on VSS straps, which the check reports as an error (a feed
point on no wire of its net), and an error is not a caught fault. Removing 67 of the 97 VDD
straps on M9, all but those under the pads, raised the project's own drop analysis at the
workload's power from 7.98 to 7.99 mV, because M8 carries the current to the remaining
straps, so no drop check can see it. With the VDD bumps of row 1 alone the analysis read
2.45% against the 2.4% limit, too close to serve, and with those of row 0 alone 1.72%.

The faults show only what they break. R6 and R12 are caught by the cases run alone, not by
the latency and random runs that the review table also names for them.
