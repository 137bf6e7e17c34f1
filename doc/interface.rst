=====================================
Douzaine-WPM interface specification
=====================================

Douzaine-WPM sits between the write-back engine and the coherence engine on the north edge and the CXL.cache link layer on the south edge, with a register port on the west edge and the scan ports on the east edge.
Every port belongs to ``wpm_top``, and every signal is synchronous to ``clk`` unless its table says otherwise.
The functions behind the ports are given in the specification of this repository.

Transfers
=========

A valid/ready interface transfers one item in every cycle in which valid and ready are both high at the clock edge.
Valid never depends on ready.
Once the block raises ``d2h_valid`` or ``cmp_valid`` it holds it and the payload until the transfer.
The environment need not hold a valid that it raised, and the block never relies on it.
``h2d_ready`` serves both lanes, so lane i transfers when ``h2d_valid[i]`` and ``h2d_ready`` are both high.

Every ready output is driven straight from a flop.
The write request and snoop report inputs land in two-entry skid buffers.
The H2D inputs go into a single register stage that is loaded every cycle without an enable, and a header in it counts only if a registered copy of ``h2d_ready`` was high with it.
This stage needs no second entry, because decode takes both lanes every cycle and never stalls.
``d2h_ready`` and ``cmp_ready`` reach flops alone, through at most two gates.
``d2h_valid`` and the ``d2h_*`` payload come from flops through a 4:1 AND-OR mux whose one-hot select is a flop, and ``cmp_valid`` and the ``cmp_*`` payload through one 2:1 mux whose select is a flop.
No port accepts a transfer while the logic behind it is in reset.

Timing budgets
==============

A budget is the delay outside the block, counted from the mean clock arrival at the block's registers, with a minimum of 0 for hold.
The block then has the period less the budget and the setup uncertainty inside.
The figures below hold in ``func``. In ``shift`` every port has 40% of the 10 ns period (4.0 ns) in each direction.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Ports
     - Input
     - Output
     - Time inside the block
   * - ``wr_*``, ``cmp_*``, ``snp_*``, ``scan_en``
     - 400 ps
     - 400 ps
     - 1000 − 400 − 30 = 570 ps
   * - ``h2d_valid``, ``h2d_header``
     - 500 ps
     -
     - 1000 − 500 − 30 = 470 ps
   * - ``h2d_ready``
     -
     - 450 ps
     - 1000 − 450 − 30 = 520 ps
   * - ``d2h_*`` outputs
     -
     - 450 ps
     - 520 ps
   * - ``d2h_ready``
     - 500 ps
     -
     - 470 ps
   * - ``reg_*``
     - 1.8 ns
     - 1.8 ns
     - 4000 − 1800 − 120 = 2080 ps, against ``reg_clk``

``rst_n`` and ``reg_rst_n`` have no budget.
Each enters a two-flop synchronizer, so the path from the pin is bounded at one ``core_clk`` period (1.0 ns) and has no hold check.
Inputs are driven by BUFx4_ASAP7_75t_L, and every output drives 5 fF.

Write requests
==============

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 13 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
     - Meaning
   * - ``wr_valid``
     - in
     - 1
     - ``clk``
     -
     - 400 ps in
     - Write request valid
   * - ``wr_ready``
     - out
     - 1
     - ``clk``
     - 0
     - 400 ps out
     - Low in reset, in the first cycle after it and while CTRL.ENABLE is 0
   * - ``wr_index``
     - in
     - 9
     - ``clk``
     -
     - 400 ps in
     - Tracker index, the CQID that the host will use
   * - ``wr_gen``
     - in
     - 1
     - ``clk``
     -
     - 400 ps in
     - Generation of this use of the index. It toggles at every use, and the first use after a core reset is 0.
   * - ``wr_data``
     - in
     - 512
     - ``clk``
     -
     - 400 ps in
     - The 64-byte line
   * - ``wr_byte_en``
     - in
     - 64
     - ``clk``
     -
     - 400 ps in
     - Byte enables, sent with the line
   * - ``wr_poison``
     - in
     - 1
     - ``clk``
     -
     - 400 ps in
     - Stored with the entry and sent on ``d2h_poison``

