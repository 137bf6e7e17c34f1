=====================================
synth-01: first synthesis and ENTRIES
=====================================

The full RTL was synthesized flat at the slow corner with LVT cells first and SLVT allowed,
the keep-register policy and same-polarity flops, at three tracker sizes. The cell count
set ENTRIES, as design review finding R9 asks.

.. list-table::
   :header-rows: 1

   * - ENTRIES
     - Cells
     - Flops
     - Clock gates
     - SLVT
     - Area with macros um2
   * - 512
     - 76,173
     - 15,560
     - 29
     - 8.4%
     - 22,805
   * - 448
     - 69,599
     - 14,546
     - 28
     - 7.0%
     - 21,974
   * - 384
     - 62,266
     - 13,532
     - 27
     - 5.2%
     - 21,078

Each tracker entry costs about 109 synthesized cells and 15.8 flops. About 11,600 of the
cells are inverters, mostly on flop outputs, since the scannable flop has only QN.

The projection adds what layout inserts: a buffer at each of 1,388 switching ports, 3,400
to 6,300 SRAM input hold buffers (R9), scan-shift hold buffers at 0.276 a flop, clock tree
buffers at 0.056 a flop, and 2% of the cells for setup repair. At 384 entries that gives
72,800 to 75,700 placed cells. No size in the accepted range of 384 to 512 comes near the
planned 50,000, so ENTRIES is 384, the nearest. Reaching 50,000 by size alone would need
about 184 entries, which the specification does not accept.

Equivalence of the netlist with the RTL was proved (exit 0) at 512 and at 384 entries, with
the SRAMs compared at their pins. The worst path without wires had 114 ps of slack, from the
write buffer's read pointer into the pull table.

Open: the planned count of 50,000 cells is missed by about 45%. This is listed as open in
signoff/pending.
