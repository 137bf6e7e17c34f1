====================================================
drc-04: DRC draws by seed on release 1.4's layout
====================================================

Sign-off's DRC deck runs on 98 of the die's 490 windows a draw. On the build of run final-11
(commit 8b0e0c3), ``signoff run signoff/wpm.toml --only drc --seed N -j 3`` ran for seeds 1
to 3, side by side and beside the release run, each with its own output folder outside the
project. Each took 23 minutes and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1386 s    (seed 1)
   PASS  drc          3 of 3 items passed, 1397 s    (seed 2)
   PASS  drc          3 of 3 items passed, 1371 s    (seed 3)

``flow/drc_windows.py`` counted the windows of the whole sign-off's draw and the three seeds:

.. code-block:: text

   final-11: 98 windows, 98 not seen before
   seed 1: 98 windows, 52 not seen before
   seed 2: 98 windows, 29 not seen before
   seed 3: 98 windows, 27 not seen before
   checked 206 of 490 windows, 284 not checked

All 206 windows are clean. Release 1.3's layout had 364 windows checked over 34 draws by seed
(run drc-03), and no further draws were made on release 1.4's layout, so 284 of its windows
are unchecked by the deck. The router reported no violations on the whole layout (run
final-11).
