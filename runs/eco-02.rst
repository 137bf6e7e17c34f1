=======================================================================
eco-02: metal-only rehearsal on the layout of release 1.3, not released
=======================================================================

Run eco-01 rehearsed the metal-only ECO on the layout of commit 3e6f181, trial S0 of run
setup-02, which is not the released layout. This run makes the same rehearsal on the layout
of release 1.3 (run final-10): a checkout of commit 0645541 whose build folder held copies of
that layout's final views (routed DEF with the SHA-256 of final-10's, d9d46c75abb2...), with
the stage and sign-off of eco-01 unchanged::

   make eco-rtl eco-synth
   make -o build/pnr/eco.odb -o build/pnr/final.odb eco-rehearsal PNR_THREADS=4
   signoff run signoff/wpm-eco.toml --only logic,timing,routing,decks -j 4 --out /var/cache/wpm-eco2/signoff-eco

The ECO sets REVISION = 8'h02 and STATUS_ERROR_SUMMARY = 1 (eco/parameters). Release 1.3
itself keeps revision 0x01 with the summary off.

Change
======

Synthesis gave release 1.3 and trial S0 the same netlist, so the stage found the same nets
and took the same spares as in eco-01: the partner ties of revision bits 0 and 1, and the
OAI22, a NOR2 and an inverter of island register_1, 47.3 um of spans from the island to the
load gate, the decode and the two flags. From the stage's changes.txt:

.. code-block:: text

   Revision bit 0: u_regs.g_revision\[0\].u_bit._3_/A now reads spare_revision_0 (u_regs.g_revision\[0\].u_bit._1_).
   Revision bit 1: u_regs.g_revision\[1\].u_bit._3_/A now reads spare_revision_1 (u_regs.g_revision\[1\].u_bit._1_).
   43 nets follow the address register alone; 2 decode the STATUS address: {_026099_ 0} {net5949 0}.
   The read data of u_regs.rdata_core\[1\]$_DFFE_PP_ enters _093067_/A3 on _049480_, true.
   Island register_1 with decode _026099_ (low), 47.3 um of spans from the island.
   Nets routed again (11): _011456_, _011459_, _026099_, _049480_, eco_status_error_summary, eco_status_read,
     eco_status_read_n, spare_register_1_low_0, spare_register_1_low_1, u_regs.g_revision\[0\].u_bit._1_,
     u_regs.g_revision\[1\].u_bit._1_
     _093067_/A3 setup at slow: slack 369.0 to u_regs.rdata_core[1]$_DFFE_PP_/D
     _093067_/A3 hold at fast: slack 67.4 to u_regs.rdata_core[1]$_DFFE_PP_/D
     spare_register_1_oai22/A2 setup at slow: slack 665.1 to u_regs.rdata_core[1]$_DFFE_PP_/D
     spare_register_1_oai22/A2 hold at fast: slack 77.5 to u_regs.rdata_core[1]$_DFFE_PP_/D
     spare_register_1_oai22/B2 setup at slow: slack 675.7 to u_regs.rdata_core[1]$_DFFE_PP_/D
     spare_register_1_oai22/B2 hold at fast: slack 81.9 to u_regs.rdata_core[1]$_DFFE_PP_/D
   The metal change took 24 s.

The stage took 86 s from the final database to the views (24 s for the change, the routing
and the timing above, 22 s for the final report and 30 s for the GDS merge), on a machine
that was running a whole sign-off and DRC draws beside it.

Sign-off
========