Completions
===========

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 13 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
     - Meaning
   * - ``cmp_valid``
     - out
     - 1
     - ``clk``
     - 0
     - 400 ps out
     - Completion valid
   * - ``cmp_ready``
     - in
     - 1
     - ``clk``
     -
     - 400 ps in
     - The write-back engine takes the completion
   * - ``cmp_index``
     - out
     - 9
     - ``clk``
     - not checked while ``cmp_valid`` is low
     - 400 ps out
     - Index of the completed request
   * - ``cmp_status``
     - out
     - 3
     - ``clk``
     - not checked while ``cmp_valid`` is low
     - 400 ps out
     - 0 OK, 1 DROPPED, 2 BOGUS, 3 ERROR, as the specification's Completion section defines them

Snoop reports
=============

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 13 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
     - Meaning
   * - ``snp_valid``
     - in
     - 1
     - ``clk``
     -
     - 400 ps in
     - Report valid, from the coherence engine
   * - ``snp_ready``
     - out
     - 1
     - ``clk``
     - 0
     - 400 ps out
     - Low in reset and in the first cycle after it, high while draining
   * - ``snp_index``
     - in
     - 9
     - ``clk``
     -
     - 400 ps in
     - Index whose line a snoop took
   * - ``snp_gen``
     - in
     - 1
     - ``clk``
     -
     - 400 ps in
     - Generation of the request that the report is about

H2D responses
=============

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 13 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
     - Meaning
   * - ``h2d_valid``
     - in
     - 2
     - ``clk``
     -
     - 500 ps in
     - One valid per lane
   * - ``h2d_ready``
     - out
     - 1
     - ``clk``
     - 0
     - 450 ps out
     - One ready for both lanes. Low in reset, in the first cycle after it, and while the pull table or completion queue is near full.
   * - ``h2d_header``
     - in
     - 64
     - ``clk``
     -
     - 500 ps in
     - Lane 0 in bits [31:0] and lane 1 in bits [63:32]

Each lane holds one header.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [3:0]
     - Opcode
   * - [15:4]
     - RspData, the UQID of a pull, or for a GO the cache state in [7:4]
   * - [17:16]
     - RSP_PRE, ignored
   * - [29:18]
     - CQID, all 12 bits checked against ``ENTRIES``
   * - [31:30]
     - Reserved, ignored

The opcodes are the CXL H2D response encodings.
Every other value, 4'b1100 (Fast_GO) included, is a protocol error.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Opcode
     - Name
     - Cache state in RspData[3:0] (GO only)
   * - 4'b0001
     - WritePull
     -
   * - 4'b0100
     - GO
     - 4'b0011 Invalid, 4'b0001 Shared, 4'b0010 Exclusive, 4'b0110 Modified, 4'b0100 Error. Only Error changes the outcome.
   * - 4'b0101
     - GO_WritePull
     -
   * - 4'b0110
     - ExtCmp
     -
   * - 4'b1000
     - GO_WritePull_Drop
     -
   * - 4'b1101
     - Fast_GO_WritePull
     -
   * - 4'b1111
     - GO_ERR_WritePull
     -

D2H data
========

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 13 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
     - Meaning
   * - ``d2h_valid``
     - out
     - 1
     - ``clk``
     - 0
     - 450 ps out
     - Beat valid
   * - ``d2h_ready``
     - in
     - 1
     - ``clk``
     -
     - 500 ps in
     - The link layer takes the beat
   * - ``d2h_data``
     - out
     - 512
     - ``clk``
     - not checked while ``d2h_valid`` is low
     - 450 ps out
     - The stored line, or 0 for a drain beat
   * - ``d2h_byte_en``
     - out
     - 64
     - ``clk``
     - as ``d2h_data``
     - 450 ps out
     - The stored byte enables, or 0 for a drain beat
   * - ``d2h_uqid``
     - out
     - 12
     - ``clk``
     - as ``d2h_data``
     - 450 ps out
     - UQID of the pull
   * - ``d2h_bogus``
     - out
     - 1
     - ``clk``
     - as ``d2h_data``
     - 450 ps out
     - 1 for a snooped beat and for a drain beat
   * - ``d2h_poison``
     - out
     - 1
     - ``clk``
     - as ``d2h_data``
     - 450 ps out
     - The entry's poison, or 1 for a drain beat

