===================================================================
cells-03: candidates of release 1.2, judged by synthesis and layout
===================================================================

Run cells-02 split the synthesized cells of release 1.1 by function. This record keeps every
candidate that was tried for release 1.2, with its synthesized count and, where it went that
far, its placed count from a trial layout of the layout scripts of the time. Synthesized cells
are those of the synthesis report (macros left out), registers are its flops, and placed cells
are counted by ``make pnr-census`` as the target check counts them. Setup and hold are the
router's own figures at the ECO stage, with its extraction. Every synthesized netlist keeps
39 clock gates.

Synthesis
=========

.. list-table::
   :header-rows: 1

   * - Netlist
     - Change
     - Cells
     - Registers
     - Tracker (cells-02 rules)
   * - release 1.1
     - as released (run final-05)
     - 59,417
     - 13,774
     - 36,000
   * - S1
     - SRAM written from the skid buffer slot, bank mux ahead of one read register for each
       slice, D2H queue loaded in turn and read at a one-hot pointer
     - 56,564
     - 12,691
     - 36,641
   * - S2
     - S1 and the lanes' three-bit read-out codes and the pull port's four bits (15
       reductions in place of 20)
     - 56,310
     - 12,691
     - 36,432
   * - S3
     - S2 with the read register's enable taken from the registered issue instead of the
       issue itself, which the arbitration's critical net also drives
     - 56,485
     - 12,686
     - about the same logic as S2
   * - S4
     - S3 with the lanes' five read-outs of release 1.1 again (19 reductions) and the queue
       count of S5
     - 57,374
     - 12,686
     - 
   * - S5
     - S3 with both next values of the D2H queue count taken from flops, so that
       ``d2h_ready`` only selects one (release 1.2)
     - 56,328
     - 12,686
     - 

S1 removes the write data register (576 flops) and one read register of each slice (576),
and the queue's shift muxes (3,716 cells in cells-02), and adds 80 pointer copies. The
equivalence checker proved S1 equal to its RTL. The tracker's own logic did not change from
release 1.1 to S1, yet its count moved by 641 cells, so differences of a few hundred cells
between netlists of the same logic are synthesis's own variation. The read-out codes of S2
save 209 tracker cells against S1 in the same context: the OR trees lose five reductions, but
each entry now builds its codes. S3 changes no function; its 175 more cells are variation. S4 tried the lanes without their
codes for timing (see below); it came out 1,046 cells above S5, of which some 460 are the codes'
own saving, as a synthesis of S3 with the lanes alone reverted (56,945 cells) also showed.

The tracker stays at about 92 synthesized cells an entry. Its reductions are 15 an entry, its
next-state and shared logic some 57, and its flops 14, and these follow from the four ports
that every entry resolves in one cycle, which the requirements fix. No candidate that narrows
them further was found that the requirements allow.

Layout
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Netlist and scripts
     - Placed
     - Hold
     - Ports
     - Repair (on scan_en)
     - Rebuilt
     - Setup
     - Hold slack
   * - final-05
     - release 1.1
     - 67,424
     - 2,737
     - 1,353
     - 4,067 (693)
     - 1,112
     - +134.0
     - +13.0
   * - L1
     - S2, the scripts of release 1.1
     - 62,813
     - 1,353
     - 1,350
     - 3,830 (632)
     - 1,022
     - +56.4
     - +13.1
   * - L2
     - S3, the scan_en tree, clock gates of input-port registers moved early, HB delay cells
       kept out of setup repair
     - 63,403
     - 1,665
     - 1,343
     - 3,578 (363)
     - 1,645
     - +52.6
     - +13.0
   * - L3
     - S3, the scan_en tree, HB cells kept out of setup repair
     - 63,251
     - 1,301
     - 1,343
     - 3,684 (363)
     - 1,802
     - +46.2
     - +9.8
   * - L4
     - S3, the scan_en tree
     - 63,052
     - 1,312
     - 1,343
     - 3,576 (363)
     - 1,715
     - +37.0
     - +8.8
   * - L5
     - S4, the scan_en tree
     - 63,647
     - 1,548
     - 1,343
     - 3,383
     - 1,396
     - +58.6
     - +13.0
   * - L6
     - S5, the scan_en tree (release 1.2)
     - 62,237
     - 1,106
     - 1,349
     - 3,225 (2)
     - 584
     - +55.9
     - +13.0

The line data path alone (L1) took 4,611 cells off the layout. The hold cells fell by half:
441 fewer at the SRAM inputs, 486 fewer at data pins and 419 fewer on scan hops, since 1,088
fewer registers take part.

The scan_en tree is 313 to 335 buffers (a root, 14 or 15 branches and up to 319 leaves, a few of
which later repair takes out again). The census counts them with the units, since their names
carry no origin, so the repair column shows only what repair added on top: 363 cells in L2 to L4
and 2 in L6. Placement's repair had built the net from small buffers and inverter pairs of some
20 pins each, 632 cells in L1. In L6 the enable's tree is 335 cells in all, about 300 fewer.

Moving the clock gates of the input-port registers earlier (L2) failed. The 13 gates were aimed
at 260 ps against a median register arrival of 280 ps, and came out at 245 to 341 ps, because
the tree nets near a gate lie too late or too far off. The hold cells behind the write ports
rose from 963 to 1,452, and the step was taken out again. The input ports keep one buffer each,
which sign-off requires, and most carry one or two hold delay cells more.

Keeping the HB delay cells out of setup repair (L2, L3) mended two paths of L1 that repair had
rebuffered with them (the timeout index into the pull table, and ``d2h_ready`` into the read
pointer), but repair then rebuilt some 700 more gates, and the count rose. It was not kept.

Cells that repeat another cell's master and input net, which the census counts, fell from
1,262 layout cells in final-05 (688 buffers, 182 delay cells, 392 inverters) to 695 in L6 (500,
114 and 81). No step was written against them in this release.

In L3 and L4 one of the ten SRAM clocks read 280 ps against its aim of 217 ps by the tree
stage's estimate, and L3 carried 176 more hold cells at SRAM inputs than L1. On L6's
extracted layout the ten SRAM clocks lie at 214 to 236 ps at SS (run final-07). The router's setup slack of L4 sits on
the lanes' repeat and ready read-outs into the register block and the scheduler, and on the
byte enables of the D2H output mux.

Trial sign-off of L4
====================

A whole sign-off ran on L4 from a clean clone (every check but ``rebuilt``, whose committed
views were still those of release 1.1, passed). Its worst setup slack at SS was +39.4 ps, from
``d2h_ready`` through the queue count's adder (three full adders after the late input), then
+48.0 ps from a lane's effect register through the entries' completion logic and the lane's
repeat code into the register block's error log, and +80.0 ps from ``d2h_ready`` into the read
pointer. Hold at FF was +11.8 ps. S5 takes the adder off the first path. The second is the
price of the lanes' codes: the repeat and ready bits wait for the completion reduction. L5
shows what reverting them buys (+58.6 ps against L4's +37.0 ps by the router, 595 more placed
cells); release 1.2 keeps the codes for the cell count, and its sign-off gives the margin.
