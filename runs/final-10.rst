==================================================================
final-10: release 1.3, whole sign-off from a clean clone
==================================================================

Commit 36db407 was cloned into an empty folder beside the locked limits, laid out as CI's
checkout is, with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt
it from the RTL to GDS and the hand-off views, shifted the scan chains, ran the whole
sign-off and then the project's own checks. It ended with ``SIGNOFF PASS wpm: 30 passed``
and exit code 0, after 125 minutes 16 seconds, on a machine that also ran DRC draws (run
drc-03) and the ECO rehearsal's sign-off (run eco-02). The release run (run release-1.3) was
then made on this build.

A first clone of commit 0c0af9e stopped after 7 minutes, before the sign-off: the locked
chain tracer of the scan check found the 39 spare flops on no chain (``error: 39 of 12725
scan registers are on no chain, such as spare_control0_0_flop``). The netlist copies that the
project's scan, four-state and equivalence checks read now leave out the spare cells that
feed no cell of the function (commit 36db407), while sign-off reads the full routed netlist
with every spare.

.. image:: final-10.png
   :width: 100%

The layout is that of trial D in run setup-02: the synthesized netlist (e140d1ebd102...) and
the routed DEF (d9d46c75abb2...) have the same SHA-256. The 39 spare islands, about 6 um of
one row each, stand in the register column, in each slice channel at one sixth, one half and
five sixths of the height, and in seven columns across the control region. At this scale
they are too small to pick out.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 4 s
   PASS  rebuilt      6 of 6 items passed, 8 s
   PASS  design       14 of 14 items passed, 13 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 88 s
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  grid         7 of 7 items passed, 180 s
   PASS  bench        16 of 16 items passed, 218 s
   PASS  macros       11 of 11 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  crossings    7 of 7 items passed, 387 s
   PASS  coverage     3 of 3 items passed, 437 s
   PASS  parasitics   3 of 3 items passed, 722 s
   PASS  electrical   13 of 13 items passed, 722 s
   PASS  rtl          6 of 6 items passed, 724 s
   PASS  slack        36 of 36 items passed, 736 s
   PASS  corners      11 of 11 items passed, 750 s
   PASS  lvs          7 of 7 items passed, 834 s
   PASS  gatesim      24 of 24 items passed, 919 s
   PASS  routing      6 of 6 items passed, 1362 s
   PASS  power        4 of 4 items passed, 1653 s
   PASS  drc          3 of 3 items passed, 2118 s
   PASS  mutants      2 of 2 items passed, 2120 s
   PASS  ir           2 of 2 items passed, 2209 s
   PASS  exceptions   3 of 3 items passed, 3191 s
   PASS  clocks       16 of 16 items passed, 3192 s
   PASS  constrained  19 of 19 items passed, 3192 s
   PASS  sdc          21 of 21 items passed, 3193 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 3609 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wpm: 30 passed; not applicable: frozen, antenna, levels, record

The lock check compared the 41 locked files and the limits and passed, the rebuilt check
found the six committed views equal to those just built, and mutants read 30 of 30 and 20 of
20. Every fault now runs in the whole sign-off, and all 16 were caught, among them the new
spare_input_untied (``caught by structure:undriven``, the pin spare_control0_0_nand2_0.A), the
M8 wire (``routing:rules/Min_Area/M2``) and the bumps of the east half removed (``ir:drop/VDD:
11.339 %``). runs/signoff.csv holds the 18 figures that this run wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 (final-07)
     - final-10
   * - Setup slack, func, SS / FF; shift, SS
     - +66.0 / +266.7 ps; +293.0 ps
     - +141.7 / +306.0 ps; +334.2 ps
   * - Hold slack, FF / SS
     - +10.8 / +23.1 ps
     - +13.0 / +35.7 ps
   * - core_clk insertion (median), spread, port skew (sign-off, SS); clock slew (TT)
     - 295.9 ps, 28.4 ps, 16.2 ps; 36.8 ps
     - 280.9 ps, 26.7 ps, 13.2 ps; 47.9 ps
   * - Registers, synthesized cells, placed cells
     - 12,686, 56,328, 62,237
     - 12,686 and 39 spare flops, 56,341, 64,315 (function 63,644, spares 671)
   * - Hold buffers, SLVT share
     - 1,106, 4.1%
     - 1,924, 11.2%
   * - Cell area, utilization (sign-off, taps included)
     - 9,390 um2, 47.7%
     - 9,548 um2, 48.1%
   * - Power of the workload (typical corner)
     - 57.9 mW
     - 58.4 mW
   * - Static drop at that power (sign-off)
     - 1.13%
     - 0.88% VDD, 0.76% VSS
   * - Router violations, DRC, wire length
     - 0, 0, 508,009 um
     - 0, 0, 512,662 um
   * - Coverage, mutants
     - 99.8%, 99.6%; 30 of 30, 20 of 20
     - 99.8%, 99.6%; 30 of 30, 20 of 20
   * - Timed endpoints, exceptions, excepted endpoints
     - 54,632, 8, 1,548
     - 54,632, 8, 1,548
   * - Line rate, pull latency (bench)
     - 1.000, 7 cycles
     - 1.000, 7 cycles