Each UQID is outstanding once at the host, so the testbench matches beats to pulls by UQID.
A GO_WritePull_Drop never produces a beat on its UQID.
The data and byte enables of a bogus beat that is not a drain beat are the stored line's.

Clocks, resets and scan
=======================

.. list-table::
   :header-rows: 1
   :widths: 12 6 7 16 9 14 36

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk``
     -
     -
     - 1.0 ns in ``func`` and 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - 1.0 ns bound
     - Core reset, active low, synchronized by two ``core_clk`` flops. It must be held low for at least three ``clk`` cycles with ``clk`` running. Issued beats that have not transferred on D2H are lost, including those whose completion has already transferred.
   * - ``reg_clk``
     - in
     - 1
     - ``reg_clk``
     -
     -
     - 4.0 ns in ``func`` and 10 ns in ``shift``, asynchronous to ``clk``. It must run while ``reg_rst_n`` is low. At other times it may stop, and an access then waits for it.
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     -
     - 1.0 ns bound
     - Register reset, active low, synchronized by two ``reg_clk`` flops and by two ``core_clk`` flops for the core half of the handshake. It must be held low for at least three ``reg_clk`` and three ``clk`` cycles with both clocks running.
   * - ``scan_en``
     - in
     - 1
     - ``clk`` and ``reg_clk``
     -
     - 400 ps in
     - 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     - bit 15 ``reg_clk``, others ``clk``
     -
     - 4.0 ns in ``shift``
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - as ``scan_in``
     -
     - 4.0 ns in ``shift``
     - Chain outputs, each the chain's input delayed by its length and inverted when that length is odd. Tied low until the chains are stitched.

Register port
=============

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 13 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Budget
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     -
     - 1.8 ns
     - Four-phase request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 0
     - 1.8 ns
     - Four-phase acknowledge, from a ``reg_clk`` flop
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     -
     - 1.8 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     -
     - 1.8 ns
     - Byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     -
     - 1.8 ns
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 0
     - 1.8 ns
     - Read data from ``reg_clk`` flops, valid while ``reg_ack`` is high

Every register port signal is timed against ``reg_clk``.
An access runs in four phases.

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``, and holds all four until ``reg_ack`` rises.
2. The block performs the access exactly once in the core domain and raises ``reg_ack``, with ``reg_rdata`` loaded in the same ``reg_clk`` edge.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``, and a new access can start once ``reg_ack`` is low.

``reg_req`` and the acknowledge each cross through two flops, so an access takes a few cycles of each clock.
While the core is in reset the access is held, and it is performed and acknowledged after the reset ends.

Registers
=========

Every register is 32 bits wide and lies in the core domain.
A core reset sets the reset values below, and a register reset changes none of them.

.. list-table::
   :header-rows: 1
   :widths: 9 15 16 14 46

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ID
     - read only
     - 0x5750_4D01
     - [31:8] block identifier 0x5750_4D, [7:0] revision, 0x01 in this release. The revision changes only with the layout's metal (see the integration notes, Revision and metal-only changes).
   * - 0x004
     - CTRL
     - write 1 to set
     - 0
     - [0] ENABLE. Writing 1 sets it, writing 0 does nothing, and only a core reset clears it. Bits [31:1] read 0.
   * - 0x008
     - TIMEOUT
     - read and write
     - 0x0000_1000
     - [23:0] tick period in core cycles, 0 stops aging. Bits [31:24] read 0.
   * - 0x00C
     - STATUS
     - read only
     - 0
     - [0] ENABLE, [13:8] pull table occupancy without the push stage, [21:16] completion queue occupancy with the output stage. Other bits read 0.
   * - 0x010
     - ERR_LOG
     - read only, write 1 to clear
     - 0
     - [31] valid, [30] overflow, [29:28] cause (0 opcode, 1 CQID range, 2 repeat, 3 index range), [27] lane, [26:23] opcode, [11:0] CQID. An unknown opcode is logged as cause 0 whatever its CQID. Cause 3 is a snoop report or a write whose index is at or above ``ENTRIES``, with [27] 0 for a report and 1 for a write, [26:23] 0 and the index in [11:0]. The first error is kept and later ones set overflow. Writing 1 to bit 31 clears the whole register.
   * - 0x014
     - ERR_COUNT
     - read only, any write clears
     - 0
     - Protocol errors. Every error of a cycle counts, up to four (both lanes, a snoop report and a write).
   * - 0x018
     - TIMEOUT_LOG
     - read only, write 1 to clear
     - 0
     - [31] valid, [30] overflow, [29] allocated, [8:0] index. The first timeout is kept and later ones set overflow. Writing 1 to bit 31 clears the whole register.
   * - 0x01C
     - TIMEOUT_COUNT
     - read only, any write clears
     - 0
     - Timeouts
   * - 0x020
     - LINE_COUNT
     - read only, any write clears
     - 0
     - Lines allocated
   * - 0x024
     - BEAT_COUNT
     - read only, any write clears
     - 0
     - Beats transferred on D2H
   * - 0x028
     - CMP_COUNT
     - read only, any write clears
     - 0
     - Completions transferred
   * - 0x02C
     - DRAIN_COUNT
     - read only, any write clears
     - 0
     - Responses answered or discarded while ENABLE is 0, protocol errors not included

