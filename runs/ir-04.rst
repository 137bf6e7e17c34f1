============================================================
ir-04: static drop of release 1.2 at 1.25 times the workload
============================================================

``make ir-report`` ran on the routed layout of release 1.2 (run final-07; the report read
the trial build L6 of run cells-03, whose synthesized netlist and routed DEF have the same
SHA-256 as final-07's). As in run ir-03, the activity comes from the testbench's full-rate
drain on the routed netlist, the power is taken at the typical corner and again at the fast
corner as a sensitivity, and every bump feeds its rail.

.. code-block:: text

   Workload: workload.vcd, line rate 1.000, 742 to 3342 ns; typical corner, cells' power and drop at 0.70 V
   Power: cells 23.4 mW, SRAMs 37.7 mW as counted (28.6 mW by their Liberty), workload 61.1 mW, analysed 76.3 mW
   VDD worst drop 11.54 mV (1.65% of 0.70 V, limit 3%) at (55.13, 76.95) um, M1 of clkbuf_leaf_6_clk; mean 1.93 mV over 179104 pins
   VSS worst drop 9.89 mV (1.41% of 0.70 V, limit 3%) at (54.70, 77.22) um, M1 of clkbuf_3_1__f_clk; mean 1.86 mV over 179104 pins
   VDD drop by layer, top down: bump feed and M9 1.64 mV, M8 0.43 mV, V7 to V5, M7 to M5 1.91 mV, V4 to V1, M4 to M1 7.56 mV

   Workload: workload.vcd, line rate 1.000, 742 to 3342 ns; fast corner, cells' power and drop at 0.77 V
   Power: cells 30.0 mW, SRAMs 37.7 mW as counted (28.6 mW by their Liberty), workload 67.7 mW, analysed 84.7 mW
   VDD worst drop 13.40 mV (1.74% of 0.77 V, limit 3%) at (55.13, 76.95) um, M1 of clkbuf_leaf_6_clk; mean 2.12 mV over 179104 pins
   VSS worst drop 11.46 mV (1.49% of 0.77 V, limit 3%) at (54.70, 77.22) um, M1 of clkbuf_3_1__f_clk; mean 2.04 mV over 179104 pins

.. list-table::
   :header-rows: 1

   * - At 1.25 times the workload
     - Release 1.1 (ir-03), typical
     - Release 1.2, typical (0.70 V)
     - Release 1.2, fast (0.77 V)
   * - Cells, SRAMs as counted, analysed
     - 26.2, 37.7, 79.9 mW
     - 23.4, 37.7, 76.3 mW
     - 30.0, 37.7, 84.7 mW
   * - VDD worst drop
     - 9.98 mV, 1.43%
     - 11.54 mV, 1.65%
     - 13.40 mV, 1.74%
   * - VSS worst drop
     - 9.34 mV, 1.33%
     - 9.89 mV, 1.41%
     - 11.46 mV, 1.49%
   * - Mean drop, VDD
     - 2.07 mV
     - 1.93 mV
     - 2.12 mV

The cells draw 2.8 mW less than in release 1.1 and the mean drop fell, but the worst point
rose from 1.43% to 1.65% of the supply, still within the 3% limit. It moved from a clock
buffer in slice 3's channel to one in slice 0's channel, at (55, 77) um, and three quarters
of it lies in M1 to M4 (7.56 of 11.54 mV). The write slots now sit in the slices' channels,
since the SRAMs take their line from them, and both slots load a random line every other
cycle in the drain, so the channels carry more switching flops than before (the map below
shows the channels as the warmest parts of the strip). The grid over the channels is that of
release 1.1, with narrow M5 and M6 straps where the buses run; it was not widened for this
release. Every figure here rests on the SRAMs' typical-only Liberty and the specification's
SRAM power, so all are estimates.

.. image:: ir-04.png
   :width: 100%
