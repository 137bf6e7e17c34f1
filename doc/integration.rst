================================
Douzaine-WPM integration notes
================================

Douzaine-WPM is delivered as a flat hard macro, ``wpm_top``, with ``ENTRIES`` = 384.
The accelerator places two of them, one for each x16 CXL port, each between its write-back engine to the north and its CXL.cache link layer to the south.
The block contains ten SRAM macros and its own power grid on M8 and M9, and it uses M1 to M7 for signals, so no layer is left for chip routing over it.
Its outline is a 5:1 rectangle derived from the synthesized area at 48% utilization and fixed at RTL freeze.
The die is 488.7 × 97.7 um, with the core 1.08 um inside it on every side.

The function, the ports and the registers are specified in the specification and the interface specification of this repository.
These notes cover what the chip must provide and respect at the boundary.

Hand-off views
==============

``make views`` writes the views below from the routed block in build/pnr (final.odb and the files beside it) into build/pnr/views/, and ``VIEWS_DIR`` moves them.
Each view that is written rather than copied comes from a session of its own, and nothing in the step rebuilds the layout.
A check then reads every view back and prints a figure for each (check/views.log).
The figures that the views carry are those of run final-11, the layout of release 1.4.

The LEF abstract, the three Liberty models and the two SDC files are also committed under views/, each with a first line that names ``make views`` and the run it was committed from.
Every whole sign-off compares them with the views just built, and fails if they differ (Liberty figures may differ by 1% or 0.5 ps).
The GDS, the routed netlist and the SPEF stay build products, as the repository holds no layout, netlist or parasitics, and each release record gives their sizes and SHA-256 checksums.

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - View
     - Files
     - How it is made
     - What it leaves out
   * - GDS
     - wpm_top.gds
     - A copy of the flow's final GDS, with the standard cells merged in. It is read back by KLayout, which checks the single top cell, its size against the die and the ten SRAM instances.
     - The SRAMs' own layout. The kit holds fakeram_256x128 and fakeram_256x64 as LEF and Liberty only, so their cells in the GDS are empty, and a chip GDS must take their layout from the memories' own source.
   * - LEF abstract
     - wpm_top.lef
     - Written from the routed database. The signal pins keep their shapes and layers (M5 on the north and south edges, M4 on the west and east edges). Every M8 and M9 strap is part of the VDD or VSS pin, and M1 to M7 are blocked over the whole die.
     - The block's own wiring. M8 and M9 carry no obstruction because their shapes are the supply pins, so the chip must not route over the block on any layer.
   * - Liberty timing models
     - wpm_top_SS.lib, wpm_top_TT.lib, wpm_top_FF.lib
     - One model for each corner (SS at 0.63 V and 100 C, TT and FF), each written with only its corner's libraries loaded, its own SPEF and the ``func`` constraints read without their driving cells.
     - The ``shift`` mode, the bounds on the crossings between ``core_clk`` and ``reg_clk`` and the reset bounds (see Timing exceptions at the chip), and the ports' driving cells, which the chip's own drivers replace.
   * - Routed netlist
     - wpm_top.v
     - A copy of the flow's final netlist, with the scan flops, the stitched chains, the clock tree, the hold buffers and the SRAMs as macro instances.
     - Fill, decap and tap cells, which have no logic.
   * - SPEF
     - wpm_top_SS.spef, wpm_top_TT.spef, wpm_top_FF.spef
     - Each corner is extracted from the routed database in a session of its own with the platform's extraction rules. Each model is written from its own corner's file, and the check reads the SS and FF files back with the netlist.
     - The rules hold a single process corner, so the three files carry the same parasitics as the flow's own final.spef (same nets, total capacitance within 0.1%), and the corners differ only in their cell libraries.
   * - SDC
     - wpm_top_func.sdc, wpm_top_shift.sdc
     - The constraints of flow/constraints/wpm.sdc for one mode, written after the clock tree in a session of their own, with each port budget referred to a register near the mean clock arrival at SS and FF. The driving cells name no library, so each corner takes its own buffer.
     - The layout flow's own mode, which leaves ``scan_en`` free.

The check compares each abstract pin with its port shape by shape, the supply pins with the M8 and M9 straps, and the pins of each model with the ports.
It times the three models under a top of their own and requires clock-to-output to be longest at SS and shortest at FF.
It also times the netlist with each corner's SPEF in both modes at SS and FF, which gives the block's worst setup and hold slack from the views alone.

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
Each reset pin must be held low for at least three cycles of every clock that it resets, with those clocks running (``rst_n`` three ``clk`` cycles, ``reg_rst_n`` three ``reg_clk`` and three ``clk`` cycles).
``reg_clk`` must run while ``reg_rst_n`` is low. At other times it may stop, and an access then waits for it.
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