The sign-off of the four groups was killed twice by the machine's memory limit while it
ran beside the whole sign-off and the release run of release 1.3 (the kernel's ``Out of
memory: Killed process`` for the sign-off's own process), the first time after 42 minutes and
the second, into /var/cache/wpm-eco2/signoff-eco2, after 40 minutes, when these twelve checks
had passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 124 s
   PASS  structure    7 of 7 items passed, 135 s
   PASS  crossings    7 of 7 items passed, 412 s
   PASS  frozen       10 of 10 items passed, 652 s
   PASS  equiv        6 of 6 items passed, 899 s
   PASS  lvs          7 of 7 items passed, 986 s
   PASS  rtl          6 of 6 items passed, 1065 s
   PASS  electrical   13 of 13 items passed, 1827 s
   PASS  parasitics   3 of 3 items passed, 1830 s
   PASS  slack        36 of 36 items passed, 1836 s
   PASS  corners      11 of 11 items passed, 1837 s
   PASS  routing      6 of 6 items passed, 1903 s

The checks that had not run, with frozen again for its figures, then ran on their own
(``--only frozen,exceptions,clocks,constrained,sdc,drc -j 4 --out
/var/cache/wpm-eco2/signoff-eco3``) and passed:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 306 s
   PASS  exceptions   3 of 3 items passed, 2194 s
   PASS  constrained  19 of 19 items passed, 2195 s
   PASS  clocks       16 of 16 items passed, 2196 s
   PASS  sdc          21 of 21 items passed, 2197 s
   PASS  drc          3 of 3 items passed, 2546 s
   SIGNOFF PARTIAL wpm-eco (not signed off): 6 passed; not run: lock, design, bench, ... (the rest)

Together the two runs passed all 17 checks of the four groups, the same as eco-01, but no
single run held them all, and the killed run wrote no report. A third run, below, holds all
17 checks in one report. Frozen figures: cells_added
2, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 11, with 0 changes in
ports, clock tree, base layers, pins, pin order, outline and the grid's layers V7 to M9. As
in eco-01, the two added and two removed cells are the revision ties that changed roles.
equiv proved the routed netlist equal to the ECO's synthesized netlist, and rtl matched it to
the RTL copy with REVISION = 8'h02 and STATUS_ERROR_SUMMARY = 1. Sign-off's slack check passed
at every corner and mode; its figures were lost with the killed run's report. The DRC
deck's default 98 windows again held none of the ECO's wires, which lie in the two western
columns of windows at about 49 um from the south edge; the run below drew windows that do.

One sign-off run of the four groups
===================================

At commit f1f99e5, with nothing else on the machine but the last DRC draw of run drc-03 for
its first three minutes, the four groups ran again in one run on the same rehearsal folder,
with the DRC seed whose windows on the release layout held the ECO's new wires (seed 5):
``signoff run signoff/wpm-eco.toml --only logic,timing,routing,decks --seed 5 -j 6 --out
/var/cache/wpm-eco2/signoff-eco4``. The files that it reads (sign-off's configurations,
constraints, testbench, models, RTL and the ECO's parameters) are the same at f1f99e5 as at
0645541. It took 33 min 45 s, and its own process held at most 9.4 GB:

.. code-block:: text

   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  crossings    7 of 7 items passed, 184 s
   PASS  frozen       10 of 10 items passed, 344 s
   PASS  parasitics   3 of 3 items passed, 395 s
   PASS  equiv        6 of 6 items passed, 396 s
   PASS  electrical   13 of 13 items passed, 396 s
   PASS  slack        36 of 36 items passed, 403 s
   PASS  corners      11 of 11 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 537 s
   PASS  rtl          6 of 6 items passed, 608 s
   PASS  routing      6 of 6 items passed, 1024 s
   PASS  exceptions   3 of 3 items passed, 1958 s
   PASS  constrained  19 of 19 items passed, 1958 s
   PASS  clocks       16 of 16 items passed, 1958 s
   PASS  sdc          21 of 21 items passed, 1960 s
   PASS  drc          3 of 3 items passed, 2018 s
   SIGNOFF PARTIAL wpm-eco (not signed off): 17 passed; not run: lock, design, bench, coverage, mutants, gatesim, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

From its report: cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0,
nets_rerouted 11; router_violations 0, drc_violations 0 (62,134 markers in the rules that
stock blocks break too, not judged); setup slack +141.7 ps at SS and hold slack +13.0 ps at
FF in both modes, equal to release 1.3's (run final-10), since the ECO's paths, at +369.0 ps
and +67.4 ps, are not the worst; clock skew 20.4 ps and port skew 13.2 ps. Its 98 DRC
windows include columns 0 and 1 of row 5 of the die's grid of windows (rows counted from the
south), which hold every new wire of the ECO (the nets eco_status_error_summary,
eco_status_read, eco_status_read_n, the two spare tie nets and the two revision nets, read
from the rehearsal's DEF) and parts of the four rerouted nets of the function, whose other
parts lie in windows (1,2), (0,3), (1,3), (0,4), (1,4), (2,4) and (5,4), as (column, row);
of those the run drew (1,2) alone. A draw with seed 5 on
its own (``--only drc --seed 5 -j 3``) had passed on the same windows before, in 32 minutes.

Not checked
===========

The locked testbench was not run on the ECO netlist, since its reference model holds the
release's ID (0x5750_4D01) and a STATUS bit 1 of 0, so the function rests on the equiv and
rtl proofs, as in eco-01. The function and layout groups (bench, gate simulation,
placement, grid, antenna, power and IR drop) were not run.
