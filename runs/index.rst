====
Runs
====

One row for each run of the flow that decided something. Figures at the slow corner (SS,
0.63 V, 100 C) unless stated; slack in ps; area is the standard-cell area without macros.
Every figure that rests on the SRAMs' typical-only Liberty is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Cells
     - Area um2
   * - `synth-01 <synth-01.rst>`_
     - 1ae8115
     - synthesis
     - +114 (no wires)
     - 0
     - n/a
     - n/a
     - n/a
     - 62,266
     - 8,694
   * - `place-01 <place-01.rst>`_
     - 1ae8115
     - detailed placement
     - +14.9 (ideal clocks)
     - 0
     - +0.7 (ideal clocks)
     - 322 (global route estimate)
     - not run
     - 69,746
     - 9,977
   * - `ir-01 <ir-01.rst>`_
     - 1ae8115
     - IR estimate on place-01
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `final-01 <final-01.rst>`_
     - 8ab069d
     - GDS, whole sign-off (FAIL: drc, structure, record)
     - +115.6 (func SS, extracted)
     - 0
     - +9.3
     - 0
     - 855 (M6.W.2, M7.W.2 in 98 of 490 windows)
     - 79,786
     - 10,938
   * - `final-02 <final-02.rst>`_
     - 83f5d76
     - GDS, whole sign-off (PASS)
     - +58.6 (func SS, extracted)
     - 0
     - +10.9
     - 0
     - 0
     - 77,325
     - 10,761
   * - `hold-01 <hold-01.rst>`_
     - 3d93dda
     - hold buffers of final-02 by class; causes and trial stages
     - n/a
     - n/a
     - n/a
     - 0 (global route, rules in the estimates)
     - n/a
     - 11,424 hold buffers before
     - n/a
   * - `cells-01 <cells-01.rst>`_
     - 3d93dda
     - placed cells of final-02 by unit and kind; synthesis attempts
     - +122.5 (highest effort, router's extraction)
     - 0
     - +10.3 (router's extraction)
     - 0
     - 0 (router)
     - 76,747 (highest effort)
     - n/a
   * - `clock-01 <clock-01.rst>`_
     - 4821605
     - tree stage with gates copied by region (trial), then split in the RTL
     - +80.4 (tree stage, estimates)
     - 0
     - n/a
     - n/a
     - n/a
     - 1,369 hold buffers at the tree
     - n/a
   * - `trials-01 <trials-01.rst>`_
     - 4821605 to 16c5cfd
     - GDS, sign-off's slack and electrical checks on five candidates
     - +64.5 to +157.3 (func SS, extracted)
     - 0
     - +7.0 to +12.1
     - 0
     - not run
     - about 67,000
     - n/a
   * - `final-03 <final-03.rst>`_
     - 16c5cfd
     - GDS, whole sign-off from a clean checkout (PASS)
     - +154.7 (func SS, extracted)
     - 0
     - +12.1
     - 0
     - 0
     - 67,424
     - 10,108
   * - `ir-02 <ir-02.rst>`_
     - 16c5cfd
     - IR report of the routed grid at 1.25 times the workload
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `drc-01 <drc-01.rst>`_
     - 16c5cfd
     - eight DRC draws on the released GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in 253 of 490 windows
     - n/a
     - n/a
   * - `release-1.0 <release-1.0.rst>`_
     - 16c5cfd
     - whole sign-off with the release bars on the final-03 build (PASS)
     - +154.7 (func SS, extracted)
     - 0
     - +12.1
     - 0
     - 0
     - 67,424
     - 10,108
   * - `ir-03 <ir-03.rst>`_
     - 16c5cfd (layout), 9d4eb77 (script)
     - IR report at the typical and the fast corner at 1.25 times the workload
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `model-01 <model-01.rst>`_
     - e50124e
     - protocol and pipeline models, with the RTL's D2H queue and hold
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `faults-01 <faults-01.rst>`_
     - 775fd25
     - the project's fifteen faults, tried by partial sign-offs (all caught)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `final-04 <final-04.rst>`_
     - 775fd25
     - GDS and views rebuilt from a clean clone beside the locked limits, whole sign-off (PASS, lock, rebuilt and faults included)
     - +154.7 (func SS, extracted)
     - 0
     - +12.1
     - 0
     - 0
     - 67,424
     - 10,108
   * - `final-05 <final-05.rst>`_
     - 775fd25
     - final-04 again from a clean clone beside the locked limits, for the release run (PASS, lock, rebuilt and faults included)
     - +154.7 (func SS, extracted)
     - 0
     - +12.1
     - 0
     - 0
     - 67,424
     - 10,108
   * - `release-1.1 <release-1.1.rst>`_
     - 775fd25
     - whole sign-off with the release bars on the final-05 build (PASS, lock, rebuilt, all 15 faults and record included)
     - +154.7 (func SS, extracted)
     - 0
     - +12.1
     - 0
     - 0
     - 67,424
     - 10,108
   * - `cells-02 <cells-02.rst>`_
     - 775fd25
     - synthesized cells of release 1.1 by function (tracker, line data path)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,427 (synthesis)
     - n/a
   * - `model-02 <model-02.rst>`_
     - d50f79d
     - protocol and pipeline models, with the write slot, read register and D2H ring of release 1.2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `cells-03 <cells-03.rst>`_
     - 1af985c
     - candidates of release 1.2 by synthesis (S1 to S5) and trial layout (L1 to L6), with a trial sign-off of L4
     - +55.9 (L6, router's extraction)
     - 0
     - +13.0 (L6, router's extraction)
     - 0
     - n/a
     - 62,237 (L6)
     - n/a
   * - `ir-04 <ir-04.rst>`_
     - ba11c80
     - static drop of release 1.2's routed grid at 1.25 times the workload, typical and fast corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 62,237
     - n/a
   * - `final-06 <final-06.rst>`_
     - 0405bb0
     - whole sign-off of the release 1.2 candidate from a clean clone (FAIL: design, a thirteenth testbench run)
     - +66.0 (func SS, extracted)
     - 0
     - +10.8
     - 0
     - 0
     - 62,237
     - 9,390
   * - `final-07 <final-07.rst>`_
     - ba11c80
     - whole sign-off of the release 1.2 candidate from a clean clone (PASS, lock, rebuilt and 13 faults included)
     - +66.0 (func SS, extracted)
     - 0
     - +10.8
     - 0
     - 0
     - 62,237
     - 9,390
   * - `drc-02 <drc-02.rst>`_
     - ba11c80
     - DRC draws on release 1.2's layout: the sign-off's and seeds 1 to 33
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (358 of 490 windows)
     - n/a
     - n/a
   * - `final-08 <final-08.rst>`_
     - ba11c80
     - whole sign-off of release 1.2 rebuilt from another clean clone (PASS; netlist, routed DEF, figures and views equal to final-07's)
     - +66.0 (func SS, extracted)
     - 0
     - +10.8
     - 0
     - 0
     - 62,237
     - 9,390
   * - `release-1.2 <release-1.2.rst>`_
     - ba11c80
     - whole sign-off with the release bars on the final-08 build (PASS, lock, rebuilt, all 15 faults and record included)
     - +66.0 (func SS, extracted)
     - 0
     - +10.8
     - 0
     - 0
     - 62,237
     - 9,390
   * - `final-09 <final-09.rst>`_
     - 775fd25
     - release 1.1 rebuilt from its commit, whole sign-off (PASS, lock, rebuilt, 13 faults and record against release 1.1's figures included)
     - +154.7 (func SS, extracted)
     - 0
     - +12.1
     - 0
     - 0
     - 67,424
     - 10,108
   * - `setup-01 <setup-01.rst>`_
     - 775fd25, ba11c80 (layouts), 8119806 (scripts)
     - setup paths of releases 1.1 and 1.2 grouped by unit and class, causes of the loss
     - +132.6 / +55.9 (func SS, router's extraction)
     - 0
     - n/a
     - n/a
     - n/a
     - 67,424 / 62,237
     - n/a
   * - `setup-02 <setup-02.rst>`_
     - 3e6f181 (S0), 37c9d41 (D)
     - four layouts with spare islands: per entry repeat and ready (A, dropped), repairs aiming at 110 ps (B), and a 17 ps last hold repair (D)
     - +52.9 (S0) to +156.5 (A); +141.7 (D), func SS, extracted
     - 0
     - +8.6 (B) to +13.0 (D)
     - 0
     - not drawn
     - 63,943 (S0) to 66,931 (A); 64,315 (D)
     - n/a
   * - `eco-01 <eco-01.rst>`_
     - c8e7cc0
     - metal-only ECO of revision 0x02 and the error summary on the final layout of 3e6f181, not released; sign-off of logic, timing, routing and decks (PARTIAL, 17 passed)
     - +52.9 (func SS, extracted)
     - 0
     - +10.2
     - n/a
     - 0 (98 of 490 windows, none on the ECO's wires)
     - unchanged (0 added, moved or resized in the layout)
     - unchanged
   * - `final-10 <final-10.rst>`_
     - 36db407
     - release 1.3, whole sign-off from a clean clone (PASS, lock with 41 files, rebuilt, 16 of 16 faults)
     - +141.7 (func SS, extracted)
     - 0
     - +13.0
     - 0
     - 0 (98 of 490 windows)
     - 64,315 (63,644 + 671 spares)
     - 9,548
   * - `ir-05 <ir-05.rst>`_
     - f1f99e5 (final-10's layout)
     - static drop of release 1.3's routed grid at 1.25 times the workload, typical and fast corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 64,315
     - n/a
   * - `drc-03 <drc-03.rst>`_
     - 36db407 (layout of trial D, equal to final-10's)
     - DRC draws by seed on release 1.3's layout, seeds 1 to 34
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (364 of 490 windows)
     - n/a
     - n/a
   * - `release-1.3 <release-1.3.rst>`_
     - 36db407
     - release run with the release bars on final-10's build (PASS, 31 checks, 16 of 16 faults, record 20 of 20)
     - +141.7 (func SS, extracted)
     - 0
     - +13.0
     - 0
     - 0 (98 of 490 windows)
     - 64,315 (63,644 + 671 spares)
     - 9,548
   * - `eco-02 <eco-02.rst>`_
     - 0645541
     - metal-only ECO of revision 0x02 and the error summary on release 1.3's layout, not released; sign-off of logic, timing, routing and decks: two runs killed for memory, then all 17 checks passed in one run at f1f99e5
     - +141.7 (sign-off); touched path +369.0 (router, SS)
     - 0
     - +13.0 (sign-off); touched path +67.4 (router, FF)
     - n/a
     - 0 (98 of 490 windows, seed 5, holding the ECO's new wires)
     - unchanged (0 moved or resized in the layout)
     - unchanged
   * - `gates-01 <gates-01.rst>`_
     - 5a02e48
     - testbench on the RTL at 512, 448 and 384 entries and on the synthesized netlists at 512 and 384, with the clock gate count of the built size (12 of 12 runs each, and 0 of 12 at 512 with the fixed count)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `bench-01 <bench-01.rst>`_
     - 84ea3dc
     - testbench case cmp_stall_early_responses and the model's free-entry timeout rule (PASS: lock, design, bench, coverage; mutants 30 of 30 and 20 of 20); fails on the RTL of 2a7e81e
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `final-11 <final-11.rst>`_
     - 8b0e0c3
     - release 1.4: new layout for the free-entry tick, whole sign-off from a clean clone (PASS, 30 checks, 16 of 16 faults)
     - +119.8 (func SS, extracted)
     - 0
     - +15.9
     - 0
     - 0 (98 of 490 windows)
     - 64,893 (64,222 + 671 spares)
     - 9,570
   * - `ir-06 <ir-06.rst>`_
     - 13193db (layout equal to final-11's)
     - IR report at 1.25 times the workload: 1.46% VDD, 1.28% VSS typical; 1.46%, 1.31% fast
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-1.4 <release-1.4.rst>`_
     - 8b0e0c3
     - release run with the release bars on final-11's build (PASS, 31 checks, 16 of 16 faults, record 20 of 20)
     - +119.8 (func SS, extracted)
     - 0
     - +15.9
     - 0
     - 0 (98 of 490 windows)
     - 64,893 (64,222 + 671 spares)
     - 9,570
   * - `drc-04 <drc-04.rst>`_
     - 8b0e0c3
     - DRC draws by seed on release 1.4's layout, seeds 1 to 3
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (206 of 490 windows)
     - n/a
     - n/a
   * - `turns-01 <turns-01.rst>`_
     - ba5aff5
     - bank turns check on the RTL (2 of 2 rounds pass); the fault turn_flag_frozen_in_conflict fails both rounds, and so do the two bad inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `final-12 <final-12.rst>`_
     - 4ee4a64
     - whole sign-off from a clean clone with the bank turns fault (PASS, 31 checks, 17 of 17 faults, record 20 of 20); netlist and routed DEF equal to final-11's
     - +119.8
     - 0
     - +15.9
     - 0
     - 0 (98 of 490 windows)
     - 64,893 (64,222 + 671 spares)
     - 9,570