1. Wait until the host has answered, and the coherence engine has reported, every request that was outstanding at the reset. DRAIN_COUNT (0x02C) counts only the responses accepted after the reset, so the system must tell software which are still owed.
2. Write TIMEOUT (0x008) if a tick period other than the reset value of 4,096 cycles is wanted.
3. Write 1 to CTRL (0x004). ``wr_ready`` then rises and the block runs normally.

Writing 0 to CTRL does nothing, and only a core reset returns the block to drain mode.

Port budgets
============

The block assumes the specification's I/O budgets below.
A budget is the delay outside the block, counted from the mean clock arrival at the block's registers, and the minimum is 0 for hold.
Every input pin reaches its port register through the port buffer and at most a few gates, and every output pin is driven by a flop through its port buffer, so the port registers are the first and last flops of every path through a pin.
The ``d2h_*`` and ``cmp_*`` outputs, ``d2h_valid`` and ``cmp_valid`` included, are the exceptions, with a 4:1 AND-OR mux for ``d2h_*`` and a 2:1 mux for ``cmp_*`` between the flops and the buffers, each with a flop as its select.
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

Timing exceptions at the chip
=============================

The bounds on the crossings and on the reset pins given under Clocks and resets (``set_max_delay 1.0 -ignore_clock_latency`` with ``set_false_path -hold``) were met in the sign-off of run final-11.
A Liberty model has no arc for a path between two of the block's own registers, and no bound that ignores clock latency, so the models carry none of them.
They give ``rst_n`` a setup check against ``clk``, and ``reg_rst_n`` setup checks against ``clk`` and ``reg_clk``, with no hold check on either.

The chip must therefore apply the following constraints instead.

* The clocks on ``clk`` and ``reg_clk`` are asynchronous to each other, and no chip path may be timed from one to the other through the block. ``reg_*`` is timed against the clock on ``reg_clk`` and the other functional ports against the clock on ``clk``.
* ``rst_n`` and ``reg_rst_n`` are driven from their reset sources with ``set_false_path -hold`` to the pins, and the chip keeps the path from each source within its setup check, since the block synchronizes them in two flops.
* Where the chip times the block flat from wpm_top.v and a SPEF, it applies the block's own exceptions: ``set_max_delay 1.0 -ignore_clock_latency`` from ``reg_clk`` to ``core_clk`` and from ``core_clk`` to ``reg_clk``, ``set_false_path -hold`` both ways, and ``set_max_delay 1.0 -ignore_clock_latency`` with ``set_false_path -hold`` from ``rst_n`` and ``reg_rst_n``. wpm_top_func.sdc and wpm_top_shift.sdc hold them as written.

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

Power grid and bumps
====================

The block carries its own grid from M1 to M9, without a ring, and takes its supply only from bumps above it.
M8 and M9 are full meshes over the whole die and carry no signals, M5 and M6 tie the meshes to the cells and to the SRAMs, and M1 and M2 carry the followpins.
The grid is built by flow/pdn.tcl in the floorplan step, and the figures below are those of the routed database of run final-02. The floorplan and grid scripts have not changed since, so runs final-03 and final-07 carry the same grid.
The specification's section Power grid and bumps sets the limit, splits the budget between the layers and estimates each part, and this section does not repeat that.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 14 48

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a net (um)
     - Placement
   * - M9
     - vertical
     - 1.5
     - 5.0
     - VSS centred at x = 1.25 + 5k and VDD at x = 3.75 + 5k um from the die's left edge, from the south die edge to the north (98 VSS and 97 VDD straps). They are the supply pins of the abstract.
   * - M8
     - horizontal
     - 1.5
     - 5.0
     - VSS centred at y = 1.25 + 5k and VDD at y = 3.75 + 5k um, from the west die edge to the east (20 VSS and 19 VDD straps). Also supply pins of the abstract.
   * - M7
     - 
     - 
     - 
     - Via stack landings only.
   * - M6, cell regions
     - horizontal
     - 0.288
     - 5.0
     - VSS at y = 2.5 + 5k and VDD at y = 5.0 + 5k um, in the 1.0 um gaps between the M8 straps, because the M5 to M8 stacks cannot pass through an M6 strap.
   * - M6, over SRAMs
     - horizontal
     - 0.544
     - 5.0
     - VSS at y = 2.524 + 5k and VDD at y = 5.024 + 5k um, leaving tracks for the bank controls that run along the macro row.
   * - M5, cell regions
     - vertical
     - 0.12
     - 5.4
     - A VSS and a VDD strap 0.72 um apart in each 5.4 um (VSS at x = 2.28 + 5.4k, VDD at x = 3.0 + 5.4k um), narrow because the buses cross the channels and the control region on M5.
   * - M5, over SRAMs
     - vertical
     - 0.984
     - 4.0
     - Nets alternating every 2.0 um over each macro and its 0.5 um halo, tied to the macro's M4 rails.
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Followpins on every boundary of the 0.27 um rows, nets alternating.

