==================================================
release-1.4: the release bars on final-11's build
==================================================

Release 1.4 is commit 8b0e0c3. Run final-11 rebuilt it from a clean clone beside the locked
limits with ``make signoff SIGNOFF_ARGS=--record`` and signed it off (SIGNOFF PASS, 30 checks,
exit code 0). ``signoff run signoff/wpm.toml --release --out build/signoff/release`` then ran
in that clone on that same build, with the figures just recorded, and ended with exit code 0
after 46 minutes 59 seconds, beside three DRC draws of run drc-04 and a local CI run.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 4 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  drc          3 of 3 items passed, 862 s
   PASS  faults       16 of 16 items passed, 1496 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wpm: 31 passed; not applicable: frozen, antenna, levels

Every check of final-11 passed again, the 20 recorded figures matched runs/signoff.csv, and
the verdict is SIGNOFF PASS. signoff/pending still lists the placed cell count (64,893
against about 50,000).
