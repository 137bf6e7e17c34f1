============================================================
final-06: release 1.2 candidate, refused by the design check
============================================================

Commit 0405bb0 was cloned into an empty folder beside the locked limits, laid out as CI's
checkout is, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt it from the RTL to GDS and
the views and ran the whole sign-off. It took 66 minutes 48 seconds and ended with
``SIGNOFF FAIL`` (exit code 2): 29 checks passed and one failed.

.. code-block:: text

   FAIL  design       13 of 14 items passed, 13 s
           fail bench/runs: 13 runs (at most 12)
   PASS  bench        ...
   PASS  mutants      2 of 2 items passed, 1340 s
   PASS  faults       13 of 13 items passed, 908 s
   SIGNOFF FAIL wpm (not signed off): 29 passed; failed: design; not applicable: frozen, antenna, levels, record

The testbench had been given a thirteenth run, for the case that completes every index on
each lane with ERROR status (commit 64f7664), and sign-off allows a testbench at most twelve
runs. The earlier checks of that case had run the bench check alone, without the design check.
Commit ba11c80 keeps twelve runs: the cases run plays a list of its own in tests/cases, which
holds the locked list's cases and the new one, and the faults that the cases run catches name
it. The rerun is run final-07.

Every other check passed, with the layout of trial L6 in run cells-03 (the same synthesized
netlist and routed DEF, by SHA-256). Its timing read a setup slack of +66.0 ps at SS and
+266.7 ps at FF in the functional mode, +293.0 ps in shift at SS, and a hold slack of
+10.8 ps at FF and +23.1 ps at SS. Mutants gave no survivor, so the new case catches the one
that run cells-03's trial sign-off had left. The build folder was emptied for the rerun, so
the reports of this run are not kept beyond the lines above.
