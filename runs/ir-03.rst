=====================================================
ir-03: the IR report's corner, and the fast corner
=====================================================

Run ir-02 gave the drop at 1.25 times the peak workload without saying plainly at which
corner the power was taken. The report is taken at the typical corner (0.70 V, 25 C),
which is the corner at which sign-off judges power and drop and at which the specification
sets the drop budget (2.4% of 0.70 V at the workload's own power). The cells' power comes
from the typical Liberty, each bump feeds its rail at 0.70 V and the percentage is of
0.70 V. The slow timing corner (0.63 V, 100 C) draws less dynamic current. The fast corner
(0.77 V, 0 C) draws the most, so the same analysis is now also run there as a sensitivity,
with the fast Liberty and the percentage of 0.77 V.

Both were made by ``make ir-report`` (commit cf5e64f for the make include, 9d4eb77 for
the script) on the routed layout of release 1.0 (commit 16c5cfd, run final-03), with the
workload's activity of run ir-02. The typical report repeats ir-02 to the last digit.

.. code-block:: text

   Workload: workload.vcd, line rate 1.000, 742 to 3342 ns; typical corner, cells' power and drop at 0.70 V
   Power: cells 26.2 mW, SRAMs 37.7 mW as counted (28.6 mW by their Liberty), workload 63.9 mW, analysed 79.9 mW
   VDD worst drop 9.98 mV (1.43% of 0.70 V, limit 3%) at (400.46, 20.79) um, M1 of clkbuf_0__014930_; mean 2.07 mV over 185266 pins
   VSS worst drop 9.34 mV (1.33% of 0.70 V, limit 3%) at (400.46, 21.06) um, M1 of clkbuf_0__014930_; mean 2.03 mV over 185266 pins

   Workload: workload.vcd, line rate 1.000, 742 to 3342 ns; fast corner, cells' power and drop at 0.77 V
   Power: cells 33.7 mW, SRAMs 37.7 mW as counted (28.6 mW by their Liberty), workload 71.4 mW, analysed 89.2 mW
   VDD worst drop 11.40 mV (1.48% of 0.77 V, limit 3%) at (400.46, 20.79) um, M1 of clkbuf_0__014930_; mean 2.27 mV over 185266 pins
   VSS worst drop 10.42 mV (1.35% of 0.77 V, limit 3%) at (400.46, 21.06) um, M1 of clkbuf_0__014930_; mean 2.23 mV over 185266 pins
   VDD drop by layer, top down: bump feed and M9 1.77 mV, M8 0.30 mV, V7 to V5, M7 to M5 0.88 mV, V4 to V1, M4 to M1 8.45 mV
   VSS drop by layer, top down: bump feed and M9 1.73 mV, M8 0.47 mV, V7 to V5, M7 to M5 1.22 mV, V4 to V1, M4 to M1 7.01 mV

.. list-table::
   :header-rows: 1

   * - At 1.25 times the workload
     - Typical (0.70 V)
     - Fast (0.77 V)
   * - Cells, SRAMs as counted, analysed
     - 26.2, 37.7, 79.9 mW
     - 33.7, 37.7, 89.2 mW
   * - VDD worst drop
     - 9.98 mV, 1.43%
     - 11.40 mV, 1.48%
   * - VSS worst drop
     - 9.34 mV, 1.33%
     - 10.42 mV, 1.35%
   * - Limit
     - 3% (21.0 mV)
     - 3% (23.1 mV)

The cells draw 29% more at the fast corner, and the worst point stays at the same clock
buffer in slice 3's channel, so the percentage rises only from 1.43% to 1.48%. The SRAMs
have no fast view and keep their typical figures at both corners. If their power rose with
the square of the supply, the current would rise by a further 11% at most, and the drop
with it, to at most 1.65% on VDD. Every figure here rests on the SRAMs' typical-only
Liberty and the specification's SRAM power, so all are estimates.
