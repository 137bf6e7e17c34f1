================================
Douzaine-WPM integration notes
================================

Douzaine-WPM is delivered as a flat hard macro, ``wpm_top``, with ``ENTRIES`` = 384.
The accelerator places two of them, one for each x16 CXL port, each between its write-back engine to the north and its CXL.cache link layer to the south.
The block contains ten SRAM macros and its own power grid on M8 and M9, and it uses M1 to M7 for signals, so no layer is left for chip routing over it.
Its outline is a 5:1 rectangle derived from the synthesized area at 48% utilization and fixed at RTL freeze.
In run place-01 the die is 488.7 × 97.7 um, with the core 1.08 um inside it on every side.

The function, the ports and the registers are specified in the specification and the interface specification of this repository.
These notes cover what the chip must provide and respect at the boundary.

Hand-off views
==============

``make views`` builds the views below from the routed block into build/pnr/views/ (wpm_top.gds, .lef, .v, .spef, .sdc and wpm_top_SS.lib, wpm_top_TT.lib, wpm_top_FF.lib).
The stages before it can also be run one by one (``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make route`` and ``make final``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - The routed layout with the standard cells and the SRAM macros merged in.
   * - LEF abstract
     - The outline, the signal pins with their layers, the VDD and VSS pins on M8 and M9, and the obstructions of the routed block.
   * - Liberty timing models
     - One model for each corner (SS at 0.63 V and 100 C, TT and FF), each written with only its corner loaded and without the ports' driving cells. The models leave out the bounds on the crossings between the two clocks.
   * - Routed netlist
     - Verilog of the routed block, with the scan flops, the stitched chains, the clock tree and the hold buffers, and the SRAMs as macro instances.
   * - SPEF
     - The parasitics extracted from the routed block, one RC set for both corners.
   * - SDC
     - The block's constraints in the ``func`` mode as sign-off reads them; the source in flow/constraints/wpm.sdc holds both modes.

The SRAM Liberty has a typical view only, so every timing figure of a path through an SRAM is an estimate, and the block's own constraints derate the SRAMs by 10%.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 16 42

   * - Clock
     - Pin
     - ``func`` period
     - ``shift`` period
     - Notes
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - North edge, at the middle of the control region
   * - ``reg_clk``
     - ``reg_clk``
     - 4.0 ns
     - 10 ns
     - West edge, asynchronous to ``core_clk`` in both modes

The chip must treat the two clocks as asynchronous.
Inside the block every crossing between them goes through a two-flop synchronizer or is held stable while one crosses, and each is bounded at one ``core_clk`` period.
The setup uncertainty is 3% of each period and the hold uncertainty 10 ps.

Both resets are active low and asynchronous at the pins, and each is synchronized by two flops in every domain that it resets.
The path from each reset pin is bounded at 1.0 ns and has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect when applied alone
   * - ``rst_n``
     - Clears the tracker, the pull table, the queues and the counters, and returns CTRL, TIMEOUT and the logs to their reset values. Every ready output and ``d2h_valid`` and ``cmp_valid`` stay low. The SRAM contents are kept but no longer count as stored. A register access is never cut short, and one that arrives during the reset is performed after it.
   * - ``reg_rst_n``
     - Returns the register handshake to idle on both sides, with ``reg_ack`` low and ``reg_rdata`` 0. Core state and traffic are not affected.

After ``rst_n`` rises, ``h2d_ready`` and ``snp_ready`` rise at the third rising edge of ``clk`` (the fourth if the pin changes too close to an edge).
``wr_ready`` stays low, because the block starts in drain mode with CTRL.ENABLE = 0.
The host may still answer requests that were outstanding before the reset, and while draining the block answers each pull among them with a bogus, poisoned beat of zeros and discards the other responses.
Software must complete the following steps after every core reset, before the write-back engine can send new requests.

1. Wait until the host has answered every request that was outstanding at the reset. DRAIN_COUNT (0x02C) counts the responses drained.
2. Write TIMEOUT (0x008) if a tick period other than the reset value of 4,096 cycles is wanted.
3. Write 1 to CTRL (0x004). ``wr_ready`` then rises and the block runs normally.

Writing 0 to CTRL does nothing, and only a core reset returns the block to drain mode.

Port budgets
============

The block assumes the specification's I/O budgets below.
A budget is the delay outside the block, counted from the mean clock arrival at the block's registers, and the minimum is 0 for hold.
Every input pin reaches its port register through the port buffer and at most a few gates, and every output pin is driven by a flop through its port buffer, so the port registers are the first and last flops of every path through a pin.
The ``d2h_*`` and ``cmp_*`` payloads are the one exception, with a 2:1 mux between the flops and the buffers whose select is also a flop.
Inputs are assumed to be driven by BUFx4_ASAP7_75t_L, and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 42 14 14 30

   * - Ports
     - Input
     - Output
     - Clock
   * - ``wr_*``, ``cmp_*``, ``snp_*``
     - 400 ps
     - 400 ps
     - ``core_clk``
   * - ``h2d_valid``, ``h2d_header``, ``d2h_ready``
     - 500 ps
     -
     - ``core_clk``
   * - ``h2d_ready``, ``d2h_*`` outputs
     -
     - 450 ps
     - ``core_clk``
   * - ``reg_*``
     - 1.8 ns
     - 1.8 ns
     - ``reg_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``shift``
     - 4.0 ns
     - 4.0 ns
     - both, by chain
   * - ``rst_n``, ``reg_rst_n``
     - 1.0 ns bound
     -
     - asynchronous

Pins
====

The pins lie on all four edges as below.
On the north and south edges each slice's data or byte enable bus lies over the channel between its two SRAMs, so the chip should route each bus straight in over its channel.
The control pins of both long edges lie over the control region in the middle, with ``clk`` and ``rst_n`` within 2 um of its centre.

.. list-table::
   :header-rows: 1
   :widths: 10 10 64 16

   * - Edge
     - Layer
     - Pins
     - Count
   * - North
     - M5
     - ``wr_*``, ``cmp_*``, ``snp_*``, ``clk``, ``rst_n``
     - 617
   * - South
     - M5
     - ``h2d_*``, ``d2h_*``
     - 659
   * - West
     - M4
     - ``reg_*``, including ``reg_clk`` and ``reg_rst_n``
     - 81
   * - East
     - M4
     - ``scan_en``, ``scan_in``, ``scan_out``, above the byte enable SRAMs
     - 33

Power
=====

VDD and VSS are full meshes of alternating straps on M8 (horizontal) and M9 (vertical) over the whole block, with no ring.
The block expects bumps on a 50 um pitch whose first point lies at (25, 25) um from the die's lower-left corner, with VDD where the column and row numbers add up to an even number and VSS elsewhere.
On the die of run place-01 that is two rows and ten columns, 20 bumps, ten for each rail.
The bump file ``flow/bumps.csv`` lists every bump with its name, net, centre, pad size (16 um) and the number of M9 straps of its net under the pad.
It is generated from the floorplan by ``flow/bumps.tcl``, which also writes the feed points that sign-off uses, so it must be generated again (``make bumps``) whenever the outline changes.

The specification's limit of 3% static drop per rail at 1.25 times the power of the peak workload is the block's own share.
The drop in the chip's package, bumps and upper grid adds to it, so the chip's budget must allow for both.
Run ir-01 estimated 1.79% on VDD and 1.26% on VSS at 1.25 times the load of the trial placement, fed at the bumps above.

Scan
====

The block has full scan in 16 chains.
Chains 0 to 14 hold the ``core_clk`` flops and chain 15 the ``reg_clk`` flops, so ``scan_in[15]`` and ``scan_out[15]`` are timed on ``reg_clk`` and the others on ``core_clk``.
In ``shift`` the tester holds ``scan_en`` at 1 and runs both clock pins at 10 ns, and every clock gate is held open.
The chains invert at every flop, and every chain of the current layout holds an even number of flops, so ``scan_out`` repeats ``scan_in`` after the chain's length.
In ``func`` ``scan_en`` must be 0, and ``scan_out`` follows the last flop of its chain, which can hold unknown SRAM data, so the chip must not use ``scan_out`` outside ``shift``.

Protocol rules for the system
=============================

The block relies on the following rules, which the write-back engine and the coherence engine must keep.

* A snoop report must transfer on ``snp_*`` before the next request on its index completes. The generation bit tells only one reuse apart, so a later report is taken as an early report for the request after next and can turn its clean line bogus.
* The write-back engine may reuse an index only from the cycle after that index's completion has transferred on ``cmp_*``.
* ``wr_gen`` toggles with every use of an index, and the first use of every index after a core reset has ``wr_gen`` = 0. ``snp_gen`` carries the generation of the request that the report is about.