The worst setup path at SS still runs from a lane's decoded effect into
``u_regs.error_valid[1]``, the lane code path that run setup-01 traced, now at +141.7 ps, and
the worst hold path at FF from ``d2h_ready`` into ``u_sched.queue_count[0]``. The slowest clock
pin at the typical corner is a spare flop's (``spare_register_2_flop/CLK``, 47.9 ps against the
60 ps limit), since the spare flops sit at the ends of the root's branches.

The project's own checks passed: the scan shift (``SCAN PASS: 16 chains``) on the netlist less
the 671 unused spares, the four-state control outputs (``XSTATE PASS: 6 control outputs
known``), equivalence of the routed netlist with the RTL (``Verdict: EQUIVALENT``, with
``scan_en`` held at 0), the target check, and the floorplan and scan check on the routed
design, which also rejected its copy with a signal wire on M8. The target check reports the
placed cell count as a miss (64,315 against 50,000), which signoff/pending lists, and every
other target as met:

.. code-block:: text

   TARGET utilization_pct 47.7 <=62 PASS
   TARGET slvt_share_pct 11.2 <=35 PASS
   Synthesized 56341 cells; layout kept 54913 of them (removed 1428).
   Layout added: repair buffers 3747, rebuilt gates 1318, port buffers 1344, hold buffers 1924, clock tree 398; taps 5900 (not counted).
   Layout placed 64315 cells: the function 63644 and the spare islands 671.
   TARGET placed_cells 64315 50000 MISS
   TARGET spare_share_pct 1.04 0.5..2 PASS
   FIGURE spare_islands 39
   FIGURE spare_farthest_register_um 29.7 (u_sched.slot_index\[54\]$_DFF_P_, Manhattan to the island's centre)
   TARGET port_skew_core_clk_ps 23.5 50 PASS
   TARGET ir_drop_VDD_pct_at_1.25x 1.44 3.0 PASS
   TARGET ir_drop_VSS_pct_at_1.25x 1.52 3.0 PASS

The clock report on the same layout (``make pnr-clock-report-final``) gives the figures of the
specification's section Clock distribution:

.. code-block:: text

   CLOCK slow tree: 418 buffers and inverters (of which 20 for SRAMs), 39 clock gates
   CLOCK slow clk registers 12649: insertion min 271.9 median 280.9 max 298.5 mean 282.2, spread 26.7
   CLOCK slow clk port registers 1255: farthest 12.1 from the mean of all
   CLOCK slow SRAM clocks 10: min 203.7 median 226.7 max 241.1 mean 224.0
   CLOCK fast clk registers 12649: insertion min 164.5 median 173.3 max 188.3 mean 174.1, spread 23.8
   CLOCK fast SRAM clocks 10: min 129.3 median 150.3 max 156.4 mean 147.0

The IR report of ``make ir-report`` at 1.25 times the workload was not run on this layout;
the figures above are sign-off's drop at the workload's power and the target check's own
estimate at 1.25 times.
