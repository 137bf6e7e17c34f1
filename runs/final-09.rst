==============================================================
final-09: release 1.1 rebuilt from its commit, whole sign-off
==============================================================

Release 1.2 changed the RTL, the flow and the make include, so release 1.1 was rebuilt from
its own commit to show that it still builds. Commit 775fd25 was cloned into an empty folder
beside the locked limits, laid out as CI's checkout is, with an empty build folder, and
``make signoff`` (without ``--record``, so that the record check compares this build's
figures with those that release 1.1 recorded) rebuilt it from the RTL to GDS and the
hand-off views, shifted the scan chains, ran the whole sign-off and then the project's own
checks. It took 31 minutes 1 second, beside run final-08's DRC draws, and ended with exit
code 0.

.. image:: final-03.png
   :width: 100%

Release 1.1's layout is that of release 1.0 (run final-03), whose picture is shown; this
run drew none of its own.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 4 s
   PASS  rebuilt      6 of 6 items passed, 7 s
   PASS  design       14 of 14 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  bench        16 of 16 items passed, 89 s
   PASS  macros       11 of 11 items passed, 113 s
   PASS  crossings    7 of 7 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  electrical   13 of 13 items passed, 267 s
   PASS  parasitics   3 of 3 items passed, 270 s
   PASS  slack        36 of 36 items passed, 276 s
   PASS  corners      11 of 11 items passed, 276 s
   PASS  rtl          6 of 6 items passed, 283 s
   PASS  gatesim      24 of 24 items passed, 319 s
   PASS  lvs          7 of 7 items passed, 354 s
   PASS  routing      6 of 6 items passed, 539 s
   PASS  power        4 of 4 items passed, 612 s
   PASS  mutants      2 of 2 items passed, 746 s
   PASS  drc          3 of 3 items passed, 763 s
   PASS  ir           2 of 2 items passed, 782 s
   PASS  constrained  19 of 19 items passed, 1243 s
   PASS  exceptions   3 of 3 items passed, 1243 s
   PASS  clocks       16 of 16 items passed, 1243 s
   PASS  sdc          21 of 21 items passed, 1244 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 331 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wpm: 31 passed; not applicable: frozen, antenna, levels

Notes of sign-off are left out above. The lock check found 0 of 38 locked files missing or
changed, so the locked testbench is release 1.1's own. The rebuilt check found the six views
committed at 775fd25 equal to those just built, the record check found its 20 figures
within their bounds of release 1.1's (setup +154.7 ps at SS, hold +12.1 ps at FF, 59,417
synthesized cells among them), and mutants read 30 of 30 and 20 of 20. Only the thirteen
faults of every whole sign-off were planted; the release bars were not run on this build.

The routed netlist (SHA-256 8b8c44afed03...779c) and the three SPEF files of the hand-off
views have the checksums that run release-1.1 lists. The GDS has another
(67cca859fa6d...25b9), as final-04's had; its library header carries the date of writing
(22 December 2026, 02:02:30), so its checksum differs from any earlier one. It was not
compared with an earlier GDS record by record, since none of release 1.1's is kept.

The project's own checks passed: ``SCAN PASS: 16 chains``, ``XSTATE PASS``, equivalence of
the routed netlist with the RTL at scan_en = 0 (equivalent), the floorplan check and its
rejection of the copy with a signal wire on M8, and the targets, where only placed_cells
missed (67,424 against 50,000), as in release 1.1.
