==================================================
final-01: first routed layout and whole sign-off
==================================================

The RTL of commit 8ab069d was synthesized (60,161 cells, 13,774 flops, 27 clock gates, SLVT
0.7%) and taken through placement, clock tree, global and detailed routing, the ECO and the
GDS merge on the floorplan of place-01. The whole sign-off then ran on the routed GDS in both
modes at SS, TT and FF. The layout took 4.5 minutes on 8 threads and the sign-off 45 minutes.

.. image:: final-01.png
   :width: 100%

Verdict: SIGNOFF FAIL, 26 checks passed; structure, drc and record failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    5 of 7 items passed
           fail constant_output: ... cmp_status[2]
           fail unread_input: 8 unread inputs ...: h2d_header[16], h2d_header[17], h2d_header[30], ...
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 785 of 'Max. vertical width of M6 : 640nm' at (159.60, 28.75) ...
           fail rule/M7.W.2: 70 of 'Max. horizontal width of M7 : 640nm' at (417.98, 41.25) ...
   ERROR record       runs/signoff.csv has no row for wpm: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +115.6 / +219.8 / +270.3 ps
   * - Hold slack, func, FF / SS
     - +9.3 / +30.9 ps
   * - Clock latency and skew (core_clk, SS)
     - 303 ps, 31.8 ps; port skew 17.8 ps
   * - Placed cells (sign-off's count)
     - 79,786
   * - Utilization
     - 51.1% of the 46,503 um2 core
   * - Power of the workload (typical corner)
     - 58.2 mW, of which 34.1 mW in the SRAMs
   * - Static drop at that power
     - 0.74% (5.2 mV), fed at the 20 bumps
   * - Router violations, wire length
     - 0; 531,725 um on M2 to M7, none on M8 or M9
   * - Coverage, mutants
     - lines 99.8%, branches 99.6%; 30 of 30 and 20 of 20 caught

The worst setup paths at SS run from d2h_ready into the registered-ready select copies
(+115.6 ps). The worst crossing bound has 319 ps to spare.

Diagnosis and fixes:

* M6.W.2 and M7.W.2: the grid's via stacks from M5 to M8 took the whole crossing with the
  1.5 um M8 strap, so their M6 landing pads stood 1.46 um tall and their M7 pads over the
  SRAMs 0.89 um wide. The deck ran on 98 of 490 windows; the whole floorplan held 10,089 M6
  and 2,600 M7 shapes over the limit. The stacks are now limited to four rows and columns of
  cuts, which leaves 0.544 um on M6 and 0.266 um on M7 (commit with the grid change).
* structure: RSP_PRE and the reserved header bits are ignored by the specification, and
  status codes 4 to 7 are never produced, so these are listed with their reasons in the
  sign-off configuration.
* record: the next whole run is made with --record.

Also found on the way: the SRAM clock buffers had the same name as their nets, which the
SPEF reader could not tell apart; they are renamed. The floorplan check took a chain end
whose own scan_out sits on its hold loop for a register fed from an input port; it now
counts input ports only.

Not run here: the project's own scan, four-state and target scripts on this layout (they
ran on the layout of the previous RTL; see final-02 for this RTL).
