==========================
Douzaine-WPM specification
==========================

Douzaine-WPM is the write-pull and completion matcher of a CXL Type-2 accelerator.
The write-back engine passes in D2H write requests that it has already issued to the host, each as a tracker index with a 64-byte line, 64 byte enables and a poison bit.
The block stores the line, matches every H2D response to the entry that its CQID names, sends the line on the D2H data channel when the host pulls it, and returns one completion for each request once it has every response it needs and its beat is committed.
The accelerator carries two copies, one for each x16 CXL port.

The block is implemented flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C), with ten SRAM macros.
It was planned at about 50,000 placed cells, and its function needs about 62,000 (see Placed cell count).
It takes one line in and sends one line out every cycle (64 GB/s) when the write and the pull of a cycle fall in different banks.
The ports, their timing and the registers are specified in the interface specification of this repository.

Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``wpm_top``
     - Top level, flat, with the parameter ``ENTRIES``, which is 384. The specification accepts 384 to 512, and 384 is the accepted size nearest the planned placed count (run synth-01). The index ports stay 9 bits wide.
   * - ``wpm_write_port``
     - Takes one line a cycle into a two-entry skid buffer, from whose slot the line is written into its bank, and allocates the entry in the cycle of the SRAM write.
   * - ``wpm_rsp_decode``
     - Takes two H2D headers a cycle, checks them and registers the decoded responses, with the CQID in replicated flops that each drive at most 64 entries.
   * - ``wpm_tracker``
     - Holds ``ENTRIES`` entries of state in flops, written by four ports each cycle (allocate, lane 0, lane 1, pull), with a snooped bit per entry and a two-bit age.
   * - ``wpm_line_buffer``
     - Two banks, each of four ``wpm_sram_256x128`` for data and one ``wpm_sram_256x64`` for byte enables, with the bank mux ahead of one read register for each slice beside the macros.
   * - ``wpm_pull_sched``
     - The pull table, bank arbitration, SRAM read issue against D2H credits, bogus and poison, and the D2H output queue.
   * - ``wpm_completion``
     - The completion queue and the ``cmp_*`` output stage.
   * - ``wpm_regs``
     - The ``reg_clk`` side of the register handshake and the core-side registers.
   * - ``wpm_sram_256x128``, ``wpm_sram_256x64``, ``wpm_clock_gate``, ``wpm_sync``, ``wpm_reset_sync``
     - Wrappers, the only modules that name kit cells or macros.

Events leave the tracker through an AND-OR reduction over the entries for each port, not through a read mux.
Each lane reads out a three-bit code (a repeat, ready, or completed with its status in the upper two bits), the pull port its snooped, poison, completed and error bits, and the allocate port its completed bit and status, so the ports and the sweep use 15 reductions.
Every entry computes its next state from all four ports at once, so an entry that is named by both registered responses of one cycle resolves in that cycle.

Tracker entry
=============

