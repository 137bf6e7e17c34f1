=========================================================
final-05: release 1.1 rebuilt again for its release run
=========================================================

Run final-04 rebuilt commit 775fd25 from a clean clone and signed it off, but its build
folder was lost while ``signoff run --release`` was running on it, before that run had
ended, so the release run had no result. The same was done again: commit 775fd25 was
cloned into an empty folder beside the locked limits, laid out as CI's checkout is, with an
empty build folder and an empty home folder, and ``make signoff SIGNOFF_ARGS=--record``
rebuilt it from the RTL to GDS and the hand-off views, shifted the scan chains, ran the
whole sign-off and then the project's own checks. It took 66 minutes 9 seconds and ended
with exit code 0. The rebuild and the scan shift took the first 10 minutes, and the
sign-off 55. The release run on this build is run release-1.1.

The layout is that of release 1.0 (run final-03, whose picture stands for this one). The
LEF, the Liberty models, the SDC, the routed netlist and the three SPEF files have the same
SHA-256 as those of final-04 (the checksums are in run release-1.1); the GDS differs, since
its header records carry the date. Every figure below equals final-04's and final-03's.

.. code-block:: text

   signoff 1.6d: wpm (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 13 s
   PASS  design       14 of 14 items passed, 13 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 99 s
   PASS  size         2 of 2 items passed, 107 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  grid         7 of 7 items passed, 137 s
   PASS  bench        16 of 16 items passed, 138 s
   PASS  macros       11 of 11 items passed, 165 s
   PASS  crossings    7 of 7 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  equiv        6 of 6 items passed, 344 s
   PASS  electrical   13 of 13 items passed, 499 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  slack        36 of 36 items passed, 512 s
   PASS  corners      11 of 11 items passed, 515 s
   PASS  rtl          6 of 6 items passed, 546 s
   PASS  gatesim      24 of 24 items passed, 608 s
           note: simulated by the project's own models: ICGx1_ASAP7_75t_R
   PASS  lvs          7 of 7 items passed, 715 s
   PASS  routing      6 of 6 items passed, 1224 s
   PASS  power        4 of 4 items passed, 1267 s
   PASS  mutants      2 of 2 items passed, 1531 s
   PASS  drc          3 of 3 items passed, 1586 s
           note: the deck ran on 98 of the die's 490 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1601 s
   PASS  exceptions   3 of 3 items passed, 2655 s
   PASS  clocks       16 of 16 items passed, 2656 s
   PASS  constrained  19 of 19 items passed, 2656 s
   PASS  sdc          21 of 21 items passed, 2663 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 642 s
           note: 2 faults are planted only at a release
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wpm: 30 passed; not applicable: frozen, antenna, levels, record

Most of the sign-off's notes are left out above; they are those of final-04. The lock
check compared the locked limits and passed; the rebuilt check found the six committed
views equal to the ones just built; mutants read 30 of 30 and 20 of 20; the faults check
planted the thirteen faults that run in every whole sign-off and caught each. The 18
figures written to runs/signoff.csv equal those of final-04, so the file did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-05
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
   * - Timed endpoints, exceptions, excepted endpoints
     - 58,984, 8, 1,548
   * - Line rate, pull latency (bench)
     - 1.000, 7 cycles

The project's own checks passed: the scan shift before the sign-off (``SCAN PASS: 16
chains``), the four-state control outputs (``XSTATE PASS: 6 control outputs known``),
equivalence of the routed netlist with the RTL (equivalent, with ``scan_en`` held at 0),
the target check, and the floorplan and scan check on the routed design, which also
rejected its copy with a signal wire on M8. The target check reports the placed cell count
as a miss (67,424 against 50,000), which signoff/pending lists, and every other target as
met: utilization 48.9%, SLVT share 10.6%, port skew 25.5 ps on core_clk and 6.7 ps on
reg_clk, and its own drop estimate at 1.25 times 98.2 mW of 1.52% on VDD and 1.47% on VSS.
