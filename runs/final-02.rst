=======================================
final-02: routed design, SIGNOFF PASS
=======================================

The frozen RTL of commit 8ab069d on the frozen outline, with the grid's via stacks limited
to four rows and columns of cuts (final-01's M6 and M7 width faults), was taken from
synthesis to GDS in 4.5 minutes on 8 threads and signed off whole in both modes at SS, TT
and FF, with the figures recorded in runs/signoff.csv.

.. image:: final-02.png
   :width: 100%

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 98 of the die's 490 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS wpm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +58.6 / +196.4 / +258.2 ps
   * - Setup slack, shift, SS
     - +270.0 ps
   * - Hold slack, FF / SS
     - +10.9 / +27.9 ps
   * - core_clk latency, skew, port skew (SS)
     - 325 ps, 18.9 ps, 12.0 ps; clock slew 33.5 ps at TT
   * - Placed cells
     - 77,325 (60,161 synthesized; layout added 11,424 hold buffers, 5,582 rebuilt gates,
       3,808 repair buffers, 1,349 port buffers and 570 clock buffers, and removed 5,569)
   * - Utilization
     - 48.0% at the floorplan, 50.7% routed
   * - Power of the workload (typical corner)
     - 61.4 mW, of which 37.7 mW in the SRAMs
   * - Static drop at that power, fed at the 20 bumps
     - 0.89% (6.2 mV), so about 1.1% at 1.25 times the load
   * - Router violations, DRC, wire length
     - 0, 0, 508,848 um on M2 to M7
   * - Coverage, mutants
     - lines 99.8%, branches 99.6%; 30 of 30 and 20 of 20 caught

The worst setup path at SS runs from the lane 1 decode register into a tracker group's
completion register (u_decode.lane1_effect[18] to u_tracker.lane1_found[3], +58.6 ps);
final-01 had +115.6 ps on the same RTL, the difference coming from placement and the changed
via stacks. The worst hold paths are scan hops at FF (+10.9 ps).

The project's own checks on this layout, run by make signoff:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift simulation through all 16 chains (13,774 registers)
     - SCAN PASS
   * - Four-state simulation of the final netlist
     - XSTATE PASS, the six control outputs known in 160 samples after reset
   * - Equivalence of the final netlist with the RTL (scan_en held at 0)
     - EQUIVALENT
   * - Die aspect, pin edges, SLVT share (2.0%), port skew (23.2 and 12.4 ps)
     - PASS
   * - IR estimate at 1.25 times the load (the flow's analysis, 120 feed points a rail)
     - 1.47% VDD, 1.32% VSS, PASS against 3%
   * - Placed cells against 50,000
     - 77,325, MISS (open in signoff/pending)

A second draw of the deck's windows (``--only drc --seed 2``, another 98 windows) also
passed with no marker outside the rules that stock blocks break. The rest of the die's 490
windows were not checked by the deck; the grid's widest M6 and M7 shapes were measured over
the whole floorplan at 0.544 and 0.266 um. Figures that rest on the SRAMs' typical-only
Liberty are estimates.
