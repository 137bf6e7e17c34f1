==================================================================
final-11: release 1.4, whole sign-off from a clean clone
==================================================================

Commit 8b0e0c3 was cloned into an empty folder beside the locked limits, laid out as CI's
checkout is, with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt
it from the RTL to GDS and the hand-off views, shifted the scan chains, ran the whole
sign-off and then the project's own checks. It ended with ``SIGNOFF PASS wpm: 30 passed``
and exit code 0 after 43 minutes 55 seconds, alone on the machine. The release run (run
release-1.4) was then made on this build.

The layout is new, because the tracker's free-entry tick (commit d841a8f) changes the
netlist. The synthesized netlist (5ab2feeeb03d...) and the routed DEF (1f1af787cb00...) have
the same SHA-256 as those of the working build from which the committed views and run ir-06
were taken.

.. image:: final-11.png
   :width: 100%

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  design       14 of 14 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  bench        16 of 16 items passed, 76 s
   PASS  macros       11 of 11 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  crossings    7 of 7 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  rtl          6 of 6 items passed, 191 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   13 of 13 items passed, 204 s
   PASS  corners      11 of 11 items passed, 206 s
   PASS  slack        36 of 36 items passed, 207 s
   PASS  gatesim      24 of 24 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 248 s
   PASS  power        4 of 4 items passed, 376 s
   PASS  routing      6 of 6 items passed, 416 s
   PASS  ir           2 of 2 items passed, 512 s
   PASS  mutants      2 of 2 items passed, 515 s
   PASS  drc          3 of 3 items passed, 529 s
   PASS  constrained  19 of 19 items passed, 965 s
   PASS  exceptions   3 of 3 items passed, 965 s
   PASS  clocks       16 of 16 items passed, 965 s
   PASS  sdc          21 of 21 items passed, 966 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 1444 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wpm: 30 passed; not applicable: frozen, antenna, levels, record

The lock check compared the 39 locked files (the reference model and the clock gate model
are no longer locked, and the case list names the new case) and passed, the rebuilt check
found the six committed views equal to those just built, and all 16 faults were caught.
runs/signoff.csv holds the 18 figures that this run wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3 (final-10)
     - final-11
   * - Setup slack, func, SS / FF; shift, SS
     - +141.7 / +306.0 ps; +334.2 ps
     - +119.8 / +276.4 ps; +297.6 ps
   * - Hold slack, FF / SS
     - +13.0 / +35.7 ps
     - +15.9 / +40.8 ps
   * - core_clk insertion (median), spread, port skew (sign-off, SS); clock slew (TT)
     - 280.9 ps, 26.7 ps, 13.2 ps; 47.9 ps
     - 276.7 ps, 28.6 ps, 14.8 ps; 49.1 ps
   * - Registers, synthesized cells, placed cells
     - 12,686 and 39 spare flops, 56,341, 64,315 (function 63,644, spares 671)
     - 12,693 and 39 spare flops, 57,228, 64,893 (function 64,222, spares 671)
   * - Hold buffers, repair buffers, SLVT share
     - 1,924, 3,747, 11.2%
     - 1,548, 3,629, 10.0%
   * - Cell area, utilization (sign-off, taps included)
     - 9,548 um2, 48.1%
     - 9,570 um2, 48.1%
   * - Power of the workload (typical corner)
     - 58.4 mW
     - 58.3 mW
   * - Static drop at that power (sign-off)
     - 0.88% VDD, 0.76% VSS
     - 0.98% VDD, 0.77% VSS
   * - Router violations, DRC, wire length
     - 0, 0, 512,662 um
     - 0, 0 (98 of 490 windows), 504,264 um
   * - Coverage, mutants
     - 99.8%, 99.6%; 30 of 30, 20 of 20
     - 99.8%, 99.6%; 30 of 30, 20 of 20
   * - Timed endpoints, exceptions, excepted endpoints
     - 54,632, 8, 1,548
     - 54,660, 8, 1,548
   * - Line rate, pull latency (bench)
     - 1.000, 7 cycles
     - 1.000, 7 cycles

The worst setup path at SS is now the input path from ``d2h_ready`` into
``u_sched.issue_ok``, at +119.8 ps, above the repairs' aim of 110 ps; the 21.9 ps lost
against release 1.3 was not traced. The worst hold path at FF runs from ``wr_index[0]`` into
``u_write.slot1_index[0]``. The 887 synthesized cells that the free-entry tick adds, about
2.3 for each tracker entry, and 376 fewer hold buffers leave the placed count 578 cells above
release 1.3's.

The project's own checks passed: the scan shift (``SCAN PASS: 16 chains``) on the netlist less
the 671 unused spares, the four-state control outputs (``XSTATE PASS: 6 control outputs
known``), equivalence of the routed netlist with the RTL (with ``scan_en`` held at 0), the
target check, and the floorplan and scan check on the routed design, which also rejected its
copy with a signal wire on M8. The target check reports the placed cell count as a miss
(64,893 against 50,000), which signoff/pending lists, and every other target as met:

.. code-block:: text

   TARGET utilization_pct 47.8 <=62 PASS
   TARGET slvt_share_pct 10.0 <=35 PASS
   Synthesized 57228 cells; layout kept 56772 of them (removed 456).
   Layout added: repair buffers 3629, rebuilt gates 511, port buffers 1347, hold buffers 1548, clock tree 415; taps 5900 (not counted).
   Layout placed 64893 cells: the function 64222 and the spare islands 671.
   TARGET placed_cells 64893 50000 MISS
   TARGET spare_share_pct 1.03 0.5..2 PASS
   FIGURE spare_farthest_register_um 30.0 (u_tracker.sweep_row\[40\]$_SDFF_PP1_, Manhattan to the island's centre)
   TARGET port_skew_core_clk_ps 21.3 50 PASS
   TARGET ir_drop_VDD_pct_at_1.25x 1.51 3.0 PASS
   TARGET ir_drop_VSS_pct_at_1.25x 1.39 3.0 PASS

The clock report on the same layout (``make pnr-clock-report-final``, run in the working
build whose DEF is equal) gives the figures of the specification's section Clock
distribution:

.. code-block:: text

   CLOCK slow tree: 435 buffers and inverters (of which 20 for SRAMs), 39 clock gates
   CLOCK slow clk registers 12656: insertion min 269.2 median 276.7 max 297.8 mean 278.6, spread 28.6
   CLOCK slow clk port registers 1248: farthest 11.1 from the mean of all
   CLOCK slow SRAM clocks 10: min 198.0 median 214.0 max 227.2 mean 212.5
   CLOCK fast clk registers 12656: insertion min 154.1 median 167.0 max 189.7 mean 166.7, spread 35.6
   CLOCK fast SRAM clocks 10: min 119.9 median 134.2 max 145.9 mean 133.5

The DRC deck drew 98 of the die's 490 windows, all clean. Further draws by seed on this
layout are run drc-04, and the IR report at 1.25 times the workload is run ir-06.