Both M8 and M9 alternate the nets every 2.5 um with VSS first, so that each bump pad of 16 um holds three straps of its own net on each layer.
The widest M8 and M9 wire that keeps the 1.0 um spacing that the kit asks between wide wires at that alternation is 1.5 um, which is the width used.
The SRAM grid is a grid of its own over the ten macros (fakeram_256x128 and fakeram_256x64 by cell name), which replaces the M5 and M6 straps of the cell regions there and adds the M4 to M5 vias onto the macros' rails.

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - Via stack
     - Where
     - VDD
     - VSS
   * - M8 to M9
     - Every crossing of two straps of one net, 13 × 13 cuts
     - 1,843
     - 1,960
   * - M5 to M8
     - Every crossing of an M8 strap with an M5 strap of its net, at most 4 × 4 cuts (4 cuts on the 0.12 um straps), because a larger stack would leave M6 and M7 landings wider than the layers allow
     - 1,811
     - 1,988
   * - M2 to M5
     - Every crossing of a followpin with an M5 strap of its net, one stack of 3, 2 and 2 cuts
     - 9,625
     - 9,831
   * - M4 to M5
     - The SRAMs' M4 rails under the wide M5 straps
     - 3,928
     - 4,399

Strap sizes
-----------

Most of the current flows sideways in M8 and M9, because the 97.74 um die lies under only two bump rows.
The sizes follow from the current that each strap carries at the limit's load and at the lowest supply, as follows.

* Load. The workload drew 61.4 mW at the typical corner in the sign-off of run final-02 and 60.2 mW in run final-03, and the sizes take the higher, so 1.25 times that is 76.8 mW. At the slow corner's 0.63 V that is 122 mA on each rail. Taking the power as unchanged at 0.63 V is an assumption on the safe side, since the cells draw less there.
* Per bump. Ten bumps serve each rail, one in every 50 um column band of the die, so each carries 12.2 mA. The three straps of its net under the pad take 4.1 mA each, 2.7 mA per micron of width.
* Lateral current. A bump in the row at y = 25 um serves 72.7 um of its band to the north, 74% of the band's load, so 9.1 mA flows north past it. The band holds ten M9 straps of each net, so each carries 0.91 mA, drawn off evenly along its length.
* M9 width. A strap of width w that carries I evenly drawn off over a length L drops I × (0.401 ohm / w) × L / 2. With the mesh's share of the budget, 7.0 of 16.8 mV in the specification, taken at 3% of 0.63 V (7.9 mV), the straps alone would need w of 0.91 mA × 0.401 ohm × 72.7 um / (2 × 7.9 mV) = 1.7 um. At 1.5 um they drop 8.8 mV in that case. The same-net bumps of the neighbouring bands lie in the other row, 50 um away in x, and take part of that load through M8, so the grid stays within the budget at 1.5 um, as the analysis below shows.
* M8 width. Each M8 strap gathers the load of its 5 um row over the 25 um from the band's edge to the bump column, 0.31 mA, and drops about 1.0 mV at the same 1.5 um.

Bumps and feed points
---------------------

The bumps lie on a 50 um grid whose first point is at (25, 25) um from the die's lower-left corner, with VDD where the column and row numbers add to an even number and VSS elsewhere.
On the 488.70 × 97.74 um die that is two rows (y = 25 and 75 um) and ten columns (x = 25 to 475 um), 20 bumps and ten for each rail, and every column band holds one bump of each net.
The pad is taken as 16 × 16 um.

flow/bumps.tcl makes the bump file from the floorplan database (``make bumps``), so it must be made again whenever the outline or the grid changes.
It places a bump at every grid point whose pad lies wholly within the die, gives it its net by the parity rule, and finds the M9 straps of that net that lie wholly under the pad.
A bump with fewer than two such straps stops the script.
It writes the bump file flow/bumps.csv, one line for each bump after a comment line and a header, with the columns below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Contents
   * - name
     - ``bump_rRcC``, with the row R counted from the south and the column C from the west, both from 0
   * - net
     - VDD or VSS
   * - x_um, y_um
     - The bump's centre in microns from the die's lower-left corner
   * - pad_um
     - The side of the square pad, 16 um
   * - straps
     - The number of M9 straps of the bump's net wholly under the pad, 3 for every bump of the current grid

