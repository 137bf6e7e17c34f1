=========================================================
clock-01: clock gates by region and the SRAM clock taps
=========================================================

Run final-02 used the tree builder's own tree: one root mid-strip, leaves of BUFx12 with
the skew bounded to 30 ps, and 27 clock gates from the RTL. Six of those gates (one for
each of the four D2H output queue entries and one for each of the two write slots) clock
registers along the whole 489 um strip, so each gated net crossed the block below its
gate, and an earlier trial with a hand-placed trunk and regional taps gave 395 ps of skew
because these gates had no copy per region. The SRAM clock pins hung on copies of the
nearest leaf at the median arrival.

The figures below come from flow/clock_report.tcl (``make pnr-clock-report-STAGE``), one
corner a session, on the extracted final databases unless stated.

Trial: copies of the gates on the netlist
=========================================

A script copied each of the six gates before the tree, once for each region of the
floorplan that its registers reach beyond the largest (west slices, control region, east
slices), and placed each copy among its registers: twelve copies. At the tree stage, on
estimated wires and with everything else as in the trial flow of the time:

.. list-table::
   :header-rows: 1

   * - Tree stage (estimates)
     - Builder's tree, 27 gates
     - With 12 copies
   * - Hold buffers inserted by the tree's repair
     - 2,688
     - 1,369
   * - Worst setup slack
     - +41.5 ps
     - +80.4 ps
   * - Clock buffers and inverters
     - 580
     - 527
   * - Median insertion delay at SS
     - 366.9 ps
     - 344.7 ps
   * - Spread of the register arrivals at SS
     - 35.9 ps
     - 45.2 ps

The equivalence checker could not prove the copied netlist equal to the RTL: it found no
partner for the 1,090 registers behind the copies, and ended undecided. The gates were
therefore split in the RTL instead (commit 4821605), three on one enable for each queue
entry and each write slot, and the netlist script was dropped.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure (SS / FF)
     - final-02
     - final-03
   * - Clock gates
     - 27
     - 39
   * - Clock buffers and inverters (of which SRAM branches)
     - 580 (10)
     - 452 (20)
   * - core_clk insertion delay, median
     - 347.5 / 204.6 ps
     - 271.9 / 162.6 ps
   * - Spread of the register arrivals, whole block
     - 24.2 / 17.3 ps
     - 34.3 / 35.2 ps
   * - Spread within a region (register column, west slices, control, east slices)
     - 16.8, 24.2, 17.6, 15.9 ps at SS
     - 13.9, 20.1, 21.2, 26.6 ps at SS
   * - Port registers, farthest from the mean arrival
     - 10.8 / 7.6 ps
     - 20.5 / 15.8 ps
   * - SRAM clock arrivals
     - 346 to 354 ps at SS, with the registers
     - 197 to 222 ps at SS, ahead of the registers (from 261 ps)
   * - Clock network power at the constraints' default activity, SS / FF libraries
     - 5.29 / 8.78 mW
     - 5.15 / 8.55 mW
   * - Hold buffers, placed cells
     - 11,424 of 77,325
     - 2,737 of 67,424
   * - Worst setup, worst hold at sign-off
     - +58.6 ps (SS), +10.9 ps (FF)
     - +154.7 ps (SS), +12.1 ps (FF)

The split gates and the per-SRAM taps moved the tree's insertion delay down, and the
spread rose within the bound that the builder keeps. The port registers stay within
sign-off's 30 ps of the mean. The builder's tree is kept below the regional gates: with
every gate inside one region, its own trunk already feeds the regions, and a hand-placed
trunk would have to reproduce the gated branches' balancing, which it did not in the
earlier trial.
