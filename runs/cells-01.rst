=================================================
cells-01: placed cells by unit, kind and attempt
=================================================

The requirements plan about 50,000 placed cells, and run final-02 placed 77,325. This
record counts the cells of final-02 by unit and kind with flow/cell_census.tcl
(``make pnr-census``), looks for cells that serve no function, and records each attempt to
build the frozen function in fewer cells. The RTL, ENTRIES = 384 and every register stay.

Where the cells of final-02 are
===============================

.. list-table:: Synthesized netlist of final-02 (60,161 cells) by unit
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Inverters
     - Buffers
     - Other logic
     - Total
   * - tracker
     - 5,603
     - 6
     - 7,863
     - 69
     - 22,160
     - 35,701
   * - pull scheduler
     - 3,436
     - 4
     - 1,877
     - 52
     - 8,503
     - 13,872
   * - line buffer
     - 1,848
     - 15
     - 720
     - 19
     - 842
     - 3,444
   * - completion
     - 505
     - 0
     - 622
     - 6
     - 1,331
     - 2,464
   * - register block
     - 502
     - 0
     - 590
     - 4
     - 1,324
     - 2,420
   * - write port
     - 1,322
     - 2
     - 14
     - 0
     - 59
     - 1,397
   * - response decode
     - 552
     - 0
     - 100
     - 1
     - 183
     - 836
   * - reset synchronizers, constant outputs
     - 6
     - 0
     - 3
     - 17
     - 1
     - 27

.. list-table:: Routed database of final-02 (77,325 placed cells) by origin and unit
   :header-rows: 1

   * - Unit
     - Synthesis
     - Hold
     - Clock tree
     - Ports
     - Repair
     - Rebuilt
     - Total
   * - tracker
     - 31,263
     - 481
     - 118
     - 0
     - 1,465
     - 4,663
     - 37,990
   * - pull scheduler
     - 13,604
     - 3,870
     - 177
     - 563
     - 939
     - 748
     - 19,901
   * - line buffer
     - 3,328
     - 3,254
     - 124
     - 39
     - 541
     - 73
     - 7,359
   * - write port
     - 1,394
     - 3,332
     - 67
     - 589
     - 92
     - 7
     - 5,481
   * - others
     - 4,993
     - 487
     - 94
     - 158
     - 771
     - 91
     - 6,594
   * - total
     - 54,582
     - 11,424
     - 580
     - 1,349
     - 3,808
     - 5,582
     - 77,325

A cell without a unit in its name counts with the nearest named register, clock gate or
SRAM that it feeds, and failing that with the nearest that feeds it. "Rebuilt" are the
5,582 gates that the repairs wrote in place of 5,579 synthesized ones.

Cells that serve no function
============================

Inverters after the QN-only flops
   Of the 11,789 inverters in the synthesized netlist, 4,815 follow a flop's QN, and only
   824 of those lead to nothing but registers and SRAM pins, where the polarity must be
   restored. 8,959 of the 13,774 flops feed their QN straight into logic. The other 6,961
   inverters follow logic gates: the kit's NAND and NOR of four and five inputs and the
   larger AOI and OAI forms come only in the sizes below x1 that the platform bars, so
   synthesis builds such a function as a non-inverting gate and an inverter.

Duplicated logic
   The synthesized netlist holds 619 register copies in 139 sets, which are the per-group
   copies that the RTL writes on purpose (each port's row, column, effect and hit for each
   group of 64 entries, the output selects and the read pointer copies). Only one logic gate
   and 33 buffers duplicate others.

Repair and hold cells
   The hold buffers are counted and reduced by cause in run hold-01. In final-02, 858 delay
   cells and 1,010 buffers hang in parallel from the same source net.

Attempts
========

Each attempt ran the synthesis script on the frozen RTL with one change, and was proved
equal to the RTL by the equivalence checker in the project's mode (registers free, scan
held off). Under the project's register policy every attempt keeps all 13,774 registers by
name.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Synthesized cells
     - Area um2
     - Inverters
     - Equivalence
   * - as in final-02
     - 60,161
     - 21,069.0
     - 11,789
     - equal
   * - register polarity left free
     - 60,187
     - 21,060.3
     - 11,791
     - equal
   * - the barred small sizes freed
     - 63,564
     - 20,223.2
     - 9,808
     - equal
   * - area goal
     - 60,220
     - 21,066.5
     - 11,931
     - not run (no gain)
   * - high effort
     - 59,186
     - 20,997.4
     - 11,474
     - equal
   * - highest effort
     - 58,826
     - 20,989.8
     - 11,238
     - equal

The highest effort, taken through final-02's own layout scripts, placed 76,747 cells
against 77,325 and routed with +122.5 ps of setup against +45.0 ps by the router's own
extraction, so synthesis now runs at that effort. Freeing the barred sizes saves 4% of the
area but adds some 3,400 cells.

The figures of the rebuilt layout, and the count that the frozen function needs, are in run
final-03 and in the specification's section Placed cell count.
