=====================================================
hold-01: hold buffers of final-02 by class and cause
=====================================================

Run final-02 signed off with 77,325 placed cells, of which 11,424 were hold buffers (15%).
This record counts them by the pins that they delay, finds the cause of each class, and
gives the fix and its effect, judged at the clock tree and global route stages. The counts
come from flow/hold_census.tcl (``make pnr-hold-census-STAGE``), which follows each hold
buffer through the buffers behind it to the pins that it delays and counts it once.

Before any change
=================

.. list-table:: Hold buffers of final-02 by class and stage
   :header-rows: 1

   * - Class (pins delayed)
     - Placement
     - Clock tree
     - Global route
     - Final (ECO)
   * - Scan hops (SI, from a register)
     - 0
     - 3,244
     - 4,575
     - 5,462
   * - SRAM inputs
     - 643
     - 1,440
     - 1,801
     - 1,876
   * - Register data, from a register
     - 0
     - 779
     - 1,216
     - 1,270
   * - Register data, from an input port
     - 1
     - 973
     - 1,964
     - 1,964
   * - Scan inputs (SI, from scan_in)
     - 1
     - 18
     - 32
     - 33
   * - Gates, scan enable, mixed loads
     - 2
     - 603
     - 811
     - 819
   * - Total
     - 647
     - 7,057
     - 10,399
     - 11,424

Causes and fixes
================

Placement repair against ideal clocks
   The flow's repair after placement also repairs hold, with ideal clocks, and spent 643
   buffers on the SRAM inputs, whose hold time is 50 ps. The tree then changes every
   arrival, so these buffers decide nothing. flow/place_finish.tcl now takes them out
   again, and hold is repaired once the tree stands.

SRAM clocks at the median register arrival
   The SRAM clock pins hung on copies of the nearest leaf, so the SRAMs were clocked with
   their registers and every input had to cover the 50 ps hold on its own wire. The figures
   at the tree stage of final-02 (slow corner) leave room to clock them early: 508 ps of
   setup slack into the SRAM inputs, 650 ps on the read path into the read registers, and
   159 ps of hold from the SRAM outputs into those registers (the data leave 218 ps after the
   clock). Each SRAM now gets a branch of two buffers from a tree net chosen so that it is
   clocked 60 ps ahead of its earliest launching register and no more than 110 ps ahead of
   its latest read register (flow/cts_finish.tcl). The first trial aimed at 100 ps ahead of
   the median register instead, and sign-off then found slice 4's bank 1 inputs at +7.1 ps,
   because the write data registers of a slice sit on an early gated branch; the aim per
   SRAM replaced it. The SRAM branches are long wires, and sign-off reads the hold of the
   SRAM inputs about 6 ps below the router's own extraction (+7.0 against +12.8 ps on slice
   2's bank 1), so the layout's constraints give the SRAM clock pins 6 ps more hold
   uncertainty in the flow mode alone.

Scan chains stitched before the tree
   The chains were stitched by location after global placement, before any leaf existed,
   so consecutive registers sat on different leaves and each hop crossed their skew. After
   the tree, flow/scan_restitch.tcl stitches them again by leaf (16 chains, reg_clk on chain
   15, balanced to 902 to 914 flops): 359 of 13,758 hops then cross between leaves, and a
   hop within a leaf sees no skew. Scan hop buffers at the tree stage fell from 3,244 to
   158 in a trial with a 12 ps margin, and to 497 in final-03 with 13 ps. The floorplan and
   scan check, the scan shift simulation (SCAN PASS, 16 chains) and the equivalence proof
   passed on the result.

Repair after global route
   With final-02's settings the repair after global route found 1,527 endpoints under the
   margin and added 3,342 buffers, though the tree's repair had met hold. Two causes were
   measured from final-02's clock tree database:

   * The estimates ran without extraction rules, and under global routes they made some
     branches of the tree 6 to 10 ps later at FF while others barely moved (median shift
     +6.8 ps, p5 to p95 -0.1 to +10.2 ps). Against the flow's own final SPEF the branch
     skew is an artefact: the spread of each register's offset is 3.2 ps under global-route
     estimates without rules and 0.8 ps with them. The clock's wire setting on M5 had no
     effect at all. The flow's layer file now reads the extraction rules for every estimate.
   * The router's hold repair keeps slack in reserve by default and padded endpoints that
     met the margin. Every repair now mends only the endpoints that miss it.

   .. list-table:: Repair after global route, from final-02's placement
      :header-rows: 1

      * - Settings
        - Endpoints under the margin
        - Buffers added
        - Setup at final (router's extraction)
        - Hold at final (FF)
      * - final-02
        - 1,527
        - 3,342
        - +45.8 ps
        - +2.7 ps
      * - extraction rules in the estimates
        - 47
        - 1,958
        - +65.5 ps
        - +8.1 ps
      * - rules, and only missed endpoints repaired
        - 47
        - 62
        - +66.5 ps
        - +7.3 ps

   Turning off the router's buffering against crosstalk changed nothing (1,958 buffers
   either way), so it was not the cause.

Register data from input ports
   The constraints give every input a minimum delay of 0 from a virtual clock that follows
   the tree, so an input can change at the very edge that the register samples, and each
   input register needs some 20 ps of its own delay at FF. These buffers stay, because the
   budget is the specification's.

The margin
   The repair keeps 12 ps of hold beyond the 10 ps uncertainty (flow/config.mk). Sign-off
   read hold 0.3 ps below the ECO's own extraction in final-02, a trial at 12 ps without
   the SRAM uncertainty read +10.2 ps at an input port and +7.0 ps at an SRAM input, and
   the chip's flat timing is expected to read a block's hold some 4 to 6 ps worse than the
   block alone. A margin of 0 in place of 10 saved 76 of 2,715 buffers on a trial tree whose chains were already stitched by leaf,
   so the margin costs little.

After
=====

The rebuilt layout of run final-03 (commit 16c5cfd) carries 2,737 hold buffers, 4.1% of
its 67,424 placed cells, with hold met at SS and FF in both modes (see final-03).

.. list-table:: Hold buffers by class, final-02 against final-03
   :header-rows: 1

   * - Class (pins delayed)
     - final-02
     - final-03
     - Cause of what is left
   * - Scan hops
     - 5,462
     - 571
     - hops between leaves (359 of 13,758), and hops within a leaf that the 13 ps margin reaches
   * - SRAM inputs
     - 1,876
     - 669
     - SRAMs whose tap lands later than their aim, and the flow's 6 ps extra uncertainty
   * - Register data, from a register
     - 1,270
     - 168
     - skew between the branches of the tree
   * - Register data, from an input port
     - 1,964
     - 1,256
     - the zero minimum input delay, kept
   * - Scan inputs
     - 33
     - 23
     - the zero minimum input delay, kept
   * - Gates and mixed loads
     - 819
     - 50
     -
   * - Total
     - 11,424
     - 2,737
     -

By stage, final-03 added 2,523 buffers in the tree's repair, 129 after global route and 85
in the ECO round, where final-02 added 7,057, 3,342 and 1,025.
