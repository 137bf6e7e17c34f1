==================================================================
final-07: release 1.2 candidate, whole sign-off from a clean clone
==================================================================

Commit ba11c80 was cloned into an empty folder beside the locked limits, laid out as CI's
checkout is, with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt
it from the RTL to GDS and the hand-off views, shifted the scan chains, ran the whole
sign-off and then the project's own checks. It took 68 minutes 9 seconds and ended with
exit code 0. It repeats run final-06 with the testbench kept at twelve runs; the layout is
that of final-06 and of trial L6 in run cells-03 (the same synthesized netlist and routed
DEF, by SHA-256). The release run with the release bars has not been made on this build.

.. image:: final-07.png
   :width: 100%

The write slots now fill the slices' channels beside the SRAMs that they write, the tracker
fills the middle of the control region, and the pull scheduler and completion lie at its
edges toward their pins, as in release 1.1.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 5 s
   PASS  rebuilt      6 of 6 items passed, 12 s
   PASS  design       14 of 14 items passed, 13 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 98 s
   PASS  size         2 of 2 items passed, 115 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  bench        16 of 16 items passed, 176 s
   PASS  macros       11 of 11 items passed, 212 s
   PASS  crossings    7 of 7 items passed, 367 s
   PASS  equiv        6 of 6 items passed, 406 s
   PASS  coverage     3 of 3 items passed, 465 s
   PASS  parasitics   3 of 3 items passed, 594 s
   PASS  electrical   13 of 13 items passed, 595 s
   PASS  slack        36 of 36 items passed, 604 s
   PASS  corners      11 of 11 items passed, 609 s
   PASS  rtl          6 of 6 items passed, 638 s
   PASS  gatesim      24 of 24 items passed, 649 s
           note: simulated by the project's own models: ICGx1_ASAP7_75t_R
   PASS  lvs          7 of 7 items passed, 837 s
   PASS  power        4 of 4 items passed, 1156 s
   PASS  routing      6 of 6 items passed, 1410 s
   PASS  mutants      2 of 2 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 1589 s
   PASS  drc          3 of 3 items passed, 1727 s
           note: the deck ran on 98 of the die's 490 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 2688 s
   PASS  constrained  19 of 19 items passed, 2689 s
   PASS  clocks       16 of 16 items passed, 2689 s
   PASS  sdc          21 of 21 items passed, 2691 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 820 s
           note: 2 faults are planted only at a release
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wpm: 30 passed; not applicable: frozen, antenna, levels, record

The lock check compared the locked limits and the locked testbench and passed; the
rebuilt check found the six committed views equal to the ones just built; mutants read 30
of 30 and 20 of 20; the faults check planted the thirteen faults that run in every whole
sign-off and caught each. runs/signoff.csv holds the 18 figures that this run wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (final-05)
     - final-07
   * - Setup slack, func, SS / FF; shift, SS
     - +154.7 / +322.9 ps; +263.5 ps
     - +66.0 / +266.7 ps; +293.0 ps
   * - Hold slack, FF / SS
     - +12.1 / +29.9 ps
     - +10.8 / +23.1 ps
   * - core_clk latency, skew, port skew (SS); clock slew
     - 253 ps, 35.3 ps, 22.6 ps; 42.5 ps
     - 275 ps, 25.4 ps, 16.2 ps; 36.8 ps
   * - Registers, synthesized cells, placed cells
     - 13,774, 59,417, 67,424
     - 12,686, 56,328, 62,237
   * - Cell area, utilization (sign-off, taps included)
     - 10,108 um2, 49.3%
     - 9,390 um2, 47.7%
   * - Power of the workload (typical corner), SRAMs, clock
     - 60.2 mW, 37.7 mW, 5.1 mW
     - 57.9 mW, 37.7 mW, 4.5 mW
   * - Static drop at that power (sign-off)
     - 1.00%
     - 1.13%
   * - Router violations, DRC, wire length
     - 0, 0, 548,766 um
     - 0, 0, 508,009 um
   * - Coverage, mutants
     - 99.8%, 99.6%; 30 of 30, 20 of 20
     - 99.8%, 99.6%; 30 of 30, 20 of 20
   * - Timed endpoints, exceptions, excepted endpoints
     - 58,984, 8, 1,548
     - 54,632, 8, 1,548
   * - Line rate, pull latency (bench)
     - 1.000, 7 cycles
     - 1.000, 7 cycles

The project's own checks passed: the scan shift before the sign-off (``SCAN PASS: 16
chains``), the four-state control outputs (``XSTATE PASS: 6 control outputs known``),
equivalence of the routed netlist with the RTL (equivalent, with ``scan_en`` held at 0),
the target check, and the floorplan and scan check on the routed design, which also
rejected its copy with a signal wire on M8. The target check reports the placed cell count
as a miss (62,237 against 50,000), which signoff/pending lists, and every other target as
met: utilization 47.4%, SLVT share 4.1%, port skew 28.4 ps on core_clk and 6.0 ps on
reg_clk, and its own drop estimate at 1.25 times the power of 1.40% on VDD and 1.43% on VSS.

Margins against release 1.1
===========================

Setup at SS fell from +154.7 ps to +66.0 ps. The four worst paths end in the lanes' read
outs: a lane's effect or an entry's state through the entries' completion logic, the lane's
repeat or ready code and its reduction, into the scheduler's push stage
(``u_sched.stage_ready``, +66.0 ps) and the register block's error log
(``u_regs.error_valid``, +67.7 ps); the fifth enters the completion queue (+83.7 ps). With
the codes, repeat and ready are decoded after the completion reduction, so these paths now
pass through the completion logic. The trial without the codes (L5 in run cells-03) read
only 2.7 ps better than this layout by the router's extraction, with its worst paths on the
allocate port's status and the SRAM address, and placed 1,410 more cells, so the codes were
kept. In the trial sign-off of L4, ``d2h_ready`` through the queue count was the worst path
(+39.4 ps) and into the read pointer's copies the third (+80.0 ps); the count no longer
waits on ``d2h_ready``. No single change was found that accounts for the rest of the loss,
and the paths were not analysed further in this release.

Hold at FF fell from +12.1 ps to +10.8 ps, within the layout's 13 ps margin less the few
picoseconds by which sign-off reads below the router's extraction. The static drop at 1.25
times the workload rose from 1.43% to 1.65% on VDD at the typical corner (run ir-04), at a
clock buffer in slice 0's channel, where the write slots now switch; sign-off's own drop at
the workload's power rose from 1.00% to 1.13%.

The outline is that of release 1.0. At the floorplan the synthesized cell area with scan
flops (8,965 um2) and the SRAMs fill 46.5% of the core, against 48.0% in release 1.1, and
routed 47.4% (47.7% with the tap cells).

The clock report (``make pnr-clock-report-final``, on the trial build L6 with the same routed
layout) gives the figures of the specification's section Clock distribution:

.. code-block:: text

   CLOCK slow clk registers 12610: insertion min 287.5 median 295.9 max 315.9 mean 297.5, spread 28.4
   CLOCK slow clk port registers 1259: farthest 17.6 from the mean of all
   CLOCK slow SRAM clocks 10: min 213.5 median 227.3 max 236.2 mean 225.9
   CLOCK fast clk registers 12610: insertion min 168.8 median 177.4 max 192.3 mean 178.7, spread 23.6
   CLOCK fast clk port registers 1259: farthest 13.6 from the mean of all
   CLOCK fast SRAM clocks 10: min 133.9 median 143.1 max 147.0 mean 141.5
