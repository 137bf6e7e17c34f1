============================================================
ir-05: static drop of release 1.3 at 1.25 times the workload
============================================================

``make ir-report PNR_IR_THREADS=2`` ran at commit f1f99e5 on the routed layout of release 1.3
(run final-10; the build's routed DEF has the same SHA-256 as final-10's, d9d46c75abb2...).
As in run ir-04, the activity comes from the testbench's full-rate drain on the routed netlist
(BENCH PASS), the power is taken at the typical corner and again at the fast corner as a
sensitivity, and every bump feeds its rail. The run took 17 minutes at the lowest priority
beside five DRC draws of run drc-03. From the report:

.. code-block:: text

   Static IR drop of final.odb at 1.25 times the peak workload, fed at 20 bumps
   Die 488.70 x 97.74 um, supply straps on M8 and M9
   Workload: workload.vcd, line rate 1.000, 742 to 3342 ns; typical corner, cells' power and drop at 0.70 V
   Power: cells 24.0 mW, SRAMs 37.7 mW as counted (28.6 mW by their Liberty), workload 61.7 mW, analysed 77.1 mW
   VDD worst drop 9.38 mV (1.34% of 0.70 V, limit 3%) at (459.38, 11.61) um, M1 of clkbuf_0__013853_; mean 1.96 mV over 182070 pins
   VSS worst drop 9.06 mV (1.29% of 0.70 V, limit 3%) at (55.19, 84.24) um, M1 of u_lines_slice_0__data_bank_u_bank1_u_macro_clock_buffer; mean 1.89 mV over 182070 pins
   VDD drop by layer, top down: bump feed and M9 2.63 mV, M8 0.13 mV, V7 to V5, M7 to M5 0.66 mV, V4 to V1, M4 to M1 5.95 mV
   VSS drop by layer, top down: bump feed and M9 1.49 mV, M8 0.39 mV, V7 to V5, M7 to M5 1.10 mV, V4 to V1, M4 to M1 6.08 mV

   Workload: workload.vcd, line rate 1.000, 742 to 3342 ns; fast corner, cells' power and drop at 0.77 V
   Power: cells 30.8 mW, SRAMs 37.7 mW as counted (28.6 mW by their Liberty), workload 68.5 mW, analysed 85.7 mW
   VDD worst drop 10.15 mV (1.32% of 0.77 V, limit 3%) at (459.38, 11.61) um, M1 of clkbuf_0__013853_; mean 2.16 mV over 182070 pins
   VSS worst drop 10.29 mV (1.34% of 0.77 V, limit 3%) at (55.19, 84.24) um, M1 of u_lines_slice_0__data_bank_u_bank1_u_macro_clock_buffer; mean 2.07 mV over 182070 pins

.. list-table::
   :header-rows: 1

   * - At 1.25 times the workload
     - Release 1.2 (ir-04), typical
     - Release 1.3, typical (0.70 V)
     - Release 1.3, fast (0.77 V)
   * - Cells, SRAMs as counted, analysed
     - 23.4, 37.7, 76.3 mW
     - 24.0, 37.7, 77.1 mW
     - 30.8, 37.7, 85.7 mW
   * - VDD worst drop
     - 11.54 mV, 1.65%
     - 9.38 mV, 1.34%
     - 10.15 mV, 1.32%
   * - VSS worst drop
     - 9.89 mV, 1.41%
     - 9.06 mV, 1.29%
     - 10.29 mV, 1.34%
   * - Mean drop, VDD
     - 1.93 mV
     - 1.96 mV
     - 2.16 mV

The cells draw 0.6 mW more than in release 1.2 (the repairs' larger cells and the hold
buffers; the spares are tied and draw only leakage), and the mean drop is nearly unchanged.
The worst points moved. On VDD it is now the root buffer (BUFx24) of slice 4's gated
read-data clock at (459, 12) um, near the die's south-east corner. The nearest VDD bump stands 36 um away at (425, 25) um, since
the corner's own bump at (475, 25) um is a VSS bump, so more of the drop lies in the bump feed
and M9 (2.63 mV, against 1.64 at release 1.2's worst point). On VSS it is the clock buffer
of a slice 0 SRAM in slice 0's channel, as in release 1.2. Both lie below release 1.2's
worst points and within the 3% limit. Every figure rests on the SRAMs' typical-only Liberty
and the specification's SRAM power, so all are estimates. The target check's scaled
estimate for release 1.3 read 1.44% on VDD and 1.52% on VSS (run final-10).

.. image:: ir-05.png
   :width: 100%
