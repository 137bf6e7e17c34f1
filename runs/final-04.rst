======================================================
final-04: release 1.1 rebuilt, SIGNOFF PASS with lock
======================================================

Commit 775fd25 was cloned into an empty folder beside the locked limits, laid out as CI's
checkout is, with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt
it from the RTL to GDS and the hand-off views, shifted the scan chains, ran the whole
sign-off and then the project's own checks. It took 68 minutes 23 seconds and ended with
exit code 0. The sign-off itself began 6 minutes in and took 62 minutes, of which the last
12 were the faults, which start once every other check has ended.

The layout is that of release 1.0 (run final-03, whose picture stands for this one). The
routed DEF is byte-identical to release 1.0's, and the GDS differs only inside its library
and structure header records, which carry the dates. Every figure below equals final-03's.

.. code-block:: text

   signoff 1.6d: wpm (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  rebuilt      6 of 6 items passed, 14 s
   PASS  bench        16 of 16 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 402 s
   PASS  slack        36 of 36 items passed, 567 s
   PASS  gatesim      24 of 24 items passed, 675 s
   PASS  routing      6 of 6 items passed, 1180 s
   PASS  mutants      2 of 2 items passed, 1272 s
   PASS  ir           2 of 2 items passed, 1460 s
   PASS  drc          3 of 3 items passed, 1534 s
           note: the deck ran on 98 of the die's 490 windows; --seed draws others
   PASS  clocks       16 of 16 items passed, 2618 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 730 s
           note: 2 faults are planted only at a release
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wpm: 30 passed; not applicable: frozen, antenna, levels, record

The lock check compared the locked limits and passed. The rebuilt check compared the six
committed views (LEF, Liberty at SS, TT and FF, SDC of both modes) with the ones just built
and found them equal. Mutants read 30 of 30 and 20 of 20: mutant 10, which holds tracker
group 5's clock gate open in the functional mode, now fails the testbench's clock gate
check. The faults check planted the thirteen faults that run in every whole sign-off (run
faults-01) and caught each; the ir and routing faults wait for the release run. The figures
written to runs/signoff.csv equal those of final-03, so the file did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-04
   * - Setup slack, func, SS / FF; shift, SS
     - +154.7 / +322.9 ps; +263.5 ps
   * - Hold slack, FF / SS
     - +12.1 / +29.9 ps
   * - core_clk latency, skew, port skew (SS); clock slew
     - 253 ps, 35.3 ps, 22.6 ps; 42.5 ps
   * - Synthesized cells, placed cells
     - 59,417, 67,424
   * - Cell area, utilization (sign-off, taps included)
     - 10,108 um2, 49.3%
   * - Power of the workload (typical corner), SRAMs, clock
     - 60.2 mW, 37.7 mW, 5.1 mW
   * - Static drop at that power (sign-off)
     - 1.00%
   * - Router violations, DRC, wire length
     - 0, 0, 548,766 um
   * - Coverage, mutants
     - 99.8%, 99.6%; 30 of 30, 20 of 20

The project's own checks after the sign-off passed: the scan shift (``SCAN PASS: 16
chains``), the four-state control outputs, equivalence of the routed netlist with the RTL
(equivalent, with ``scan_en`` held at 0), the target check and the
floorplan and scan check on the routed design, which also rejected its copy with a wire on
M8. The target check still reports the placed cell count as a miss (67,424 against 50,000),
which signoff/pending lists.

The DRC deck ran on 98 of the 490 windows of its default draw, as in every whole run; run
drc-01 counts the windows that eight draws covered.

This run's build folder was lost while the release run on it was still running, so that
run has no result. Run final-05 rebuilt the same commit in the same way, and the release
run (run release-1.1) used that build.
