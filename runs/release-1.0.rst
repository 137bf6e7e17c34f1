==============================
release-1.0: the release run
==============================

Release 1.0 is the layout of run final-03. Commit 16c5cfd was cloned into an empty folder
with an empty build folder, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt every result
from the RTL to GDS and the hand-off views, ran the whole sign-off (SIGNOFF PASS, 27 checks)
and the project's own checks, and exited with code 0 after 49 minutes 44 seconds (run
final-03). ``signoff run signoff/wpm.toml --release`` then ran on that same build, with the
figures just recorded, for 40 minutes 29 seconds, and every release bar passed.

.. code-block:: text

   signoff 1.6d: wpm (block, asap7)
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  placement    4 of 4 items passed, 72 s
   PASS  bench        16 of 16 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 313 s
   PASS  coverage     3 of 3 items passed, 369 s
   PASS  electrical   13 of 13 items passed, 460 s
   PASS  slack        36 of 36 items passed, 470 s
   PASS  lvs          7 of 7 items passed, 610 s
   PASS  gatesim      24 of 24 items passed, 853 s
   PASS  ir           2 of 2 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 1344 s
   PASS  drc          3 of 3 items passed, 1360 s
   PASS  clocks       16 of 16 items passed, 2420 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

No item failed. The record check compared the release run's main figures with those that
final-03 had just written, and all 20 lay within their bounds, so the two runs agree. The
lock check had no locked folder beside the clone to compare; in the working checkout the
limits file equals the locked one.

The project's own pending list still holds one row, the placed cell count (67,424 against
the planned 50,000), which is the project's own key and not one of sign-off's checks. The
release commit differs from commit 16c5cfd only in documents, run records (runs/signoff.csv
included), the text of that pending row and flow/drc_windows.py, which counts the DRC
windows of sign-off's draws; none of them is read by the build, so the released RTL,
constraints, scripts and settings are those that were built and signed off.