Only the word addresses in the table are mapped.
Any other address, one with ``reg_addr[1:0]`` not 0 included, reads 0 and ignores writes.

Every counter is 32 bits wide and wraps.
The low byte carries into the upper bytes one cycle later, so a read returns exactly the value that the counter held one core cycle before the read is performed, and no count is lost.
Where the transfers of one cycle give several errors, ERR_LOG takes the first in the order lane 0, lane 1, snoop report, write, and the others set overflow.
A write's index range error is taken when the write leaves the write skid buffer.
That is later than its transfer when the write ahead of it waits for its bank or for completion queue room, and the error is then ordered with those of a later transfer cycle.

Requests that meet
==================

Where requests can meet on one index or resource, the outcome is as follows.
Where the table says that the order is free, the testbench accepts every order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Two lanes, one CQID
     - Lane 0 is applied first and lane 1 is checked against the entry as lane 0 leaves it. GO with WritePull both apply in that cycle. Two GO-carrying or two pull-carrying responses make lane 1 a repeat error.
   * - Two lanes, two pulls
     - Both are pushed, and lane 0's pull is the older.
   * - A response and the write on one index
     - A response whose tracker update comes before, in or after the allocation cycle gives the same final state, because allocation merges early bits.
   * - A snoop report and a pull on one index
     - The beat is bogus exactly when the report transfers at least two cycles before the pull is issued. With the line stored and no contention, a report accepted up to one cycle after the WritePull makes the beat bogus and one accepted two or more cycles after does not. A report that meets the pull port's update of the entry is ignored, so the status is BOGUS only after a bogus beat.
   * - A snoop report and the completion of its entry
     - The entry is freed and the report is lost.
   * - A snoop report and the next request on its index
     - The report must transfer before the next request on its index completes. A later report is outside the protocol and not tested.
   * - A snoop report and the write on one index
     - A report of the new generation gives snooped whether it comes before, in or after the allocation cycle. A report of the old generation is ignored.
   * - A write and a pull in one bank
     - They alternate on a conflict. Which goes first after a reset is free.
   * - A write and a pull in different banks
     - Both proceed in the same cycle.
   * - Several ports completing one entry
     - Exactly one completion is returned for each allocation.
   * - Completions of different entries
     - The order is free. The testbench matches completions by index.
   * - Beats of different pulls
     - The order is free, because waiting lines, bank conflicts and write arbitration reorder issue. The testbench matches beats by UQID.
   * - A completion and the beat of its entry
     - The order is free. The completion can transfer before the beat.
   * - A completion and reuse of its index
     - ``wr_valid`` with that index can transfer from the cycle after the completion transfers. A write to an index whose completion has not transferred is outside the protocol and not tested.
   * - A timeout and a response or write on a free entry
     - The sweep leaves the entry until its next pass, and the response or write takes effect.
   * - A register access and a core reset
     - The access is performed exactly once. An access that arrives during the reset is performed and acknowledged after it ends. A read that was performed before the reset returns the value read. A write performed before the reset is overwritten by the reset values.
   * - A register access and a register reset
     - The handshake returns to idle and ``reg_ack`` falls. Whether the core side has performed the access is free.
   * - A counter clear and an event in one cycle
     - Free. The counter holds 0 or the count of that cycle's events.
   * - A log clear and a new entry in one cycle
     - Free. The log is left clear or holds the new entry.