It also writes signoff/wpm.bumps.toml, the feed points that sign-off's drop analysis uses.
Each bump is fed on every M9 strap of its net under its pad, at four points on the strap's centre line 6 and 2 um either side of the bump's centre, so twelve points a bump and 120 a rail.

IR report
---------

The specification's limit of 3% static drop per rail at 1.25 times the power of the peak workload is the block's own share.
The drop in the chip's package, bumps and upper grid adds to it, so the chip's budget must allow for both.

``make ir-report`` analyses the routed grid (final.odb) once for each rail at 1.25 times the peak workload's power and writes the report, the voltage of every supply pin and a map of the drop (ir_map.png) into build/pnr/ir_report/typical/ and, for the fast corner, build/pnr/ir_report/fast/.
The workload's activity comes from the testbench's full-rate drain (random lines and byte enables, both banks every cycle), run on the routed netlist, over the window in which the testbench measures the line rate.
Each SRAM counts at the specification's figure, 4 mW for a 256x128 and 2.5 mW for a 256x64, or at its Liberty figure where that is higher, as sign-off counts it, and every other instance at the power of its own activity.
Each bump feeds its rail as a source of its pad's size. The layers and vias take the sheet and via resistances that the specification lists, and M3 and M4, which it does not list, take 0.654 and 0.487 ohm per square.
The drop by layer is the part by which the worst drop falls when the layers of a group are given no resistance, from the top down.

The report is taken at the typical corner (0.70 V, 25 C): the cells' power comes from its Liberty, the bumps feed the rails at 0.70 V and the percentage is of 0.70 V.
That is the corner at which sign-off judges power and drop and at which the specification sets the drop budget, and the slow timing corner (0.63 V) draws less current.
The fast corner (0.77 V, 0 C) draws the most current, so the analysis is repeated there as a sensitivity, with the fast Liberty and the percentage of 0.77 V.
The SRAMs have no fast view and keep their figures at both corners.

