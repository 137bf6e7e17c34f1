============================
Douzaine-WPM design review
============================

The plan was checked against the requirements before design work, by working concrete cases through it, recomputing its budgets and checking its floorplan, clock and power plans.
R1 to R10 were found by reading the first plan and R11 to R16 by reading the revised plan that added generations, drain mode and the registered SRAM address.
R17 to R19 are counterexamples of the protocol models, whose runs are listed in the protocol models document of this repository.
Each finding is shown with its failing case, and each fix is now part of the specification.

The Cover column names the testbench runs (workload, latency, opcodes, errors, timeouts, stalls, resets, cases, and random with seeds 1 to 3), the case files in tests/cases that the cases run plays, the model runs, the run records of synthesis and layout, and the faults in tests/faults that sign-off plants in a copy of the design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Pulls stream from bank 0 while writes use bank 1, and ``d2h_ready`` falls for one cycle. The output register and its skid entry fill, the next beat waits in the read register, and the beat after it leaves the SRAM with nowhere to land and is lost.
     - high
     - Credits for the whole loop from issue to the registered ``d2h_ready``, a place for every credited beat, and pulls issued only against a free credit.
     - Runs stalls and workload (line rate 1.0), d2h_stall_same_bank.case, fault r1_pull_without_credit
   * - R2
     - The write for index 7 waits on ``wr_ready`` while GO_WritePull for CQID 7 reaches the free entry. The response is dropped as unexpected, no second WritePull comes, and entry 7 never completes.
     - high
     - Free entries record early responses and snoop reports, and allocation merges them. Pulls wait in a pull table with a ready bit set by allocation. A pull that times out without its line is removed.
     - Message model, runs opcodes and random, response_before_line.case, backlog_after_core_reset.case, fault r2_early_response_dropped
   * - R3
     - The host answers GO_WritePull_Drop with UQID 7 and reuses UQID 7. The block sends a bogus beat on UQID 7, which the host takes as another line's data or as a protocol error.
     - high
     - GO_WritePull_Drop sets go and dropped, pushes no pull, reads no SRAM and sends no beat.
     - Message model (fault_drop_beat), run opcodes, drop_sends_no_beat.case, fault r3_drop_sends_beat
   * - R4
     - Fast_GO_WritePull and GO_ERR_WritePull were unknown opcodes. A request answered with Fast_GO_WritePull and ExtCmp never sends its data or completes, and GO_ERR_WritePull fails the same way.
     - high
     - Both decode as combined GO and WritePull. Fast_GO_WritePull sets ext_need and GO_ERR_WritePull gives an ERROR completion.
     - Runs opcodes and latency, fast_go_and_go_err.case, fault r4_fast_go_and_go_err_unknown
   * - R5
     - At full rate one cycle allocates line A, stores line B, takes GO for C and WritePull for D and sends the beat of E, which is five tracker writes against four ports.
     - medium
     - The entry is allocated in the cycle of its SRAM write, so allocated means stored.
     - Pipeline model (pipeline_pair), run workload, four_ports_one_cycle.case
   * - R6
     - Entry 5 has its beat sent and waits for GO and ExtCmp, which arrive together on the two lanes. Both lane reductions see it complete and index 5 is returned twice. GO arriving as the beat leaves does the same.
     - medium
     - One completion per entry, taken by the first of pull, lane 0 and lane 1, with the others masked.
     - Pipeline model, the reference model's check in every run that a completion finds an open request, one_completion_same_cycle.case, fast_go_and_go_err.case, fault r6_two_lanes_complete_one_entry
   * - R7
     - The core performs a register write and raises its acknowledge, and ``rst_n`` falls before ``reg_clk`` samples it. The access is repeated after the reset, so a write-one-to-clear loses log entries, or an acknowledge is taken for an access not yet done.
     - medium
     - The core half of the handshake takes ``reg_rst_n`` synchronized into ``core_clk``. A core reset only delays the start of an access.
     - Run resets (core reset in each handshake phase, access in the first cycle after each reset), register_access_after_core_reset.case
   * - R8
     - About 65 mW gives about 10 mA a bump. With M9 straps only under the bump columns and one feed point a bump, the static drop estimate is 2.7 to 3% against the 2.4% judged at the workload's power.
     - high
     - Full M8 and M9 meshes at their widest straps with both nets under every pad, feed points on every strap of the bump's net under the pad, wide M5 and M6 over the macros, and a drop budget per bump and per layer.
     - Run ir-01 (estimate on the trial placement, 1.79% on VDD at 1.25 times its load), run final-03 (sign-off's check on the routed design fed at the bumps, 1.00% at the workload), run ir-02 (the routed grid at 1.25 times the workload, 1.43% on VDD), run ir-03 (1.48% on VDD at the fast corner), run ir-05 (release 1.3, 1.34% on VDD at the typical corner, 1.34% on VSS at the fast corner) and fault bumps_west_half (sign-off's ir check fails when the east half's bumps are missing).
   * - R9
     - SRAM input hold buffers, scan shift hold buffers and the clock tree turn a netlist of 50,000 cells into 57,000 to 60,000 placed cells.
     - medium
     - ``ENTRIES`` is chosen so that the projected placed count (synthesis plus layout's additions) comes nearest 50,000.
     - Run synth-01 (synthesized count and projection, 72,800 to 75,700), run final-02 (77,325 placed, 11,424 of them hold buffers), runs hold-01 and cells-01 (the hold buffers by cause and the count by unit), run final-03 (67,424 placed, 2,737 of them hold buffers), runs cells-02 and cells-03 (the cells by function, and release 1.2's candidates) and run final-07 (62,237 placed, 1,106 of them hold buffers). The planned 50,000 is missed and stays open; the specification's section Placed cell count derives the 62,000 that the function needs.
   * - R10
     - The farthest SRAM pins lie about 415 um apart, so the pull scheduler is about 250 um of routing from one of them, not 160 um.
     - low
     - Cross-block control budgeted at 250 um, the bank-mux selects and read-register enable registered in each slice, and the spare cycle used for a registered SRAM address.
     - Run place-01 (placed timing of the issue path to the farthest SRAM), testbench run latency (7 cycles), fault pull_latency_eight_cycles
   * - R11
     - ``d2h_ready`` and ``cmp_ready`` go straight into a flop, so a queue that advances on the registered ready shows a taken beat or completion again in the next cycle, and the link layer takes it twice.
     - high
     - The D2H port shows the queue entry at a registered one-hot read pointer that advances at the end of each transfer cycle, so the ready input reaches flops alone. The completion port's output flops hold the head and the next item, and it shows the next item when a select flop says the last one was taken.
     - Run stalls, registered_ready_output.case, fault r11_beat_shown_twice
   * - R12
     - A snoop report for the request on index 9 is late, the request completes and index 9 is reused. The report lands on the new request, whose clean line is sent bogus and lost.
     - high
     - ``wr_gen`` and ``snp_gen`` tell the finished request from the next one. A report of the wrong generation, or one that reaches an entry whose beat was sent, is ignored.
     - Message model (fault_no_generation), runs latency and random, late_snoop_after_reuse.case, response_before_line.case, fault r12_late_snoop_on_reused_index
   * - R13
     - GO_WritePull_Drop for index 4 arrives before its line. The entry records go and dropped, but no port completes an entry at allocation, so index 4 never completes.
     - high
     - The allocate port completes such an entry. The completion queue takes four pushes in the order pull, lane 0, lane 1, allocate.
     - Run opcodes, drop_before_line.case, fault r13_drop_before_line_never_completes
   * - R14
     - With ``cmp_ready`` low the completion queue reaches the ``h2d_ready`` threshold, but responses already buffered, pulls already issued and writes already arbitrated still push up to four completions a cycle past its last place, and one is lost.
     - high
     - Pull issue and write grant stop at a lower completion queue occupancy than ``h2d_ready``, and the ``h2d_ready`` threshold covers every completion that can still arrive after the check.
     - Run stalls (completion queue full), pipeline model (pipeline_pair), completion_queue_full.case, fault r14_completion_reservation_raised
   * - R15
     - A core reset leaves requests outstanding at the host. A WritePull for old CQID 12 lands on the free entry as an early pull, the index is reused, and the new line goes out on the old UQID while the new WritePull is rejected as a repeat.
     - high
     - CTRL.ENABLE starts at 0 after a core reset. While draining, pull responses are answered with a bogus, poisoned beat of zeros and other responses discarded, without changing the tracker.
     - Run resets, stale_pull_after_reset.case, backlog_after_core_reset.case, fault r15_stale_pull_not_drained
   * - R16
     - A stray WritePull for free index 20 times out and its pull is removed, but the entry keeps pulled. When index 20 is used, its real WritePull is rejected as a repeat and the request never completes.
     - medium
     - A free entry whose early events time out is cleared except for gen, its pull is removed, and it is logged with allocated = 0.
     - Run timeouts, stray_pull_timeout.case
   * - R17
     - With the registered SRAM address a beat issued in cycle I is shown in I + 4 and its credit returns in I + 5. Four credits then carry four lines in five cycles, below the required line rate.
     - high
     - Five credits. The D2H output queue keeps four entries, and with ``d2h_ready`` low the fifth credited beat waits in its slice's read register, which holds with the beat's fields.
     - Pipeline model (pipeline_single, pipeline_hold, fault_credits, fault_no_hold, fault_six_credits; run model-01), run workload (line rate 1.0), run stalls (which holds a beat at the bank mux), model_credit_rate.case, fault r17_four_credits
   * - R18
     - A snoop report accepted in cycle I − 1 sets snooped in the cycle in which the pull port sends the clean beat. GO arrives later and the entry completes with BOGUS status, though no bogus beat was sent.
     - medium
     - A report whose tracker update falls in the cycle of the pull port's update of the entry is ignored, so BOGUS status always means a bogus beat. Freeing an entry also wins over a report in the same cycle.
     - Pipeline model (pipeline_single, fault_snoop_race), run latency (reports from H − 2 to H + 4), model_snoop_pull_race.case
   * - R19
     - A report for generation g arrives after the next request on its index has completed. It finds the entry free with the other generation and is taken as an early report for the request after next, whose clean line is then sent bogus.
     - medium
     - A report must reach the block before the next request on its index completes, which the coherence engine guarantees. The bound is part of the specification and the integration notes.
     - Message model (fault_report_lag), model_late_report_after_reuse.case

Release 1.3 adds the items below, each with the run, check or fault that covers it.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Item
     - Fix
     - Cover
   * - The repair after the clock tree stopped at positive slack and sized the other paths down for area, which cost release 1.2 some 57 ps of setup on paths whose logic had not changed (run setup-01).
     - Every repair aims at 110 ps of setup slack, and the last hold repair keeps 17 ps.
     - Sign-off's slack check in runs setup-02 (trials) and final-10
   * - A late fix needs spare cells in the base layers, with no input floating.
     - 39 fixed islands of 17 cells, every input tied low through the kit's tie cells.
     - Sign-off's structure check, fault spare_input_untied, target check's spare count and farthest register (final-10)
   * - The revision must change in metal alone, while the testbench still reads 0x5750_4D01.
     - A kept tie cell and a partner of the other level for each revision bit.
     - Testbench runs on the RTL and both netlists, rehearsals eco-01 and eco-02 (equivalence with the RTL at revision 0x02)
   * - Spare flops must not join a scan chain or confuse the chain checks.
     - Scan stitching, restitching and the floorplan check pass over ``spare_*`` cells.
     - Scan shift of the routed netlist (SCAN PASS) and the floorplan check in final-10

Release 1.4 adds the items below.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Item
     - Fix
     - Cover
   * - With ``cmp_ready`` held low, the completion queue stops write grants, the skid buffer fills and ``wr_ready`` falls, while the host's GO_WritePull for the held lines lands on their free entries. After 2T to 3T + ``ENTRIES`` cycles the sweep cleared those entries and removed their pulls, so no beat was sent on their UQIDs and the requests never completed.
     - A free entry skips a tick whose period saw the head of the write port wait for completion queue room. Allocated entries age as before.
     - cmp_stall_early_responses.case, which fails on release 1.3's RTL (run bench-01)
   * - The testbench's clock gate check expected a fixed 39 gates, so every run failed at its first falling edge on a build of 385 to 512 entries (40 or 41 gates), which the specification accepts.
     - The model expects 33 gates plus one for each group of 64 entries, for the size in the define ``WPM_ENTRIES``, or the delivered 384 without it.
     - ``make bench-entries`` in CI (12 runs at 512 entries), run gates-01 (448 and 384 entries, the synthesized netlists at 512 and 384, and designs with one gate too many and too few)

After release 1.4, the item below was added. It changes no RTL.

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Item
     - Fix
     - Cover
   * - A turn flag that flips only in cycles without a conflict lets one side win every conflict of a run, so a stream of bank-0 writes holds back the ready bank-0 pulls until it ends, or the pulls hold back the writes. Every test of CI passed with that fault: the stalls run's one-bank workload leaves gaps in which the flag flips.
     - A test: the case bank_turns_one_bank sets a stream of 24 bank-0 writes against a backlog of 24 ready bank-0 pulls, in two rounds that start the stream one cycle apart, and a port check beside the testbench requires each side to transfer at least every other cycle.
     - ``make bench-turns`` in CI, fault turn_flag_frozen_in_conflict (fails both rounds), run turns-01
