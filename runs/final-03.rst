==================================================
final-03: rebuilt layout, SIGNOFF PASS from clean
==================================================

Commit 16c5cfd was cloned into an empty folder with an empty build folder, and
``make signoff SIGNOFF_ARGS=--record`` rebuilt it from the RTL: synthesis at the highest
effort, the unchanged floorplan and grid, placement, the clock tree with the gates split by
region, the SRAM clock branches and the chains stitched again by leaf, global and detailed
routing, the ECO round, GDS and the hand-off views. The whole sign-off and then the
project's own checks followed. It took 49 minutes 44 seconds on 8 threads, 40 minutes of
them in the sign-off, and ended with exit code 0. The figures were recorded into
runs/signoff.csv.

.. image:: final-03.png
   :width: 100%

.. code-block:: text

   PASS  placement    4 of 4 items passed, 59 s
   PASS  structure    7 of 7 items passed, 85 s
   PASS  bench        16 of 16 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  coverage     3 of 3 items passed, 374 s
   PASS  electrical   13 of 13 items passed, 466 s
   PASS  slack        36 of 36 items passed, 477 s
   PASS  lvs          7 of 7 items passed, 638 s
   PASS  ir           2 of 2 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1402 s
           note: the deck ran on 98 of the die's 490 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1418 s
           note: survivor 10 (all): rtl/wpm_clock_gate.v:8: u_lines.slice[0].u_rdata0_gate.scan_en inverted at pin SE of u_tracker.group[5].u_gate.u_icg
   PASS  clocks       16 of 16 items passed, 2459 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wpm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check found no locked folder beside the clone, so nothing was compared there; in
the working checkout the limits file equals the locked one. The goals check holds the die
area to the frozen outline (47,766 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - final-02
     - final-03
   * - Setup slack, func, SS / TT / FF
     - +58.6 / +196.4 / +258.2 ps
     - +154.7 / +273.2 / +322.9 ps
   * - Setup slack, shift, SS
     - +270.0 ps
     - +263.5 ps
   * - Hold slack, FF / SS
     - +10.9 / +27.9 ps
     - +12.1 / +29.9 ps
   * - core_clk latency, skew, port skew (SS, sign-off)
     - 325 ps, 18.9 ps, 12.0 ps
     - 253 ps, 35.3 ps, 22.6 ps; clock slew 42.5 ps at TT
   * - Synthesized cells, placed cells
     - 60,161, 77,325
     - 59,417, 67,424
   * - Hold buffers
     - 11,424
     - 2,737
   * - Cell area, utilization
     - 10,761 um2, 50.7%
     - 10,108 um2, 49.3%
   * - Power of the workload (typical corner), of which SRAMs and clock
     - 61.4 mW
     - 60.2 mW, 37.7 mW and 5.1 mW
   * - Static drop at that power (sign-off)
     - 0.89%
     - 1.00% VDD, 0.78% VSS
   * - Router violations, DRC, wire length
     - 0, 0, 508,848 um
     - 0, 0, 548,766 um
   * - Coverage, mutants
     - 99.8%, 99.6%; 30 of 30, 20 of 20
     - 99.8%, 99.6%; 29 of 30, 20 of 20

The worst setup path at SS now runs from the wr_valid port to the enable of a write slot's
clock gate (+154.7 ps). The path that bound final-02, from the lane 1 decode register into
a tracker group, no longer binds. The worst hold path at FF, in both modes, is a scan hop
from a tracker entry into the completion queue (+12.1 ps).

The mutant that survived inverts ``scan_en`` at the test enable of one tracker group's
clock gate, which holds that gate open in the functional mode. The group's registers load
their own value whenever no port touches the group, so the open gate changes no register
and no port can show it. This is reasoned from the RTL and was not proved by a tool.

The project's own checks on the same build, run by make signoff:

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
   * - Floorplan and scan check on the routed design, and on a copy with a wire on M8
     - all checks passed; the copy was rejected, as it must be
   * - Die aspect, pin edges, SLVT share (10.6%), port skew (25.5 and 6.7 ps)
     - PASS
   * - IR estimate at 1.25 times the load (the flow's placement-style estimate)
     - 1.52% VDD, 1.47% VSS, PASS against 3%
   * - Placed cells against 50,000
     - 67,424, MISS (open in signoff/pending)
   * - Hand-off views read back (views check)
     - LEF pins and supply straps, three Liberty models, SDC of both modes; the netlist with
       each corner's SPEF gives +132.8 ps setup (SS) and +13.1 ps hold (FF) in func

The IR report at 1.25 times the workload is run ir-02 and the further DRC draws are run
drc-01. Figures that rest on the SRAMs' typical-only Liberty are estimates.
