==================================================================
final-12: the bank turns fault in a whole sign-off
==================================================================

Commit 4ee4a64 was cloned into an empty folder beside the locked limits, laid out as CI's
checkout is, with an empty build folder, and ``make signoff`` rebuilt it from the RTL to GDS
and the hand-off views, shifted the scan chains, ran the whole sign-off and then the
project's own checks. It ended with ``SIGNOFF PASS wpm: 31 passed`` and exit code 0 after
53 minutes 56 seconds, alone on the machine.

The commit adds the bank turns check and its fault (run turns-01) to release 1.4 and changes
no RTL. The synthesized netlist (5ab2feeeb03d...) and the routed DEF (1f1af787cb00...) have
the same SHA-256 as those of final-11, and the run was made without ``--record``, so the
record check compared its figures with runs/signoff.csv and found all 20 within bounds.

.. image:: final-12.png
   :width: 100%

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  bench        16 of 16 items passed, 104 s
   PASS  mutants      2 of 2 items passed, 603 s
   PASS  slack        36 of 36 items passed, 291 s
   PASS  faults       17 of 17 items passed, 1679 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wpm: 31 passed; not applicable: frozen, antenna, levels

The seventeenth fault was planted in a copy and failed ``make bench-turns``, and the other 16
were caught as in final-11:

.. code-block:: text

   turn_flag_frozen_in_conflict  pass  the command exited with 2 and printed 'one side went two cycles in a row without a transfer'

Setup slack reads +119.8 ps at SS and hold slack +15.9 ps at FF, as in final-11.

The project's own checks passed: the scan shift (``SCAN PASS: 16 chains``), the four-state
control outputs (``XSTATE PASS: 6 control outputs known``), equivalence of the routed
netlist with the RTL, the target check with its figures equal to final-11's (the placed cell
count of 64,893 against 50,000 is still the one miss, listed in signoff/pending), and the
floorplan and scan check on the routed design with its bad copy rejected.

Not run: the release bars (``--release``) and DRC draws by seed on this build, since the
layout is final-11's byte for byte.