Each entry holds the fields below.
A core reset clears every field and sets ``gen`` to 1, so the first use of every index has ``wr_gen`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - allocated
     - The line is stored in the line buffer. It is set in the cycle of the SRAM write, so allocated also means stored.
   * - gen
     - Generation of the current or last use of the index, taken from ``wr_gen``.
   * - go
     - GO has arrived, alone or in a combined response.
   * - pulled
     - A pull has been pushed into the pull table.
   * - sent
     - The pull has been issued, and the beat is committed.
   * - dropped
     - GO_WritePull_Drop has arrived, and no beat will be sent.
   * - ext_need
     - The completion waits for ExtCmp (set by Fast_GO_WritePull).
   * - ext_done
     - ExtCmp has arrived.
   * - snooped
     - A snoop report has taken the line.
   * - poison
     - ``wr_poison`` of the stored line.
   * - err
     - The request will complete with ERROR status.
   * - age, timed_out
     - Two-bit saturating age and the timeout flag.

An entry is active when any of allocated, go, pulled, dropped, ext_done or snooped is set.

Responses
=========

Each lane of ``h2d_header`` carries one response.
The opcode decides which entry bits it sets, and the block acts on the seven opcodes below.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Opcode
     - Bits set
     - Pull table
   * - WritePull
     - pulled
     - push {CQID, UQID}
   * - GO
     - go, and err when the cache state is Error
     - none
   * - GO_WritePull
     - go, pulled
     - push
   * - Fast_GO_WritePull
     - go, pulled, ext_need
     - push
   * - GO_ERR_WritePull
     - go, pulled, err
     - push
   * - GO_WritePull_Drop
     - go, dropped
     - none, and no beat is ever sent
   * - ExtCmp
     - ext_done
     - none

A GO with any cache state other than Error counts as a good GO.
GO_ERR_WritePull and a GO in the Error state still send the data and give an ERROR completion.

A response is applied whether the entry is allocated or free.
A free entry records early responses in its bits, and the allocation merges them, so a response that arrives before, in or after the allocation cycle gives the same final state.
The system guarantees that the write-back engine hands in a request's line within 2T cycles (8,192 at the reset value of TIMEOUT) of the first H2D response or snoop report for that request, where T is the tick period in TIMEOUT.
A tick period in which the head of the write port waited for completion queue room does not count, since it does not age free entries, and while T is 0 the line may come at any time.
A later line can find its early responses cleared by the timeout sweep (see Timeouts), and the request then never completes and keeps its index until a core reset.

A response is a protocol error when its opcode is none of the seven, when its CQID is at or above ``ENTRIES`` (range), or when it would set a bit that is already set (repeat).
The repeat cases are a GO-carrying response with go set, a pull-carrying response with pulled or dropped set, GO_WritePull_Drop with pulled set, and ExtCmp with ext_done set.
A response that repeats in any part is rejected whole.
A protocol error changes no entry and pushes nothing, and it is logged and counted.

Lane 0 is applied first in a cycle, and lane 1 is checked against the entry as lane 0 leaves it.
GO on lane 0 with WritePull on lane 1 for one CQID therefore both apply in that cycle, and GO on both lanes makes lane 1 a repeat error.
Where both lanes push a pull in one cycle, lane 0's pull is the older.

ExtCmp for a request that was not answered with Fast_GO_WritePull cannot be told from an early ExtCmp, because the block learns of ext_need only from the opcode.
It is a host error whose outcome is not specified, and the testbench does not send it.

Allocation
==========

A write request is accepted into the write skid buffer, arbitrates for its bank (bank = ``wr_index[0]``) in the next cycle and is written at row ``wr_index[8:1]`` in the cycle after.
In that cycle the allocate port sets allocated, loads gen from ``wr_gen`` and poison from ``wr_poison``, and keeps every early bit.
The allocation proceeds even when ``wr_gen`` equals the entry's gen, which is an error of the write-back engine with an outcome that is not specified and not tested.
The SRAM takes the line straight from its skid buffer slot, selected by a registered copy of the slot pointer of the grant cycle.
A slot granted in cycle G can take a new line at the earliest at the edge that ends G + 1, which is the edge at which the SRAM takes the old one, so no write data register is needed.
The two slots serve the registered ``wr_ready``: a line accepted while the head waits for its bank, because of a conflict with the pull or a full completion queue, needs a place, and one slot a cycle then keeps the line rate.
The write data register of release 1.1 served only the distance from the slots to the SRAMs, which the slots now cover by sitting in the slices' channels.
A write whose ``wr_index`` is at or above ``ENTRIES`` is accepted and leaves the skid buffer without a bank grant.
Nothing is stored or allocated, and the write is logged and counted as an index range error.
The error is taken when the write leaves the skid buffer, which is later than its transfer when the write ahead of it waits for its bank or for completion queue room.

Pull table
==========

The pull table holds 32 pulls, each with its index, UQID, a ready bit and a drain flag, in arrival order.
A pull is ready when it is pushed if its entry is allocated or is allocated in that cycle.
Otherwise it becomes ready when the allocate port writes its index, which every table entry compares.
Each cycle the oldest ready pull whose bank is free and for which a D2H credit is free is issued, provided that the completion queue has room for it (see Completion).
A pull that waits for its line therefore never holds up the others.
The tracker update passes each new pull to a two-entry push stage, which enters the table at the end of the next cycle.
A pull in the push stage can already be issued, as the youngest pull.

The table accepts two pushes a cycle and takes ``h2d_ready`` low before it can overflow.
Outside reset and the first cycle after it, ``h2d_ready`` is high in a cycle exactly when, in the cycle before, the table held at most 22 pulls while ``h2d_ready`` was high, or at most 24 while it was low, and the completion queue was within its figure for ``h2d_ready`` (see Completion).
An issued or removed pull counts in the table's occupancy (and in STATUS [13:8]) until the end of the cycle after its issue or removal.
Up to 8 pulls can still reach the table after that check (two each in the H2D input register, the decode register and the push stage, and two that transfer in the next cycle), and 2 more when ``h2d_ready`` is high in the cycle of the check, so 32 places are enough.

Bank arbitration
================

In each arbitration cycle the head of the write skid buffer wants bank ``b_w`` and the ready pulls want their own banks.
A pull in the other bank and the write both proceed.
The write and a pull conflict when the oldest ready pull that could issue is in ``b_w`` and no ready pull is in the other bank.
On a conflict a one-bit turn flag picks the winner and flips, so the write and the pulls alternate and neither starves.
Which of them wins the first conflict after a reset is free.
While the two conflict in every cycle, as when a stream of writes meets a backlog of ready pulls in its bank, each wins every other cycle, so at the ports the line transfers on ``wr`` and the beat transfers on D2H each come every other cycle.

D2H credits and output stage
============================

A pull is issued only against a free D2H credit.
The credit is held from the issue cycle I until the cycle after the beat transfers, when the registered ``d2h_ready`` shows it left, and it can be reused in that cycle.
Without backpressure the beat is shown in cycle I + 4 and transfers there, so the credit returns in I + 5 and the loop is 5 cycles.
The scheduler therefore has five credits, so a stream of one line a cycle runs without a bubble.

The D2H output queue has four entries, which are loaded in turn at a one-hot write pointer and never shift.
While ``d2h_ready`` is held low the fifth credited beat waits in the SRAM read register, because the read register and the beat's fields are held until the queue has a free entry.
The five credits match the places that a beat can wait in: four queue entries and the read register.
A beat reaches the read register only after the one ahead of it has left it, and it is issued only against a credit, so no sixth beat is ever in flight.
A stall of ``d2h_ready`` for any number of cycles therefore loses and repeats no beat.
When ``d2h_ready`` rises again, each transfer frees its entry at the end of its cycle, the held beat enters the queue in the next cycle, and the credit that the first transfer returns issues a pull whose beat arrives behind the held one.

The ports show the entry at a one-hot read pointer through a 4:1 AND-OR mux.
The pointer advances at the end of each cycle in which a beat transfers, so ``d2h_ready`` reaches flops alone (the pointer, the queue's valid bits, the credit count and the issue enable) and never the data.
The pointer is held in 20 registered copies to keep its fanout short: one for every 32 bits of ``d2h_data`` and ``d2h_byte_en``, one for ``d2h_uqid``, ``d2h_bogus`` and ``d2h_poison``, and one for ``d2h_valid``.

The completion output stage shows a 2:1 mux of its head and next entries, whose select is a single flop that holds whether the completion shown in the previous cycle was taken.

Beats leave in issue order.
A beat carries the stored line and byte enables with ``d2h_uqid`` from the pull, ``d2h_poison`` from the entry, and ``d2h_bogus`` set when the beat is bogus (see Snoop reports).

Completion
==========

An entry completes when it is allocated, go is set, sent or dropped is set, and ext_done is set wherever ext_need is.
In that cycle it is freed (every field cleared except gen, which keeps the finished request's value) and exactly one completion {index, status} is pushed.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``cmp_status``
     - Name
     - Condition, highest priority first
   * - 3
     - ERROR
     - err is set. The data was still sent.
   * - 2
     - BOGUS
     - The beat was sent with ``d2h_bogus`` = 1.
   * - 1
     - DROPPED
     - GO_WritePull_Drop, and no beat was sent.
   * - 0
     - OK
     - None of the above.

Codes 4 to 7 are never produced, and DROPPED and BOGUS cannot both hold.

Four ports can complete entries in one cycle.
The pull port completes an entry in the cycle after its issue, when sent is set, lane 0 and lane 1 complete it with the last missing response, and the allocate port completes an entry that already has go and dropped when its line arrives (GO_WritePull_Drop ahead of the line).
Where several ports complete one entry in the same cycle, one completion is pushed and the others are masked.
Pushes of one cycle enter the queue in the order pull, lane 0, lane 1, allocate.
A completion can be returned before the entry's beat has left the D2H port, because the beat is committed at issue and the row is no longer needed.
The write-back engine can reuse an index from the cycle after its completion transfers.

The completion queue has 32 places and a two-entry output stage, and its occupancy counts both.
A completion counts in the occupancy (and in STATUS [21:16]) until the end of the cycle after it transfers.
It takes up to four pushes and one pop a cycle and never overflows.
A completion found by a lane is written into the queue four cycles after its response transferred, and one found by the pull port or the allocate port three cycles after the pull's issue or the write's grant.
Up to 20 completions can therefore still arrive after a check of the occupancy passes, or 22 when ``h2d_ready`` is high in the cycle of the check.
Each action below takes place in a cycle only if the occupancy in the cycle before was at most the figure given for the ``h2d_ready`` of the cycle before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Action
     - ``h2d_ready`` high
     - ``h2d_ready`` low
   * - ``h2d_ready`` high
     - 10
     - 12
   * - Pull issue, write grant
     - 8
     - 10

When ``cmp_ready`` stays low the queue fills, ``h2d_ready`` falls, and pull issue and allocation stop, and nothing is lost.

Snoop reports and generations
=============================

The coherence engine reports on ``snp_*`` that a snoop took a line, with the index and the generation of the request it is about.
The write-back engine toggles ``wr_gen`` at every use of an index, so a report can be told apart as belonging to the current, the finished or the next request.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Entry state when the report reaches it
     - Report generation
     - Effect
   * - allocated, not sent
     - equal to gen
     - sets snooped
   * - allocated
     - not equal to gen
     - ignored (late report for the previous request)
   * - allocated and sent
     - equal to gen
     - ignored (too late for this beat)
   * - free
     - not equal to gen
     - sets snooped, an early report for the next request that the allocation merges
   * - free
     - equal to gen
     - ignored (late report for the finished request)

A report for an index at or above ``ENTRIES`` is logged and counted as an index range error.
A snooped bit has no effect on a dropped entry, whose status stays DROPPED.

Let S be the cycle in which a report transfers and I the cycle in which the entry's pull is issued.
The report sets snooped at the end of S + 2, and the pull port reads snooped in I + 1, so the beat is bogus exactly when S is at most I − 2.
A report in cycle I − 1 reaches the entry in the cycle in which the pull port sets sent, and it is ignored, as is every later one.
BOGUS status therefore always means that a bogus beat was sent.
With the line stored and no contention a WritePull accepted in cycle H is issued in H + 3, so a report accepted in H + 1 or earlier makes the beat bogus and one accepted in H + 2 or later does not.

A report that reaches the entry in the cycle in which the entry is freed is lost with the entry's other bits, because freeing wins.
A report that reaches the entry in its allocation cycle is judged against the entry before the allocation, and the allocation keeps the bit that it sets.

A report must reach the block before the next request on its index completes, because one generation bit tells only one reuse apart.
A later report for generation g would find the entry free with the other generation and be taken as an early report for the request after next.
The coherence engine guarantees this bound, and the testbench sends no later report.
A report of a request that was outstanding at a core reset must transfer before CTRL.ENABLE is set.
One generation bit cannot tell such a report from an early report for a new request on its index, whose clean line it would turn bogus.

Timeouts
========

The register TIMEOUT gives a tick period T in core cycles, and T = 0 stops aging.
On each tick the age of every active entry increments and saturates at 3.
A free entry skips a tick if, in any cycle of the tick period that the tick ends, the line at the head of the write port waits for completion queue room.
While it waits, that line, the line behind it in the skid buffer and every line held off by ``wr_ready`` are kept from their entries by the block itself, so the early events that wait for them do not age.
A sweep visits one entry a cycle, from index 0 to ``ENTRIES`` − 1 and round again.
When it finds an entry with age 3 and timed_out clear, it acts as follows.

* An allocated entry sets timed_out and is logged with allocated = 1 and counted. It stays allocated, so a late response never lands on a reused index, and it completes normally if its responses come later.
* A free entry that holds early events only is cleared except for gen, its pull is removed from the pull table, and it is logged with allocated = 0 and counted. A removed pull sends nothing, and a line that arrives later is allocated fresh. If the allocate port or a lane names the entry in the same cycle, the sweep leaves it until its next pass.

An entry times out between 2T and 3T + ``ENTRIES`` cycles after its first event unless it completes first.
The lower bound is two full tick periods after an event just before a tick, and the upper bound is three periods plus one sweep.
Each tick that a free entry skips before its age reaches 3 adds T to both bounds.
At the reset value T = 4096 and ``ENTRIES`` = 384 that is 8,192 to 12,672 cycles.
A write to TIMEOUT restarts the tick counter with the new period.
TIMEOUT should be written only while no entry is active, because the bounds above assume one period over an entry's life.

Resets, enable and drain
========================

Both reset pins are active low and asynchronous at the pin, and ``wpm_reset_sync`` synchronizes each into its own domain through two flops.
Every register uses a synchronous reset from those, because ASAP7 scan flops have no asynchronous reset.
An asserted reset acts within 3 cycles of its domain's clock.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when it is applied alone
   * - ``rst_n``
     - Clears the tracker, the pull table, both queues, the line buffer control and the counters, and returns the logs, CTRL and TIMEOUT to their reset values. ``wr_ready``, ``snp_ready``, ``h2d_ready``, ``d2h_valid`` and ``cmp_valid`` are low during the reset and in the first cycle after it. SRAM contents are kept, and the tracker shows no line stored. Issued beats that have not transferred on D2H are lost, including those whose completion has already transferred. The register handshake is not affected, and an access that arrives during the reset is performed and acknowledged after the reset ends.
   * - ``reg_rst_n``
     - Returns both halves of the register handshake to idle, with ``reg_ack`` low and ``reg_rdata`` 0. Core state and traffic run on.

The core half of the register handshake (the request synchronizer, the acknowledge flop and the read data holding register) takes ``reg_rst_n`` synchronized into ``core_clk`` and never ``rst_n``, so a core reset never cuts a handshake phase short.

``h2d_ready`` and ``snp_ready`` rise at the third rising edge of ``clk`` after ``rst_n`` rises, or at the fourth when ``rst_n`` rises too close to an edge for the first synchronizer flop to take it.

After a core reset CTRL.ENABLE is 0 and the block drains, because requests that were outstanding at the reset may still be answered by the host.
While ENABLE is 0 the block behaves as follows.

* ``wr_ready`` is low.
* ``snp_ready`` is high, and reports are discarded.
* H2D responses are accepted. Each that carries a pull is answered with one beat that carries its UQID, with ``d2h_bogus`` = 1, ``d2h_poison`` = 1 and zero data and byte enables. Other responses are discarded.
* The tracker is not changed and no completion is pushed. Every drained response increments DRAIN_COUNT.
* A protocol error is still logged and counted. It gives no beat and does not count in DRAIN_COUNT.
* A snoop report for an index at or above ``ENTRIES`` is discarded without being logged or counted.

Software sets ENABLE once the host has answered, and the coherence engine has reported, every request that was outstanding at the reset, and only then can the write-back engine reuse indexes.
DRAIN_COUNT counts only the responses accepted after the reset, so software learns from the system which responses are still owed.
Writing 0 to ENABLE does nothing, and only a core reset clears it.
A pull pushed in drain mode keeps its drain flag when ENABLE is set while it waits.

Register map
============

The register port carries 32-bit registers at byte addresses 0x000 to 0x02C: the identifier, CTRL (enable), TIMEOUT, STATUS, the error and timeout logs and six counters (errors, timeouts, lines, beats, completions and drained responses).
The identifier's low byte is the revision, 0x01 in releases 1.3 and 1.4, which only the metal layers set (see Spare cells).
The parameter ``STATUS_ERROR_SUMMARY`` of ``wpm_top`` makes STATUS bit 1 the OR of the two logs' valid bits. It is 0 in every release, and only the rehearsal of a metal-only ECO sets it (runs eco-01 and eco-02).
Every register but the handshake itself lies in the core domain.
The interface specification gives each register's address, fields, access and reset value, and the handshake.

Pipeline
========

With the line stored and no contention, counting the cycle H in which the WritePull header is accepted, a pull runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - H
     - Header transfers into the H2D input register, a single stage loaded every cycle and qualified by a registered copy of ``h2d_ready``. It needs no skid buffer, because decode never stalls.
   * - H + 1
     - Decode, and the decoded response is registered with the CQID in replicated flops.
   * - H + 2
     - Tracker update, and the pull enters the push stage (ready if the entry is allocated, or is allocated in this cycle).
   * - H + 3
     - The oldest ready pull wins its bank and a D2H credit, with room in the completion queue, and the SRAM address and enable are registered.
   * - H + 4
     - SRAM access from the registered address. The pull port sets sent and reads snooped and poison.
   * - H + 5
     - SRAM data pass the bank mux into the slice's read register beside the macros.
   * - H + 6
     - The D2H output queue entry at the write pointer is loaded at the end of the cycle.
   * - H + 7
     - ``d2h_valid`` high with the line.

The latency from WritePull acceptance to ``d2h_valid`` is 7 cycles, which is the specification's limit.
The spare cycle of the first plan is used for the register ahead of the SRAM address, because that path runs up to about 250 um from the pull scheduler to the farthest SRAM.
The bank-mux selects and the read-register enable follow the issue by fixed delays and are registered in each slice, at no cost in cycles.
Bank conflicts, a missing credit or a full completion queue add cycles.

A write accepted in cycle W arbitrates in W + 1 and is written and allocated in W + 2.
A pull whose entry is allocated at the end of W + 2 is ready in W + 3 and can issue then, so its read follows the write.

Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 20 20

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps (func), 300 ps (shift)
     - 10 ps
   * - ``reg_clk``
     - ``reg_clk``
     - 4.0 ns
     - 10 ns
     - 120 ps (func), 300 ps (shift)
     - 10 ps

The two clocks are asynchronous in both modes.
Setup uncertainty is 3% of each period, and hold is met at SS and FF.
In ``shift`` both clock pins run at 100 MHz from the tester and ``scan_en`` is 1, and in ``func`` it is 0.
The timing derates are 5% on cells and nets, early and late, and 10% on the SRAM instances, whose Liberty has a typical view only, so every SRAM timing figure is an estimate.

The register port uses a four-phase request and acknowledge handshake.
The registered ``reg_req`` is synchronized into ``core_clk`` by two flops, and the address, write flag and write data are sampled by the core side only once the synchronized request is seen, since the requester holds them stable.
The core performs the access once and raises its acknowledge, which two ``reg_clk`` flops synchronize.
The crossings are the request, the held address and data, the acknowledge, the read data and the register reset into ``core_clk``.
Each is bounded by ``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period (1.0 ns) with ``set_false_path -hold``, never by a clock group.

Clock distribution
==================

``core_clk`` enters at ``clk`` on the north edge above the control region.
The tree builder makes one tree from the pin, with a BUFx24 root and BUFx12 buffers on M4 and above, and its skew is bounded to 30 ps, which keeps the port registers within sign-off's 30 ps of the mean.
Every clock gate clocks registers of one region of the floorplan only (see Scan and clock gating), so the trunk feeds each region's gates and leaves, and no gated net crosses the strip.
``reg_clk`` enters on the west edge and has a small tree of its own in the register column.
The 39 spare flops (see Spare cells) hang on the ungated root and are balanced with the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Quantity
     - Budget
     - Layout of release 1.4, SS / FF (run final-11)
   * - ``core_clk`` insertion delay
     - under 350 ps at SS
     - 276.7 / 167.0 ps (median)
   * - Spread of the register arrivals, whole block
     - 40 ps
     - 28.6 / 35.6 ps
   * - Spread within a region
     - 30 ps
     - 11.2 to 26.1 / 10.1 to 23.3 ps
   * - Port registers from the mean arrival
     - 30 ps (sign-off's bound)
     - 11.1 / 10.4 ps (sign-off: 14.8 ps at SS)
   * - SRAM clocks
     - 60 ps ahead of the earliest register that drives the SRAM, and at most 110 ps ahead of the latest read register
     - 198 to 227 / 120 to 146 ps, against registers from 269 / 154 ps
   * - ``reg_clk`` insertion delay and spread
     - 150 ps, 20 ps
     - 96.8 / 59.6 ps, 5.0 / 4.3 ps

The SRAM clock pins are taken off the clock net before the tree is built, since the builder would put them on a tree of their own, clocked well ahead of the registers.
Once the tree stands, each SRAM gets a branch of two buffers: one beside a tree net whose arrival is chosen for the SRAM's aim, and one at the SRAM's clock pin.
The aim follows from the macro's figures.
Its inputs need 50 ps of hold and 50 ps of setup, and its read data leave 218 ps after the clock edge (typical view, derated by 10%).
At the tree stage the SRAM inputs had 508 ps of setup slack, the read path into the read registers 650 ps, and the hold of the read data 159 ps at SS, so an SRAM can be clocked ahead of its registers at no cost.
Clocking it 60 ps ahead of the earliest register that launches into it covers most of its input hold without buffers, and keeping it no more than 110 ps ahead of its latest read register leaves the read registers about 40 ps of hold at SS.
The write slots of a slice sit behind their slice's clock gates, which the builder clocks apart from the median register, so the aim is taken per SRAM from its own registers and not from the median.
The SRAM branches are long wires, and sign-off reads the hold of the SRAM inputs about 6 ps below the layout's own extraction, so the layout's constraints give the SRAM clock pins 6 ps more hold uncertainty in the flow mode alone.

Scan and clock gating
=====================

Full scan uses SDFH flops, which are swapped in after the floorplan and stitched into 16 chains.
Chains 0 to 14 hold the ``core_clk`` flops and chain 15 the ``reg_clk`` flops, each chain lies in one clock domain, and no chain ends on the first stage of a synchronizer.
The core flops are spread evenly over chains 0 to 14, and the spare flops are in no chain.
A first stitching by location after global placement gives the placer the chains' nets.
Once the clock tree stands, the chains are stitched again by leaf: the leaves are taken from south to north, each chain takes an equal share of the flops, runs west through the southern half of its leaves and back east through the northern half, and visits each leaf once.
A hop within a leaf then sees no skew, and only hops between leaves need hold delay.
SDFH has only a QN output, so a chain inverts at every flop, and ``scan_out`` shows ``scan_in`` delayed by the chain's length and inverted when that length is odd.
``scan_en`` is static in the functional mode and changes at the shift clock's pace, so its tree is built for slew and load alone, after global placement and from the placed loads: a BUFx8 for each patch of 12 um that holds up to 64 enable pins, a BUFx16f for each 32 um band of the strip, and a BUFx24 at the port, which also serves as the port's buffer.
The buffers and inverter pairs that placement's repair had put on the net are removed first.

Clock gates are ICG cells behind ``wpm_clock_gate``, with the test enable tied to ``scan_en`` so that every gated clock runs in shift.
They gate the read register of each slice, each group of tracker entries, each write buffer slot and each D2H output queue entry.
A write slot's data are written into the SRAMs from the slot, so they lie in the slices' channels, and each slot has one gate for each slice and one for its own fields in the control region.
A queue entry spans the whole strip and has four gates on one enable: data 0 and 1 (west), data 2 and 3 (east), the byte enables (east end) and the entry's own fields (control region).
That gives 39 gates (6 tracker groups, 5 read registers, 12 for the write slots and 16 for the queue), none of whose registers lie in more than one region.

Floorplan
=========

The outline is a 5:1 rectangle whose area is the synthesized cell area with scan flops plus the macro area, divided by the starting utilization of 48%.
It was fixed at RTL freeze from the netlist of run final-01, and later netlists keep it.
The RTL is frozen as of commit 8ab069d. A later change to it needs its reason from a report, a review finding or a failing test.
Commit 4821605 split the clock gates of the D2H queue entries and the write slots by region, which changes no register and no function, for the reason recorded in run clock-01.
Release 1.2 changed the line data path for the cell count recorded in runs cells-02 and cells-03: the SRAM is written from the skid buffer slot, the bank mux stands ahead of one read register for each slice, and the D2H queue is loaded in turn instead of shifted.
These take 1,083 registers and about 1,770 other cells out of synthesis (run cells-03) and change no port's behaviour.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Quantity
     - Value and derivation
   * - Macro area
     - 8 × 16.72 × 84.0 + 2 × 16.72 × 42.0 = 12,640 um²
   * - Cells with scan flops
     - 9,690 um² (run final-01, every flop counted at the size of its scan twin)
   * - Core area
     - (9,690 + 12,640) / 0.48 = 46,521 um², taken as 354 rows of 0.27 um: 486.54 × 95.58 = 46,503 um²
   * - Die
     - 488.70 × 97.74 um = 47,766 um², 5:1, with the core 1.08 um (four rows) inside it on every side so that the edge rails and the SRAM grid halos stay inside the die
   * - Slice width
     - 2 × 16.72 + 19.98 = 53.42 um, with a 19.98 um channel
   * - Macro row
     - slices 0 and 1 from x = 21.06 um, slices 2, 3 and byte enables from x = 327.36 um
   * - Control region
     - 128.80 to 327.36 um, 198.6 um wide
   * - Register column
     - 19.98 um at the west end

The signal macros are fakeram_256x128 (16.72 × 84.0 um) and fakeram_256x64 (16.72 × 42.0 um), with pins on one long edge in M4 and obstructions on M1 to M4.
They stand upright, flush with the south core edge and on the M4 track grid, and form five slices (data 0 to 3 and byte enables).
In each slice the bank 0 macro is mirrored (MY, pins east) and the bank 1 macro is not (R0, pins west), so both face the channel between them.
The channel holds that slice's write slots, the bank mux and read register, the D2H output flops and the hold buffers of the SRAM inputs.
Slices abut back to back.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Region (west to east)
     - x (um)
     - Contents
   * - Register column
     - 1.08 to 21.06
     - ``wpm_regs`` beside the west pins, wide enough for well taps in its rows beside the slice 0 macro
   * - Slice 0, slice 1
     - 21.06 to 127.90
     - Data 0 and data 1
   * - Control region
     - 128.80 to 327.36
     - Tracker in the middle, response decode and the pull scheduler toward the south pins, write port control and completion toward the north pins
   * - Slice 2, slice 3, byte enables
     - 327.36 to 487.62
     - Data 2, data 3 and the byte enable slice

The farthest SRAM pins (slice 0 bank 0 and the byte enable slice bank 1) lie about 440 um apart, so any scheduler position is over 200 um in x from one of them.
The SRAM address and enables are therefore registered after arbitration and cross the block in a cycle of their own (see Pipeline).
The band above the macro row, from the macro tops to the core edge, is blocked for placement and kept for routing.
Above the byte enable macros, which are 42 um tall, the space holds cells.

Each slice's write data or byte enable pins lie on the north edge above its channel, and its D2H data or byte enable pins on the south edge below it, so each 128-bit bus runs straight through its channel.
Pins on the north and south edges use M5, and pins on the west and east edges use M4.

.. list-table::
   :header-rows: 1
   :widths: 12 60 14

   * - Edge
     - Pins
     - Count
   * - North
     - ``wr_data`` and ``wr_byte_en`` over their channels (4 × 128 + 64), and over the control region ``wr_valid``, ``wr_ready``, ``wr_index``, ``wr_gen``, ``wr_poison``, ``cmp_*``, ``snp_*``, ``clk`` and ``rst_n`` (41)
     - 617
   * - South
     - ``d2h_data`` and ``d2h_byte_en`` under their channels (4 × 128 + 64), and under the control region ``h2d_*`` (67) with ``d2h_valid``, ``d2h_ready``, ``d2h_uqid``, ``d2h_bogus`` and ``d2h_poison`` (16)
     - 659
   * - West
     - ``reg_*`` including ``reg_clk`` and ``reg_rst_n``
     - 81
   * - East
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33

Spare cells
===========

The base layers hold 39 islands of spare cells, so that a late fix can be made in metal alone.
Each island can build a small function from its own cells: a register field or a counter bit in the register block, a control term in the scheduler or the completion, or a read-out of the tracker.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Use
   * - NAND2x1, NOR2x1
     - 3, 3
     - decodes, enables and the terms of a control equation
   * - INVx1
     - 2
     - polarity, and NAND or NOR into AND or OR
   * - AOI22x1, OAI22x1
     - 1, 1
     - an and-or term, or a two-way mux in front of a flop
   * - XOR2x1
     - 1
     - a counter bit or a compare
   * - BUFx2
     - 1
     - a long ECO wire or a fanout split
   * - SDFHx1
     - 1
     - a register bit, with its hold loop through the AOI22
   * - TIEHIx1, TIELOx1
     - 1, 1
     - constants for the fix
   * - TIELOx1
     - 2
     - hold the other spare inputs, 16 at most each

An island is 17 cells in about 6.2 um of one row.
There is no spare clock gate, since the block's 39 gates are its own and each serves one region (see Scan and clock gating), so a fix that needs an enabled register builds the enable as a mux in front of a spare flop.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Region
     - Islands
     - Place
   * - Register column
     - 3
     - the middle of the column, at one sixth, one half and five sixths of the core's height
   * - Slice channels
     - 15
     - three in each of the five channels, at the same heights
   * - Control region
     - 21
     - seven columns about 28 um apart, at the same heights

flow/spares.tcl places the islands after the well taps and before the power grid and global placement, so they stand in the rows before any logic does.
They are fixed (FIXED in the DEF), and every spare cell but the flops is marked dont_touch, so no repair, resizing or buffer removal touches them.
Every spare input is tied low through the island's own TIELO cells, and every spare output is left unconnected.
The spare flop's D, SI and SE are tied low, and its clock is on the root of ``core_clk``, so the tree builder balances it with the block's registers.
An ECO that uses a spare flop then routes only its data, and finds its clock arrival already within the tree's spread, where a tied clock would need a new wire from a leaf and change that leaf's skew.
The 39 spare flops cost 39 sinks of the 12,650 on the tree, and they are in no scan chain.

The spares are inserted by the layout and not written in the RTL.
They serve no function, so the RTL, the testbench and the equivalence keep to the function, and sign-off's equivalence, rtl and structure checks pass with the spares in the final netlist and need no entry (run setup-02, trial S0): each spare input is driven by a tie and no spare output is read.
The target check and the cell census count the spares on a line of their own (``spare_*``).
On the layout of release 1.4 they are 671 of 64,893 placed cells, 1.03%, with the eight revision partners below (run final-11).

The farthest register from the centre of its nearest island is 30.0 um away, measured along x and y (``u_tracker.sweep_row[40]``, run final-11).
An ECO wire from there runs about 30 to 60 um on M2 to M7.
At the platform's average signal wire of 32 ohm and 0.17 fF a micron, 60 um is 1.9 kOhm and 10 fF, about 10 ps of wire delay, which the setup margin of +119.8 ps at SS covers many times over.
In the rehearsal of a metal-only ECO, three spares with 47 um of wire spans to their loads cost the path that they joined 27.6 ps (run eco-01), and on release 1.3's layout that path kept +369 ps of setup at SS and +67 ps of hold at FF (run eco-02).

The revision byte of the ID register (see the interface specification, Registers) comes from eight tie pairs in the row above the register column's middle island.
``wpm_revision_bit`` keeps its boundary through synthesis, so each bit gets a tie cell of its own, which drives a buffer into the read mux.
The tie fanout repair and buffer removal of the floorplan step leave these cells alone, and flow/spares.tcl places a tie of the other level beside each (``spare_revision_0`` to ``spare_revision_7``).
A metal change moves a buffer's input from its tie to the partner, which sets that bit of the revision.

Placed cell count
=================

The plan put the block at about 50,000 placed cells, from about 12,400 flops of which the tracker's 512 entries of 14 bits were 7,168.
At ``ENTRIES`` = 384, the smallest size accepted, the RTL holds 12,693 registers, because the line data is staged seven times outside the SRAMs (two write slots, the read register and four queue entries) and the decoded responses are copied for each group of entries.
Every register is kept by name through synthesis, and the count below matches the netlist unit by unit.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 10 10 10

   * - Unit
     - Registers counted from the RTL
     - Registers
     - Synthesized cells
     - Cells per register
     - Placed cells
   * - Tracker
     - 384 entries of 14 bits (5,376), the sweep pointer with its group copies (111), the aging tick (33), group reductions of 12 bits in 6 groups (72), sweep result (11)
     - 5,603
     - 36,093
     - 6.44
     - 37,406
   * - Pull scheduler
     - pull table of 32 slots of 26 bits with its count (838), D2H output queue of 4 beats of 590 bits (2,360), push stage and beat pipeline (94), tracker pull port (111), credits, counts and the queue's pointers with 20 copies of the read pointer (97)
     - 3,500
     - 11,709
     - 3.35
     - 12,923
   * - Line buffer
     - read registers of 4 × 128 + 64 bits (576), SRAM controls of 23 bits in 5 slices (115)
     - 691
     - 2,168
     - 3.14
     - 2,996
   * - Write port
     - two buffer slots of 588 bits (1,176), the allocate port with its group copies (134), pointers, their copies and ready (17)
     - 1,327
     - 1,438
     - 1.08
     - 2,955
   * - Response decode
     - H2D input stage less 8 unread header bits (60), decoded lanes (67), CQID copies for 6 groups (282), snoop buffer and its copies (143)
     - 552
     - 835
     - 1.51
     - 1,304
   * - Completion
     - queue of 32 × 11 bits (352), push registers (84), pointers and count (43), output stage (26)
     - 505
     - 2,349
     - 4.65
     - 2,572
   * - Register block
     - six 32-bit counters with carry and all-ones flops (258), handshake and read data on both clocks (109), control (26), event registers (76), error and timeout logs (33)
     - 502
     - 1,709
     - 3.40
     - 2,058
   * - Reset synchronizers, constant outputs
     - three of 2 flops
     - 6
     - 27
     -
     - 23
   * - Total
     -
     - 12,686
     - 56,328
     - 4.44
     - 62,237

Synthesized cells are counted on the netlist of run final-07 and placed cells on its routed database, each with the unit that it serves.
The table counts the RTL of release 1.2. Release 1.4 adds seven tracker registers (the free entries' tick of each group and the flag of a period with a held write), which synthesis builds with 887 cells more than release 1.3 (57,228 against 56,341, run final-11), about 2.3 for each entry.
Layout added 1,106 hold buffers, 406 clock buffers, 1,349 port buffers, the ``scan_en`` tree of 333 buffers and 3,225 repair buffers and inverters, and wrote 584 gates in place of 1,094 synthesized ones, so 56,328 synthesized cells became 62,237 placed.

The tracker costs about 94 synthesized cells an entry: 14 flops and some 80 gates that decode the allocate, lane, pull, snoop and sweep selects, merge both lanes into the next state and feed 15 AND-OR reductions.
Run cells-02 splits these gates by function, and the read outs, the next state and the logic that both use take about 15, 25 and 24 cells an entry.
Of the 11,604 inverters, about 5,000 follow a flop's QN output (SDFH has no Q), and most of the rest follow gates whose inverting form the kit has only in the sizes below x1 that the platform bars.
The plan's 50,000 assumed 40,000 to 43,000 synthesized cells for 12,400 registers, 2.2 to 2.5 further cells a register, where the RTL needs 3.4, and some 7,000 to 10,000 cells from layout, where the layout adds 5,900.
The function therefore needs about 56,000 cells before layout and about 62,000 placed, and 62,000 replaces the plan's 50,000 as the expected count.

Release 1.3 keeps this RTL but for the revision's eight tie cells and buffers (56,341 synthesized cells).
Its layout places 64,315 cells: the function takes 63,644 and the spare islands 671, counted apart (see Spare cells; run final-10).
The function's 1,407 cells over release 1.2 are mostly hold buffers (1,924 against 1,106), of which the last hold repair's 17 ps margin adds about 490, and the repairs' 110 ps setup aim costs no cells that the trials could tell apart (run setup-02).
Release 1.4 adds the free entries' tick (57,228 synthesized cells), and its layout places 64,893 cells: the function takes 64,222 and the spare islands 671 (run final-11).
Its layout added 1,548 hold buffers and 3,629 repair buffers, against 1,924 and 3,747 in release 1.3.
Runs cells-01 and cells-03 record each attempt to build it in fewer cells, and the tracker alone, at 37,406 placed cells, is three quarters of the planned 50,000.

Power grid and bumps
====================

The limit is 3% static drop per rail at 1.25 times the power of the peak workload.
Drop is linear in load current, so the limit is 3% / 1.25 = 2.4% at the workload's own power, which is what sign-off judges.
Sign-off uses the corner's supply, the ASAP7 typical 0.7 V, so the budget is 0.024 × 0.7 V = 16.8 mV on each rail.

The peak workload is the testbench's sustained drain with random lines and byte enables, which accesses both banks every cycle.
Every SRAM then counts once a cycle, at the requirements' 4 mW per 256x128 and 2.5 mW per 256x64, which gives 8 × 4 + 2 × 2.5 = 37 mW.
The cells are estimated at 28 mW, so the block draws about 65 mW and 65 / 0.7 = 92.9 mA (estimates).
Sign-off adds the difference between the requirements' SRAM figure and the Liberty figure to each macro, and where the Liberty figure is higher it stands alone.

Bumps lie on a 50 um grid whose first point is at (25, 25) um from the die's lower-left corner, with VDD where the column and row numbers add to an even number and VSS elsewhere.
On the 488.7 × 97.74 um die that gives ten columns (x = 25 to 475 um) and two rows (y = 25 and 75 um), so 20 bumps and ten a rail.
Every column holds one bump of each rail, so the current of a 50 um band of the die flows to one bump of each net.
At the workload's power of run final-01, 58.2 mW or 83 mA at 0.7 V, that is about 8.3 mA a bump.
flow/bumps.tcl writes the bump file flow/bumps.csv and the feed points that sign-off uses from the outline.

The grid is built in the layers below.
M8 and M9 carry no signals and take the lateral current, M5 and M6 stay narrow where the buses run (the channels, the control region and the register column), and wide straps are used only over the macro bodies, which the buses do not cross.

.. list-table::
   :header-rows: 1
   :widths: 10 12 39 39

   * - Layer
     - Direction
     - Cell regions
     - Over macro bodies
   * - M9
     - vertical
     - 1.5 um straps, VDD and VSS alternating every 2.5 um, so each net repeats every 5.0 um
     - same
   * - M8
     - horizontal
     - as M9
     - same
   * - M7
     - vertical
     - via stacks only
     - via stacks only
   * - M6
     - horizontal
     - 0.288 um straps in the gaps between the M8 straps, each net every 5.0 um
     - 0.544 um straps, each net every 5.0 um, leaving tracks for the bank controls along the macro row
   * - M5
     - vertical
     - 0.12 um straps in pairs every 5.4 um
     - 0.984 um straps every 4.0 um, tied to the SRAM M4 rails
   * - M1, M2
     - horizontal
     - 0.018 um followpins on every row boundary
     - none

Each bump is fed at points on every strap of its own net under its pad, not at one point.
The pad footprint is taken as 16 × 16 um, which holds three M8 and three M9 straps of each net, fed at twelve points a bump.
Via stacks from M8 to M5 stand at every crossing of M8 with an M5 strap of the same net, with at most four rows and four columns of cuts, because a wider stack would leave M6 and M7 landing pads over the layers' 0.64 um maximum width.

The budget is split per layer as follows.
The drop estimates use the sheet and via resistances that sign-off applies to ASAP7 (M1 1.268, M2 0.832, M5 0.463, M6 0.380, M7 to M9 0.401 ohm per square, V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2 and V8 6.3 ohm per cut), and every one of them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Part
     - Budget
     - Estimate and arithmetic
   * - Bump feed and M9
     - 3.5 mV
     - About 2 mV, half of the M8 and M9 mesh figure below.
   * - M8
     - 3.5 mV
     - About 2 mV. Each net fills a third of M8 and of M9, so each layer has 0.401 × 3 = 1.2 ohm per square in its direction. A bump spreading into that sheet from its 20 um footprint (equivalent radius 11.3 um) drops I × 1.2 / 2π × (ln(R / 11.3) − 0.5). For the east bump (12.8 mA, farthest point R = 60 um) that is 2.45 mV × 1.17 = 2.9 mV over both layers, and the strip's open edges raise it to about 4 mV.
   * - V8 to V5 stacks, M5 and M6
     - 4.0 mV
     - About 3.2 mV. The cells draw 28 / 0.7 = 40 mA over 28,100 um² of cell rows, 1.42 uA/um², taken at twice that locally. One stack of each net serves 6.0 × 10.8 = 64.8 um², so it carries 184 uA through (6.3 + 8.2 + 8.2 + 11.8) / 2 = 17.3 ohm. Over a 256x128 macro 42 stacks share 5.7 mA, 136 uA each through 8.6 ohm, which is 1.2 mV.
   * - V4 to V1 and followpins
     - 3.0 mV
     - About 1.4 mV. A followpin pair (M1 at 70.4 and M2 at 46.2 ohm/um in parallel, 27.9 ohm/um) carries 2.84 uA/um² × 0.54 um = 1.53 uA/um and is fed at both ends 10.8 um apart, so it drops 1.53 uA/um × 27.9 ohm/um × 10.8² / 8 = 0.6 mV. The single-cut stack from M2 to M5 (17.2 + 17.2 + 11.8 = 46.2 ohm) carries 16.5 uA and drops 0.8 mV.
   * - Margin
     - 2.8 mV
     - Held for the power estimate and its spread over the die.
   * - Total
     - 16.8 mV
     - 2.4% of 0.7 V.

These estimates were made for the trial grid. The trial floorplan's IR estimate (run ir-01) read 1.43% on VDD at 72 mW, and sign-off's static drop on the routed design fed at the bumps (run final-01) read 0.74% (5.2 mV) at 58.2 mW, both estimates since they rest on the SRAMs' stated power.
The project writes the bump file and the grid description from the outline, and an IR report at 1.25 times the load.
