============================
Douzaine-WPM design review
============================

The plan was checked against the requirements before design work, by working concrete cases through it, recomputing its budgets and checking its floorplan, clock and power plans.
Every finding below was found by reading the plan, R1 to R10 in the first plan and R11 to R16 in the revised plan that added generations, drain mode and the registered SRAM address.
Each finding is shown with its failing case, and each fix is now part of the specification.

Test names refer to the testbench runs (workload, latency, opcodes, backpressure, resets, cases and random) and to the case files that the cases run plays.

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
     - Credits for the whole loop from issue to the registered ``d2h_ready``, one output queue entry per credit, and pulls issued only against a free credit.
     - Runs backpressure and workload (line rate 1.0), tests/cases/d2h_stall_one_cycle_same_bank.case, tests/cases/d2h_stall_three_cycles_same_bank.case
   * - R2
     - The write for index 7 waits on ``wr_ready`` while GO_WritePull for CQID 7 reaches the free entry. The response is dropped as unexpected, no second WritePull comes, and entry 7 never completes.
     - high
     - Free entries record early responses and snoop reports, and allocation merges them. Pulls wait in a pull table with a ready bit set by allocation. A pull that times out without its line is removed.
     - Message model, run random, tests/cases/response_one_cycle_before_line.case, tests/cases/response_long_before_line.case, tests/cases/backlog_after_core_reset.case
   * - R3
     - The host answers GO_WritePull_Drop with UQID 7 and reuses UQID 7. The block sends a bogus beat on UQID 7, which the host takes as another line's data or as a protocol error.
     - high
     - GO_WritePull_Drop sets go and dropped, pushes no pull, reads no SRAM and sends no beat.
     - Message model, run opcodes, tests/cases/go_writepull_drop.case
   * - R4
     - Fast_GO_WritePull and GO_ERR_WritePull were unknown opcodes. A request answered with Fast_GO_WritePull and ExtCmp never sends its data or completes, and GO_ERR_WritePull fails the same way.
     - high
     - Both decode as combined GO and WritePull. Fast_GO_WritePull sets ext_need and GO_ERR_WritePull gives an ERROR completion.
     - Run opcodes, tests/cases/fast_go_writepull_then_extcmp.case, tests/cases/extcmp_with_beat.case, tests/cases/go_err_writepull.case
   * - R5
     - At full rate one cycle allocates line A, stores line B, takes GO for C and WritePull for D and sends the beat of E, which is five tracker writes against four ports.
     - medium
     - The entry is allocated in the cycle of its SRAM write, so allocated means stored.
     - Pipeline model, run workload with the assertion that at most four ports write the tracker in a cycle
   * - R6
     - Entry 5 has its beat sent and waits for GO and ExtCmp, which arrive together on the two lanes. Both lane reductions see it complete and index 5 is returned twice. GO arriving as the beat leaves does the same.
     - medium
     - One completion per entry, taken by the first of pull, lane 0 and lane 1, with the others masked.
     - Pipeline model, the one-completion-per-allocation assertion in every run, tests/cases/go_and_extcmp_same_cycle.case, tests/cases/go_with_beat_same_cycle.case
   * - R7
     - The core performs a register write and raises its acknowledge, and ``rst_n`` falls before ``reg_clk`` samples it. The access is repeated after the reset, so a write-one-to-clear loses log entries, or an acknowledge is taken for an access not yet done.
     - medium
     - The core half of the handshake takes ``reg_rst_n`` synchronized into ``core_clk``. A core reset only delays the start of an access.
     - Run resets (core reset in each handshake phase, access in the first cycle after each reset), tests/cases/core_reset_in_each_register_phase.case
   * - R8
     - About 65 mW gives about 10 mA a bump. With M9 straps only under the bump columns and one feed point a bump, the static drop estimate is 2.7 to 3% against the 2.4% judged at the workload's power.
     - high
     - Full M8 and M9 meshes at their widest straps with both nets under every pad, feed points on every strap of the bump's net under the pad, wide M5 and M6 over the macros, and a drop budget per bump and per layer.
     - IR estimate on the trial floorplan in runs/, the IR check of every full sign-off run, and the IR report at 1.25 times the load
   * - R9
     - SRAM input hold buffers, scan shift hold buffers and the clock tree turn a netlist of 50,000 cells into 57,000 to 60,000 placed cells.
     - medium
     - ``ENTRIES`` is chosen so that the projected placed count (synthesis plus layout's additions) comes nearest 50,000.
     - Cell count projection in runs/, checked against the placed count after the first clock tree
   * - R10
     - The farthest SRAM pins lie about 415 um apart, so the pull scheduler is about 250 um of routing from one of them, not 160 um.
     - low
     - Cross-block control budgeted at 250 um, registered copies of the bank-mux select and read enables, and the spare cycle used for a registered SRAM address.
     - Placed timing of the issue path to the farthest SRAM in runs/, run latency (7 cycles)
   * - R11
     - ``d2h_ready`` and ``cmp_ready`` go straight into a flop, so a queue that advances on the registered ready shows a taken beat or completion again in the next cycle, and the link layer takes it twice.
     - high
     - The output flops hold the head and the next item, and the port shows the next item when a select flop says the last one was taken.
     - Run backpressure, tests/cases/d2h_ready_alternating.case, tests/cases/cmp_ready_alternating.case
   * - R12
     - A snoop report for the request on index 9 is late, the request completes and index 9 is reused. The report lands on the new request, whose clean line is sent bogus and lost.
     - high
     - ``wr_gen`` and ``snp_gen`` tell the finished request from the next one. A report of the wrong generation, or one that reaches an entry whose beat was sent, is ignored.
     - Message model, runs latency and random, tests/cases/late_snoop_after_reuse.case, tests/cases/early_snoop_next_generation.case, tests/cases/snoop_cutoff.case
   * - R13
     - GO_WritePull_Drop for index 4 arrives before its line. The entry records go and dropped, but no port completes an entry at allocation, so index 4 never completes.
     - high
     - The allocate port completes such an entry. The completion queue takes four pushes in the order pull, lane 0, lane 1, allocate.
     - Run opcodes, tests/cases/drop_before_line.case
   * - R14
     - With ``cmp_ready`` low the completion queue reaches the ``h2d_ready`` threshold, but responses already buffered, pulls already issued and writes already arbitrated still push up to four completions a cycle past its last place, and one is lost.
     - high
     - Pull issue and write arbitration reserve a completion place and wait without one. The ``h2d_ready`` threshold covers every response already accepted.
     - Run backpressure with long ``cmp_ready`` stalls, tests/cases/cmp_stall_full_queue.case
   * - R15
     - A core reset leaves requests outstanding at the host. A WritePull for old CQID 12 lands on the free entry as an early pull, the index is reused, and the new line goes out on the old UQID while the new WritePull is rejected as a repeat.
     - high
     - CTRL.ENABLE starts at 0 after a core reset. While draining, pull responses are answered with a bogus, poisoned beat of zeros and other responses discarded, without changing the tracker.
     - Run resets, tests/cases/core_reset_with_outstanding_pulls.case, tests/cases/drain_then_enable.case
   * - R16
     - A stray WritePull for free index 20 times out and its pull is removed, but the entry keeps pulled. When index 20 is used, its real WritePull is rejected as a repeat and the request never completes.
     - medium
     - A free entry whose early events time out is cleared except for gen, its pull is removed, and it is logged with allocated = 0.
     - tests/cases/stray_pull_timeout_then_reuse.case
