=======================================================================
final-08: release 1.2, whole sign-off from a clean clone, rebuilt again
=======================================================================

Run final-07's build of commit ba11c80 was lost with the machine that made it, before the
release run could be made on it. Commit ba11c80 was therefore cloned again into an empty
folder beside the locked limits, laid out as CI's checkout is, with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--record`` rebuilt it from the RTL to GDS and the hand-off
views, shifted the scan chains, ran the whole sign-off and then the project's own checks.
It took 27 minutes 39 seconds on this machine (final-07 took 68 minutes on another) and ended
with exit code 0. The release run (run release-1.2) was then made on this build.

.. image:: final-08.png
   :width: 100%

The rebuild is the same design as final-07's, file for file where it was compared:

* the synthesized netlist has SHA-256 60e48bee31e5...fee4, the routed DEF 1fd8a0b2ac7c...e157,
  both as in final-07 and in trial L6 of run cells-03;
* the 18 figures that this run wrote to runs/signoff.csv are those that final-07 wrote and
  that are committed: the file did not change;
* the six committed views equal those just built (the rebuilt check, and ``cmp`` on each).

The picture is drawn from this build's routed DEF by ``make pnr-final-picture`` and reduced
to 1,200 pixels across, as final-07's was; it shows the same layout (the compressed files
differ by a few bytes).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  design       14 of 14 items passed, 9 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  macros       11 of 11 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  crossings    7 of 7 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 173 s
   PASS  rtl          6 of 6 items passed, 215 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 230 s
   PASS  slack        36 of 36 items passed, 237 s
   PASS  corners      11 of 11 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 293 s
   PASS  gatesim      24 of 24 items passed, 298 s
   PASS  power        4 of 4 items passed, 476 s
   PASS  routing      6 of 6 items passed, 490 s
   PASS  mutants      2 of 2 items passed, 564 s
   PASS  drc          3 of 3 items passed, 593 s
   PASS  ir           2 of 2 items passed, 622 s
   PASS  exceptions   3 of 3 items passed, 973 s
   PASS  constrained  19 of 19 items passed, 973 s
   PASS  clocks       16 of 16 items passed, 973 s
   PASS  sdc          21 of 21 items passed, 974 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 429 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wpm: 30 passed; not applicable: frozen, antenna, levels, record

Notes of sign-off are left out above; they are those of final-07 (the DRC deck, for one,
ran on 98 of the 490 windows and found 59,911 markers in the 15 rules that stock blocks
break too, which it does not judge). The lock check found 0 of 38 locked files missing or
changed; mutants read 30 of 30 and 20 of 20.

The project's own checks after the sign-off passed: ``SCAN PASS: 16 chains`` on the final
netlist, ``XSTATE PASS`` (6 control outputs known in 160 samples), equivalence of the
routed netlist with the RTL at scan_en = 0 (equivalent, with the checker's certificate
accepted), the floorplan check on the final DEF and its rejection of the copy with a signal
wire on M8, and the targets, where only placed_cells missed (62,237 against 50,000; it is
on the pending list). The targets' figures are final-07's: utilization 47.4%, SLVT share
4.1%, port skew 28.4 ps on core_clk and 6.0 ps on reg_clk, and a static drop of 1.40% on
VDD and 1.43% on VSS at 1.25 times the estimated load.
