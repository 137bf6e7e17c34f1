=============================================================
gates-01: the clock gate check at every accepted tracker size
=============================================================

The testbench checks every clock gate from the project's model of the kit's clock gate cell
(tb/wpm_gate_check.sv), which sign-off simulates in place of the Liberty cell on the RTL and
on both netlists. The model compared the number of gate instances with a fixed 39. The read
registers, the D2H output queue and the write buffer have 33 gates, and the tracker has one
for each group of 64 entries, so a build has 33 + ceil(ENTRIES / 64) gates: 39 at 384, 40
from 385 to 448 and 41 from 449 to 512. Built at 512 entries, every run of the testbench
failed at the first falling edge of ``clk``, although the design works at that size.

The model now expects 33 gates plus one for each group of 64 entries of the size that the
define ``WPM_ENTRIES`` gives, or of 384 where the define is absent. The netlists keep no
parameter, so the size has to reach the model from outside the design. Taking the size that
the testbench measures at the ports was tried first and does not serve: sign-off elaborates
the RTL with the model and without the testbench, so its design, bench and coverage checks
failed with ``Package/class for ':: reference' not found: 'wpm_ref_pkg'``. That size also
starts at 512 and stays unchanged on a full tracker, so no moment marks its measurement.
Sign-off's own runs keep the delivered size and need no define. A build at another size
that leaves the define out fails at the first falling edge, and never passes.

``make bench-entries`` runs the twelve runs of the testbench in design.json on the RTL at
``BENCH_ENTRIES`` entries (512 unless given), outside sign-off, in the simulator. A second
top (sim/wpm_tb_entries.sv) sets the size of the testbench's design, and the same value is
given to the model as ``WPM_ENTRIES``. Registers start at zero, as in sign-off's runs,
because from unknown registers the model takes an unknown enable before reset for a passed
edge (48 such errors in the first two cycles at 384 entries). The twelve runs take about
5 s together, so CI runs the target after the bench step.

Commands, at 5a02e48, and for the row before the fix with the model of d841a8f in its
place::

   make bench-entries
   make bench-entries BENCH_ENTRIES=448
   make bench-entries BENCH_ENTRIES=384
   make bench

Results
=======

.. list-table::
   :header-rows: 1

   * - Design
     - Model
     - Result
   * - RTL at 512 entries (``bench-entries``)
     - fixed count of 39
     - 0 of 12 runs passed, each with the gate count error
   * - RTL at 512 entries (``bench-entries``)
     - mended
     - 12 of 12 runs passed, 41 gates
   * - RTL at 448 entries (``bench-entries``)
     - mended
     - 12 of 12 runs passed, 40 gates
   * - RTL at 384 entries (``bench-entries``)
     - mended
     - 12 of 12 runs passed, 39 gates
   * - RTL at 384 entries, sign-off's design, bench and coverage (``make bench``)
     - mended
     - design 14 of 14, bench 16 of 16, coverage 3 of 3 items passed
   * - synthesized netlist at 512 entries, ``WPM_ENTRIES=512``
     - mended
     - 12 of 12 runs passed, 41 gates
   * - synthesized netlist at 384 entries, no define
     - mended
     - 12 of 12 runs passed, 39 gates

The target before and after the fix (the simulator's prefix left off the error):

.. code-block:: text

   FAIL test=workload (exit 1), see build/bench_entries/512/run.test=workload.log
   gate check: 41 clock gates in the design, 39 expected
   wpm_tb: tracker of 512 entries
   ...
   bench at 512 entries: 0 of 12 runs passed

   pass test=workload: wpm_tb: tracker of 512 entries, gate check: 41 clock gates, 152889 gate cycles checked, 96981 of them gated
   ...
   pass test=entries: wpm_tb: tracker of 512 entries, gate check: 41 clock gates, 508441 gate cycles checked, 465730 of them gated
   bench at 512 entries: 12 of 12 runs passed

The check still fires on a wrong count. Three designs were run with ``+test=entries`` in
Verilator, built as sign-off builds the testbench: a copy of the RTL at 384 entries with a
second gate on tracker group 0, a copy in which groups 0 and 1 share one gate enabled by
either group, and the RTL at 512 entries without the define. Each stopped at 1 ns:

.. code-block:: text

   [1000] %Error: wpm_gate_check.sv:84: Assertion failed in wpm_tb.dut.u_write.u_slot0_fields_gate.u_icg: gate check: 40 clock gates in the design, 39 expected for a tracker of 384 entries
   [1000] %Error: wpm_gate_check.sv:84: Assertion failed in wpm_tb.dut.u_write.u_slot0_fields_gate.u_icg: gate check: 38 clock gates in the design, 39 expected for a tracker of 384 entries
   [1000] %Error: wpm_gate_check.sv:84: Assertion failed in wpm_tb.dut.u_write.u_slot0_fields_gate.u_icg: gate check: 41 clock gates in the design, 39 expected for a tracker of 384 entries

The RTL at 512 entries with the define passed the same run in Verilator (41 gates). The
simulator gave the same three errors, and the synthesized netlist at 512 entries without
the define gave the third. Apart from the count, the first two copies passed their run.

Not checked
===========

The routed netlist at 512 entries was not built. Sign-off's gate-level runs were not made.
The synthesized netlists at 384 and 512 entries (57,228 and 70,170 cells) ran in the
simulator from registers at zero, not from sign-off's random starts and all ones. Mutants
were not run, since the RTL is unchanged. Sign-off's lock check failed on
tests/cases/cases.list alone, because the locked list names
tests/cases/cmp_stall_early_responses.case, which this tree does not hold yet. The target
runs from registers at zero, so it does not look at unknown enables before reset.
