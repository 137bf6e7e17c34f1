=====================================================
ir-02: static drop of the routed grid at 1.25 times
=====================================================

The IR report of the requirements: one static analysis of the routed grid of run final-03
(commit 16c5cfd, the clean build of the release record) at 1.25 times the power of the peak
workload, fed at the bumps. It was made by ``make ir-report`` (flow/ir_report.tcl and
flow/ir_map.py), whose method the integration notes describe under IR report.

The workload is the testbench's full-rate drain (random lines and byte enables, both banks
every cycle, line rate 1.000), run on the routed netlist over the window in which the
testbench measures the line rate (742 to 3342 ns). Its activity gave the cells 26.2 mW at
the typical corner, and the SRAMs count at the specification's 4 mW and 2.5 mW (37.7 mW,
against 28.6 mW by their Liberty), so the workload draws 63.9 mW and the analysis ran at
79.9 mW, at 0.70 V, fed at the 20 bumps as 16 um sources.

.. code-block:: text

   Power: cells 26.2 mW, SRAMs 37.7 mW as counted (28.6 mW by their Liberty), workload 63.9 mW, analysed 79.9 mW
   VDD worst drop 9.98 mV (1.43% of 0.70 V, limit 3%) at (400.46, 20.79) um, M1 of clkbuf_0__014930_; mean 2.07 mV over 185266 pins
   VSS worst drop 9.34 mV (1.33% of 0.70 V, limit 3%) at (400.46, 21.06) um, M1 of clkbuf_0__014930_; mean 2.03 mV over 185266 pins
   VDD drop by layer, top down: bump feed and M9 1.81 mV, M8 0.33 mV, V7 to V5, M7 to M5 0.75 mV, V4 to V1, M4 to M1 7.10 mV
   VSS drop by layer, top down: bump feed and M9 1.82 mV, M8 0.43 mV, V7 to V5, M7 to M5 1.04 mV, V4 to V1, M4 to M1 6.05 mV

.. image:: ir-02.png
   :width: 100%

The worst point of both rails lies in slice 3's channel, at the BUFx24 at the head of one of the
slice's gated clock branches, which sits near the end of its rows' followpins beside
the macros. The followpins and their single-cut stacks to M5 take
most of the drop (7.1 mV on VDD), more than the specification's share for them, and the
mesh takes less than its share, so the total stays at half the limit.

Sign-off's own ir check of the same layout at the workload's own power passed (run
final-03). Every figure here rests on the SRAMs' typical-only Liberty and the
specification's SRAM power, so all are estimates.
