===============================================
place-01: trial floorplan and placement at 1 GHz
===============================================

The netlist of synth-01 at 384 entries was placed on the planned floorplan: a 488.7 x 97.7
um die (5:1), the ten SRAMs upright and flush with the south edge in five slices, the
control region between slices 1 and 2, the register block at the west end, and a routing
band over the macro row. Timing is at the slow corner with 5% derates, 30 ps setup
uncertainty, scan flops and clock gates in, on ideal clocks.

.. image:: place-01.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization at the floorplan and after placement
     - 48.0% and 48.6%
   * - Placed cells
     - 69,746, plus 5,900 taps and 10 macros
   * - SLVT share
     - 8.1%
   * - Setup WNS and TNS
     - +14.9 ps, 0
   * - Hold at FF
     - +0.7 ps, 619 hold buffers
   * - Global route estimate
     - 16.8% of tracks used, 322 overflow on 313 edges, 268 of them on M6 over bank 0 of
       slice 0
   * - Scan chains
     - 15 of 898 flops (one of 884) on core_clk, 1 of 76 on reg_clk

Worst paths:

.. code-block:: text

   +14.9  u_decode.lane0_effect[31] -> u_completion.push_valid[3]
   +17.5  u_decode.lane0_effect[0]  -> u_completion.push_item[31]
   +29.5  u_decode.lane0_effect[26] -> u_sched.slot_index[0]
   +44.8  u_sched issue             -> u_lines.slice[4].addr0[5]   (farthest SRAM, R10)

The decode to completion-push paths are logic depth (about 25 cells): the per-entry
completion reduction and the push priority in one cycle. The issue path to the farthest
SRAM (design review R10) has 45 ps to spare with the registered SRAM address.

Changes made while iterating, each read from the paths or the congestion map:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Before
     - After
   * - Repair told that area is cheap
     - half the core was free
     - WNS -54.8 ps
     - -42.7 ps
   * - Register block takes the gates whose every load is in it
     - its counter logic had been placed in channel 0, wiring over bank 0 of slice 0
     - overflow 506, WNS -24 ps
     - overflow 331, WNS -2.5 ps
   * - Chains run west and back east in bands
     - scan_in[0] lay 500 um from its first flop
     - -497 ps on scan_in[0]
     - off the worst list
   * - Core 1.08 um inside the die
     - rails and the SRAM grid halo lay outside the die
     - shapes outside the die
     - none

Not run here: clock tree, routing, DRC and LVS. In the flow's own mode scan_en is timed at
1 GHz, which builds a fast scan_en tree that sign-off never needs; this is open.
