============================================================
ir-06: static drop of release 1.4 at 1.25 times the workload
============================================================

``make ir-report`` ran at commit 13193db on the routed layout that the sources of release 1.4
build (routed DEF SHA-256 1f1af787cb00..., the layout that run final-11 rebuilt and signed
off). As in run ir-05, the activity comes from the testbench's full-rate drain on the routed
netlist (BENCH PASS), the power is taken at the typical corner and again at the fast corner
as a sensitivity, and every bump feeds its rail. From the report:

.. code-block:: text

   Static IR drop of final.odb at 1.25 times the peak workload, fed at 20 bumps
   Workload: workload.vcd, line rate 1.000, 742 to 3342 ns; typical corner, cells' power and drop at 0.70 V
   Power: cells 23.8 mW, SRAMs 37.7 mW as counted (28.6 mW by their Liberty), workload 61.5 mW, analysed 76.9 mW
   VDD worst drop 10.21 mV (1.46% of 0.70 V, limit 3%) at (459.05, 11.07) um, M1 of clkbuf_0__013860_; mean 1.92 mV over 183233 pins
   VSS worst drop 8.99 mV (1.28% of 0.70 V, limit 3%) at (55.19, 84.78) um, M1 of u_lines_slice_0__data_bank_u_bank1_u_macro_clock_buffer; mean 1.84 mV over 183233 pins
   VDD drop by layer, top down: bump feed and M9 3.58 mV, M8 0.08 mV, V7 to V5, M7 to M5 0.34 mV, V4 to V1, M4 to M1 6.21 mV
   VSS drop by layer, top down: bump feed and M9 1.48 mV, M8 0.39 mV, V7 to V5, M7 to M5 0.81 mV, V4 to V1, M4 to M1 6.31 mV

   Workload: workload.vcd, line rate 1.000, 742 to 3342 ns; fast corner, cells' power and drop at 0.77 V
   Power: cells 30.6 mW, SRAMs 37.7 mW as counted (28.6 mW by their Liberty), workload 68.3 mW, analysed 85.4 mW
   VDD worst drop 11.21 mV (1.46% of 0.77 V, limit 3%) at (459.05, 11.07) um, M1 of clkbuf_0__013860_; mean 2.11 mV over 183233 pins
   VSS worst drop 10.10 mV (1.31% of 0.77 V, limit 3%) at (55.19, 84.78) um, M1 of u_lines_slice_0__data_bank_u_bank1_u_macro_clock_buffer; mean 2.02 mV over 183233 pins

.. list-table::
   :header-rows: 1

   * - At 1.25 times the workload
     - Release 1.3 (ir-05), typical
     - Release 1.4, typical (0.70 V)
     - Release 1.4, fast (0.77 V)
   * - Cells, SRAMs as counted, analysed
     - 24.0, 37.7, 77.1 mW
     - 23.8, 37.7, 76.9 mW
     - 30.6, 37.7, 85.4 mW
   * - VDD worst drop
     - 9.38 mV, 1.34%
     - 10.21 mV, 1.46%
     - 11.21 mV, 1.46%
   * - VSS worst drop
     - 9.06 mV, 1.29%
     - 8.99 mV, 1.28%
     - 10.10 mV, 1.31%
   * - Mean drop, VDD
     - 1.96 mV
     - 1.92 mV
     - 2.11 mV

The worst points stay where they were in release 1.3: on VDD the root buffer of slice 4's
gated read-data clock near the die's south-east corner, 36 um from its nearest VDD bump, and
on VSS the clock buffer of a slice 0 SRAM. The VDD drop there rose by 0.8 mV, most of it in
the bump feed and M9 (3.58 mV against 2.63 mV), and the cause was not traced. Both rails stay below half the 3% limit. Every
figure rests on the SRAMs' typical-only Liberty and the specification's SRAM power, so all
are estimates.

.. image:: ir-06.png
   :width: 100%
