==============================
release-1.1: the release run
==============================

Release 1.1 is commit 775fd25, whose layout is that of release 1.0. The commit was cloned
into an empty folder beside the locked limits, laid out as CI's checkout is, with an empty
build folder, and ``make signoff SIGNOFF_ARGS=--record`` rebuilt it from the RTL to GDS and
the hand-off views and signed it off (run final-05: SIGNOFF PASS, 30 checks, exit code 0
after 66 minutes 9 seconds). ``signoff run signoff/wpm.toml --release --out
build/signoff/release`` then ran in that clone on that same build, with the figures just
recorded, and ended with exit code 0 after 113 minutes 19 seconds, of which the faults
took the last 67. Every check that applies passed, the lock, the rebuilt views, the faults
and the record included.

.. code-block:: text

   signoff 1.6d: wpm (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 13 s
   PASS  design       14 of 14 items passed, 16 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 112 s
   PASS  size         2 of 2 items passed, 118 s
   PASS  structure    7 of 7 items passed, 144 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  bench        16 of 16 items passed, 149 s
   PASS  macros       11 of 11 items passed, 168 s
   PASS  crossings    7 of 7 items passed, 313 s
   PASS  coverage     3 of 3 items passed, 387 s
   PASS  equiv        6 of 6 items passed, 397 s
   PASS  parasitics   3 of 3 items passed, 505 s
   PASS  electrical   13 of 13 items passed, 506 s
   PASS  slack        36 of 36 items passed, 514 s
   PASS  corners      11 of 11 items passed, 516 s
   PASS  rtl          6 of 6 items passed, 612 s
   PASS  gatesim      24 of 24 items passed, 631 s
           note: simulated by the project's own models: ICGx1_ASAP7_75t_R
   PASS  lvs          7 of 7 items passed, 770 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        4 of 4 items passed, 1022 s
   PASS  routing      6 of 6 items passed, 1159 s
   PASS  mutants      2 of 2 items passed, 1351 s
   PASS  ir           2 of 2 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 1535 s
           note: the deck ran on 98 of the die's 490 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 2787 s
   PASS  clocks       16 of 16 items passed, 2788 s
   PASS  constrained  19 of 19 items passed, 2788 s
   PASS  sdc          21 of 21 items passed, 2790 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       15 of 15 items passed, 3999 s
           note: the project is over 3 GB, so its copies lack 107 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wpm: 31 passed; not applicable: frozen, antenna, levels

Lines left out above are other notes of sign-off, the same as in run final-05.

Lock, rebuilt and record
========================

The lock check found the locked limits file present and unchanged (``0 of 1 locked files
are missing or changed``). The rebuilt check compared each committed view with the one just
built: the LEF and both SDC files were equal, and no entry of the three Liberty models
differed. The record check compared 20 figures of this run with those that final-05 had
written to runs/signoff.csv, and each lay within its bound; all were equal but the core
area, which the file rounds (46,503 measured, 46,504 recorded). The file did not change.

Faults
======

All fifteen of the project's faults were planted, the two release-only ones included, and
each was caught. The first failing item is the one sign-off named; the patches and scripts
are in tests/faults/ and run faults-01 gives what each damages.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - Caught by
   * - r1_pull_without_credit
     - bench, stalls run: a beat's byte enables differ from the expected ones
   * - r2_early_response_dropped
     - bench, cases run: the drain is unfinished after 4,000 cycles
   * - r3_drop_sends_beat
     - bench, opcodes run: a beat with no pull outstanding
   * - r4_fast_go_and_go_err_unknown
     - bench, latency run: no beat 200 cycles after the WritePull
   * - r6_two_lanes_complete_one_entry
     - bench, cases run: a completion for an index that holds no request
   * - r11_beat_shown_twice
     - bench, stalls run: d2h_valid dropped without a transfer
   * - r12_late_snoop_on_reused_index
     - bench, cases run: a bogus beat without an early snoop report
   * - r13_drop_before_line_never_completes
     - bench, opcodes run: the drain is unfinished after 6,000 cycles
   * - r14_completion_reservation_raised
     - bench, stalls run: a completion for an index that holds no request
   * - r15_stale_pull_not_drained
     - bench, resets run: stale responses not answered after 3,000 cycles
   * - r17_four_credits
     - its command (bench and goals in the copy) exited 1 with ``fail bench_line_rate:``
   * - pull_latency_eight_cycles
     - its command exited 1 with ``fail bench_pull_latency_cycles: 8 (at most 7)``
   * - bumps_west_half (release only)
     - ir: drop on VDD 11.885% against 2.4% (83.2 mV), and 11.364% on VSS
   * - signal_wire_on_m8 (release only)
     - routing: minimum area on M2 and M8, minimum width on M8, and ``top_layer: 1 nets
       above M7``
   * - scan_chain_broken
     - its command ``make scan-shift-final`` exited 2 with ``SCAN FAIL: 1 of 16 chains``

Views
=====

The views of the build that this run judged. The LEF, the Liberty models and the SDC files
are committed in views/ and equal these byte for byte; the GDS, the routed netlist and the
SPEF stay build products (``make views`` writes them to build/pnr/views/). Sizes in bytes,
checksums SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - View
     - Bytes
     - SHA-256
   * - wpm_top.gds
     - 103,605,106
     - 321ec4833022a42af8d74773b807a22feb755eb97f7b1b98a8cc6ea7c45838bf
   * - wpm_top.v
     - 8,934,358
     - 8b8c44afed033696ae3a9abde159f54a2db147ddd255ed42994cbb582437779c
   * - wpm_top_SS.spef
     - 87,281,024
     - 0fc880d38e88fc1befc9b0bad72865f873305c441a467a6f6dfeda5aec846cc5
   * - wpm_top_TT.spef
     - 87,281,072
     - da35c81eea5a9e7ee2080b93c412d73cf33bec0bd5fa5481fae83bce7718c304
   * - wpm_top_FF.spef
     - 87,281,164
     - 3342c1a7e71e31b38ffb18c337bd37d4673bb6022accefd783c9b2fe31d0708c
   * - wpm_top.lef
     - 238,416
     - 4df1eaf5494017e6eb0c39812992edde1f0050f51b8dc6c368b3c9c23fc02a20
   * - wpm_top_SS.lib
     - 3,644,401
     - 5529ab8a0d56b9d00e91991f7f69a9f54bfde6a5dec591542974b72be9035ac2
   * - wpm_top_TT.lib
     - 3,665,768
     - 1e4cc14cbd00e25962af60045ce6323cd07d2b3acaedb2fde8740435ab75d68b
   * - wpm_top_FF.lib
     - 3,843,932
     - a9798d08a4ec6fc825b6d4175fa3c6352cb7115d3ab39dcd77d7f27495ad0cbf
   * - wpm_top_func.sdc
     - 601,075
     - f7304cb330bfe92fb69f05c1397029dc111888e3525c5f9384fa89d1176ca282
   * - wpm_top_shift.sdc
     - 602,385
     - ddd794ace74163ff6b0a3175256081586339656f551921f929eaa078b216a96d

Every view but the GDS has the same checksum as in run final-04, an earlier rebuild of the
same commit. Final-04's GDS had another checksum (35086a1c...); its file was lost with that
build, so the two could not be compared. Final-04 found its own GDS to differ from release
1.0's only in the header records that carry the date of writing.

What the release commit leaves out
==================================

The commits after 775fd25 add run records (runs/final-04.rst, final-05.rst, faults-01.rst,
this record and the index), the README and the tools list in tools/README.rst. None of
them is read by the build, so the released RTL, constraints, scripts, settings, views and
faults are those that were built and signed off here.

The project's own pending list still holds one row, the placed cell count (67,424 against
the planned 50,000), which is the project's own key and not one of sign-off's checks.
