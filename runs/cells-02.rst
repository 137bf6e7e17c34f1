======================================================
cells-02: synthesized cells of release 1.1 by function
======================================================

Release 1.1 (commit 775fd25) places 67,424 cells, of which synthesis gives 59,427 (59,417 cells
and the ten SRAMs counted as the synthesis report counts them). This record splits the
synthesized netlist by function inside the tracker and along the line data path, so that the
candidates of release 1.2 can be judged by what they remove. The counts come from
``flow/cell_functions.py`` (``make cell-functions``), run on the netlist of run final-05. Every
cell lands in exactly one row, and the script stops with an error on a cell, pin or line that it
cannot place.

How cells are assigned
======================

Labels run forward from register outputs and input ports, and backward from register inputs,
clock gate enables, SRAM pins and output ports, in one pass each. A tracker cell is a select
decode when no entry state reaches it and it feeds entry logic, next-state logic when it reaches
entry registers only, and a reduction when it reaches only the registers that the tracker's read
outs end in (the group registers, the timeout result, and the registers in the scheduler and the
register block that the six combinational read outs feed). Cells that reach both are counted as
shared. A QN inverter is an inverter whose input is a flop's QN. The line data path is split by
the stage of registers, SRAM pins or output ports that a cell reaches.

Tracker
=======

.. list-table:: Tracker of release 1.1, 384 entries
   :header-rows: 1

   * - Function
     - Cells
     - Per entry
   * - Select decode of the six ports (alloc 768, pull 679, lane 1 655, lane 0 476, sweep 77, snoop 70, other 22)
     - 2,747
     - 7.2
   * - Next-state logic of one field (snooped 2,113, age 1,965, pulled 698, the other ten fields 383 to 385 each)
     - 8,616
     - 22.4
   * - Next-state logic of several fields
     - 834
     - 2.2
   * - Reductions, one each (20 reductions, 5 to 454 cells)
     - 4,001
     - 10.4
   * - Reductions, shared between several
     - 1,872
     - 4.9
   * - Shared by next-state and read out (clash, apply, the next values, done, claims and status)
     - 9,351
     - 24.4
   * - QN inverters (2,604 on entry flops: 1,224 to next-state, 1,363 to both, 17 to read out)
     - 2,769
     - 7.2
   * - Sweep pointer, aging tick, gate enables, group join, clock gates
     - 207
     - 0.5
   * - Flops (14 an entry, and 227 others)
     - 5,603
     - 14.6
   * - Total
     - 36,000
     - 93.8

The unit total of 36,000 is larger than the 34,667 of the layout's census, because the six
reductions that leave the unit (1,166 cells) are counted here with the tracker and there with the
scheduler and the register block that they feed.

The reductions themselves are 5,873 cells, 15.3 an entry, or about 0.76 of a cell for each
entry and reduction. The largest single share is the logic that both the next state and the read
outs use, since done, the claims and the status are built from the same next values. The snooped
bit (generation compare, the pull in the same cycle, the sweep's clear) and the two-bit age cost
about five cells an entry each.

Line data path
==============

.. list-table:: Registers staged outside the SRAMs, with their muxes
   :header-rows: 1

   * - Stage
     - Flops
     - Logic
   * - Write slots, 2 × 588 bits
     - 1,176
     - 1 (input)
   * - Slot head mux into the write data register
     - 
     - 578
   * - Write data register, 576 bits
     - 576
     - 576 (QN inverters to the SRAMs)
   * - Read data of both banks, 1,152 bits
     - 1,152
     - 
   * - Bank mux
     - 
     - 576
   * - D2H output queue, 4 × 590 bits, with its shift and load muxes
     - 2,360
     - 3,716 (1,064, 980, 1,072 and 600 by entry) and 8 selects
   * - D2H output mux
     - 
     - 635
   * - Total
     - 5,264
     - 6,090

What this decides
=================

The line data path is 11,354 cells, of which the queue's shift muxes (3,716) and the stages that
only move a line from one register to the next (the write data register and one of the two read
registers, 1,728 flops with their inverters) are the candidates that change no function. The
tracker's reductions (5,873) can shrink only where a port reads out fewer bits, and its
next-state and shared logic (18,801) follows from the four ports that every entry resolves in one
cycle, which the requirements fix. The layout's own additions are judged separately in run cells-03. In run final-05 it placed 9,711
cells of its own (2,737 hold buffers, 1,353 port buffers, 4,067 repair cells, 442 clock buffers
and 1,112 gates rebuilt in place of 1,704 synthesized ones), a net gain of 8,007, counted by
``make pnr-census``.