On the routed database of release 1.4 (run final-11) the report reads as below (run ir-06).
The workload drew 61.5 mW (23.8 mW in the cells and 37.7 mW in the SRAMs as counted, against 28.6 mW by their Liberty), so the analysis ran at 76.9 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at 1.25 times the workload (limit 3%, 21 mV)
     - VDD
     - VSS
   * - Worst drop
     - 10.21 mV (1.46%)
     - 8.99 mV (1.28%)
   * - Where (um from the die's lower-left corner)
     - (459.05, 11.07), the root buffer of slice 4's gated read-data clock, near the south-east corner
     - (55.19, 84.78), the clock buffer of a slice 0 SRAM, in slice 0's channel
   * - Mean drop over the supply pins
     - 1.92 mV
     - 1.84 mV
   * - Bump feed and M9
     - 3.58 mV
     - 1.48 mV
   * - M8
     - 0.08 mV
     - 0.39 mV
   * - V5 to V7 stacks, M5 to M7
     - 0.34 mV
     - 0.81 mV
   * - V1 to V4, M1 to M4 and the followpins
     - 6.21 mV
     - 6.31 mV

The VDD point lies 36 um from its nearest VDD bump, since the bump in the die's south-east corner is a VSS bump, so the bump feed and M9 take a larger part of its drop than elsewhere.
The VSS point lies in a channel near the ends of cell rows, where the followpins stop at a macro, and the channels hold the write slots, which switch at the line rate.
In release 1.3 (run ir-05 on run final-10) the worst points were the same, at 1.34% on VDD and 1.29% on VSS. In release 1.2 (run ir-04 on run final-07) they were 1.65% on VDD and 1.41% on VSS, both in slice 0's channel; in release 1.1 (run ir-02 on run final-03) 1.43% and 1.33% in slice 3's channel.
The mesh and the stacks take less than the specification's shares for them, and the followpins with their single-cut stacks take more than their share, which the rest of the budget covers.

The power and the drop rest on the SRAMs' typical-only Liberty and the specification's SRAM figures, so they are estimates.
At the fast corner the cells draw 30.6 mW, the workload 68.3 mW and the analysis runs at 85.4 mW (run ir-06).
The worst drop is then 11.21 mV on VDD (1.46% of 0.77 V) and 10.10 mV on VSS (1.31%), at the same points, against the limit of 3% (23.1 mV).
If the SRAMs' power rose with the square of the supply, the current and the drop would rise by a further 12% at most (9.9 mW more in the SRAMs), to at most 1.64%.
Sign-off's own analysis of the same layout, fed at the points above at the workload's own power, is given in run final-11.
The trial placement's estimate of run ir-01 read 1.79% on VDD and 1.26% on VSS at 1.25 times its load.

Placing two instances
=====================

The accelerator places two instances, one for each x16 CXL port, and each must respect the rules below.

* Orientation. Every instance is placed R0. Only then do the pins face their neighbours (write-back engine north, link layer south, register port west), and only then does every bump pad cover three straps of its own net. Mirrored about the y axis, the VSS straps would move by 1.2 um and a VSS pad would cover only two.
* Bump alignment. The instance's lower-left corner lies 25 um west and 25 um south of a VDD bump of the chip's 50 um checkerboard, so that the block's own bump at (25, 25) is VDD. The origins of two instances therefore lie a whole number of 50 um steps apart in x and in y, and the two numbers add to an even number. Side by side at the same height the nearest legal pitch is 500 um, which leaves a gap of 11.3 um between them, and the next is 600 um.
* Keep-outs. The abstract blocks M1 to M7 over the whole die, and M8 and M9 are its supply pins, so no chip wire may cross the instance on any layer. The chip's own M8 and M9 straps can continue the block's at the die edge only where they match its widths and positions (VSS at 1.25 + 5k and VDD at 3.75 + 5k um from the instance's origin). Elsewhere they must stop with the kit's 1.0 um wide-wire spacing from the die edge.
* Straight routes over the channels. On the north and south edges the data and byte enable pins lie on M5 at a 0.096 um pitch, 128 pins over each slice's channel (x = 41.8 to 414.4 um for the data buses and 450.9 to 467.4 um for the byte enables, from the instance's origin). The chip must keep M5 free, and its own cells and macros out, in the strips directly north and south of these pins as far as the write-back engine and the link layer, so that each bus runs straight in. The control pins lie over the control region in the same way.
* Edge pins. The register port's 81 pins (M4) leave the west edge and the 33 scan pins (M4) the east edge. At the 500 um pitch they share the 11.3 um gap between the two instances, so the chip must turn them onto its vertical layers there, or place the instances at the 600 um pitch.
* Supply. Each instance takes its bumps as listed in flow/bumps.csv, 20 of them, and the chip's share of the drop adds to the block's own 3% (see IR report).

Revision and metal-only changes
===============================

The ID register reads 0x5750_4D01, whose low byte is the revision, 0x01 in releases 1.3 and 1.4.
Each revision bit is driven by a buffer whose input connects to one cell of a TIEHI and TIELO pair in the register column, so a metal-only revision of the block can set any revision without a change to the base layers.
Software should read the revision to tell metal revisions apart, since the block identifier in bits 31 to 8 never changes.

The base layers also hold 39 islands of spare cells (see the specification, Spare cells) for a late fix in metal.
Such a fix runs as a stage of the flow on the released routed database (``make eco-rehearsal`` runs the rehearsal of runs eco-01 and eco-02, on release 1.3's layout), moves and adds no cell, keeps the pins and the outline, and changes only M1 to M7 and their vias.
It is signed off in a configuration of its own (signoff/wpm-eco.toml) whose frozen start is the released DEF.
After such a change the chip receives a new GDS, netlist, SPEF and Liberty, while the LEF stays the same, since the abstract blocks M1 to M7 whole and the pins do not move.
The released layout keeps revision 0x01, and the rehearsal's revision 0x02 is not released.

Releases 1.3 and 1.4 are base-layer releases: their pins keep their edges and ranges but not their positions within them, so the LEF of an earlier release does not fit, and the chip's routes to the block must be redone from the new LEF.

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
* A report of a request that was outstanding at a core reset must transfer before CTRL.ENABLE is set. One generation bit cannot tell it from an early report for a new request on its index.
* The write-back engine hands in a request's line within 2T cycles (8,192 at the reset value of TIMEOUT) of the first H2D response or snoop report for that request, where T is the tick period in TIMEOUT. A tick period in which the head of the write port waited for completion queue room does not count, since it does not age free entries, and while T is 0 there is no bound. A later line can find its early responses cleared by the timeout sweep, and the request then never completes and keeps its index until a core reset.
* The write-back engine may reuse an index only from the cycle after that index's completion has transferred on ``cmp_*``.
* ``wr_gen`` toggles with every use of an index, and the first use of every index after a core reset has ``wr_gen`` = 0. ``snp_gen`` carries the generation of the request that the report is about.
