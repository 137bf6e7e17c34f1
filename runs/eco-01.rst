====================================================================
eco-01: metal-only rehearsal of revision 0x02 and the error summary
====================================================================

This run rehearses a metal-only ECO on the final layout of commit 3e6f181, which carries the
spare islands. The ECO sets the two top-level parameters of eco/parameters, REVISION =
8'h02 and STATUS_ERROR_SUMMARY = 1, so that the ID register reads 0x5750_4D02 and STATUS bit
1 reads the OR of the error log's and the timeout log's valid flags. It is not released. The
released layout keeps revision 0x01 with the summary off, and its RTL, scripts and views are
untouched by the ECO, which writes its own netlist, layout and sign-off into build/eco and
build/pnr_rehearsal.

Commands
========

The build folder held copies of the final views of commit 3e6f181 (build/pnr/final.*), so
the ECO stage was made with ``-o`` to take them as they stand::

   make eco-rtl eco-synth
   make -o build/pnr/eco.odb eco-rehearsal PNR_THREADS=4
   signoff run signoff/wpm-eco.toml --only logic,timing,routing,decks -j 4 --out /var/cache/wpm-eco/signoff-eco

``make eco`` makes all three. eco-rtl copies the RTL with the new parameter defaults and
writes its design file (eco/design.py), eco-synth synthesizes the release sources with the
same parameters (56,305 cells against the release's 56,341), and eco-rehearsal runs
flow/eco_metal.tcl on the final database in a flow variant of its own. The stage is stamped
on the content of build/pnr/final.odb, so it reruns on whatever final layout is built next.
It was run twice; the two routed DEFs and netlists were byte for byte equal.

Change
======

Each revision bit's buffer reads a kept tie cell, and a partner tie of the other level stands
beside it. For bits 0 and 1 the partner (spare_revision_0, TIELO, and spare_revision_1,
TIEHI) took over the buffer's input net, and the old tie was left unconnected as the partner
had been.

In the routed netlist the read data of STATUS bit 1 enters the load and reset gate of
u_regs.rdata_core[1] (an AO32, pin A3, net _049480_, true polarity). The script finds it as
the one input of that gate whose fan-in reaches the address register. It finds the decode of
address 0x00C by evaluating, over all 4,096 addresses, the 41 nets that only the address
register drives: two are low on 0x00C alone (_026099_ and a buffered copy), both already in
the read mux. The ECO's synthesized netlist builds the summary the same way, as
timeout_n AND error_n OR the low decode, inside the read mux. The change takes three gates of
the register_1 island, the one nearest the load gate (48.2 um of spans to the gate, the
decode and the two flags):

.. code-block:: text

   spare_register_1_oai22/A1: spare_register_1_low_1 -> _026099_
   spare_register_1_oai22/A2: spare_register_1_low_1 -> _011459_
   spare_register_1_oai22/B1: spare_register_1_low_1 -> _026099_
   spare_register_1_oai22/B2: spare_register_1_low_1 -> _011456_
   spare_register_1_oai22/Y: (none) -> eco_status_error_summary
   spare_register_1_nor2_0/A: spare_register_1_low_0 -> _049480_
   spare_register_1_nor2_0/B: spare_register_1_low_0 -> eco_status_error_summary
   spare_register_1_nor2_0/Y: (none) -> eco_status_read_n
   spare_register_1_inv_0/A: spare_register_1_low_0 -> eco_status_read_n
   spare_register_1_inv_0/Y: (none) -> eco_status_read
   _093067_/A3: _049480_ -> eco_status_read

_011459_ and _011456_ are the QN outputs of u_regs.err_log_valid and
u_regs.timeout_log_valid. The OAI22 gives the summary high on a read of 0x00C with either log
valid, and the NOR2 and inverter OR it into the read data. The other spares stay tied. No cell
was added, removed, moved or resized in the layout.

The wires of the 11 nets whose pins changed were destroyed between ``global_route
-start_incremental`` and ``-end_incremental``, and ``detailed_route`` routed them with 0
violations in its first iteration. DRT-1231 did not occur. The stage took 41 s from the final
database to the views: 10 s for the change, the routing and its timing report, 9.5 s for the
final report and 16.3 s for the GDS merge.

Sign-off
========

The first sign-off of this ECO listed the signal metals M1 to M7 under ``[frozen] layers``
and failed frozen on 11 of 19 items (for example ``layer/M1: 11 changes: _011456_ (VIA12 new
at 10.935 48.951)``), because that list names the layers that must not change. It now names
the grid's layers (V7, M8, V8, M9), and the run was stopped and made again on the final
scripts:

.. code-block:: text

   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  crossings    7 of 7 items passed, 177 s
   PASS  frozen       10 of 10 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  rtl          6 of 6 items passed, 608 s
   PASS  electrical   13 of 13 items passed, 657 s
   PASS  parasitics   3 of 3 items passed, 659 s
   PASS  slack        36 of 36 items passed, 663 s
   PASS  corners      11 of 11 items passed, 664 s
   PASS  routing      6 of 6 items passed, 1037 s
   PASS  exceptions   3 of 3 items passed, 2146 s
   PASS  clocks       16 of 16 items passed, 2147 s
   PASS  constrained  19 of 19 items passed, 2148 s
   PASS  sdc          21 of 21 items passed, 2150 s
   PASS  drc          3 of 3 items passed, 2887 s
           note: the deck ran on 98 of the die's 490 windows; --seed draws others
   SIGNOFF PARTIAL wpm-eco (not signed off): 17 passed; not run: lock, design, bench, coverage, mutants, gatesim, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

Other notes are left out. The run took 48 minutes. equiv proved the routed netlist equal to
the ECO's synthesized netlist, and rtl matched it to the RTL copy with REVISION = 8'h02 and
STATUS_ERROR_SUMMARY = 1, both with scan_en = 0. Frozen figures: cells_added 2,
cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 11. The instance lists of the
start and final DEF are equal (179,523 instances each) and base_layers found 0 changes. The
two added and two removed cells are therefore the revision ties: the partners, unconnected at
the start, now drive the revision nets, and the old ties drive nothing. Design slack was +52.9
ps setup at SS and +10.2 ps hold at FF.

Timing of the changed paths
===========================

The router's own analysis on the extracted views (final.spef, slow corner for setup, fast for
hold), to u_regs.rdata_core[1]/D:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - setup, address register (u_regs.addr_q[10]) through the read mux, by set_max_delay
     - +336.3
     - +308.7
   * - setup, err_log_valid or timeout_log_valid through the OAI22
     - no path
     - +701.2, +711.3
   * - setup, core reset through the load gate (unchanged pins)
     - +297.1
     - +297.2
   * - hold, timeout_log_valid and err_log_valid through the OAI22
     - no path
     - +62.7, +66.7
   * - hold, err_count_low[1] through the read mux
     - +59.1
     - +67.0
   * - worst setup and hold of the design
     - +45.07, +13.06
     - +45.07, +13.06

The NOR2 and the inverter cost the read-mux path 27.6 ps. Sign-off's own timing gives the
same endpoint +317.2 ps from addr_q[10] at SS, and its worst setup there, +307.1 ps from the
core reset, and its worst hold at FF, +36.2 ps from the flop's own output, pass through no
changed pin.

Not checked
===========

The DRC deck's 98 windows hold none of the ECO's wires, which lie within 20 um of the west
edge between y = 11 and 50 um, so the deck did not judge the change. The router reported 0
violations and the routing check passed on every net. The locked testbench was not run on the
ECO netlist, because its reference model holds the release's ID (0x5750_4D01) and a STATUS
bit 1 of 0. The function rests on the equiv and rtl proofs. The function and layout groups
(bench, gate simulation, placement, grid, antenna, power and IR drop) were not run.
