==============================
release-1.2: the release run
==============================

Release 1.2 is commit ba11c80. The commit was cloned into an empty folder beside the locked
limits, laid out as CI's checkout is, with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--record`` rebuilt it from the RTL to GDS and the hand-off views and signed it
off (run final-08: SIGNOFF PASS, 30 checks, exit code 0 after 27 minutes 39 seconds; the
same netlist, routed DEF, figures and views as run final-07). ``signoff run
signoff/wpm.toml --release --out build/signoff/release`` then ran in that clone on that same
build, with the figures just recorded, and ended with exit code 0 after 40 minutes 52
seconds, of which the faults took the last 26. Every check that applies passed, the lock,
the rebuilt views, all fifteen faults and the record included.

.. code-block:: text

   signoff 1.6d: wpm (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  design       14 of 14 items passed, 7 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  bench        16 of 16 items passed, 82 s
   PASS  macros       11 of 11 items passed, 95 s
   PASS  crossings    7 of 7 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  rtl          6 of 6 items passed, 187 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 214 s
   PASS  slack        36 of 36 items passed, 216 s
   PASS  corners      11 of 11 items passed, 222 s
   PASS  lvs          7 of 7 items passed, 263 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      24 of 24 items passed, 315 s
           note: simulated by the project's own models: ICGx1_ASAP7_75t_R
   PASS  power        4 of 4 items passed, 390 s
   PASS  routing      6 of 6 items passed, 434 s
   PASS  mutants      2 of 2 items passed, 528 s
   PASS  ir           2 of 2 items passed, 539 s
   PASS  drc          3 of 3 items passed, 541 s
           note: the deck ran on 98 of the die's 490 windows; --seed draws others
           note: 59911 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 912 s
   PASS  clocks       16 of 16 items passed, 913 s
   PASS  constrained  19 of 19 items passed, 913 s
   PASS  sdc          21 of 21 items passed, 914 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       15 of 15 items passed, 1534 s
           note: the project is over 3 GB, so its copies lack 107 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wpm: 31 passed; not applicable: frozen, antenna, levels

Lines left out above are other notes of sign-off, the same as in runs final-07 and final-08.

Lock, rebuilt and record
========================

The lock check found 0 of the 38 locked files missing or changed (the limits and the
testbench of release 1.1, every file under tb/ and the cases under tests/cases/), no pending
row outside the locked list, and the locked limits file included. The rebuilt check
compared each committed view with the one just built: the LEF and both SDC files were
equal, and no entry of the three Liberty models differed. The record check compared 20
figures of this run with those that final-08 had written to runs/signoff.csv, and each lay
within its bound; all were equal but the core area, which the file rounds (46,503 measured,
46,504 recorded). Mutants read 30 of 30 and 20 of 20.

Faults
======

All fifteen of the project's faults were planted, the two release-only ones included, and
each was caught. The first failing item is the one that sign-off named; the patches and
scripts are in tests/faults/, and runs faults-01 and cells-03 give what each damages (R1,
R11 and the eight-cycle latency were redrawn for release 1.2's structure).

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
     - ir: drop on VDD 11.283% against 2.4%, 79 mV
   * - signal_wire_on_m8 (release only)
     - routing: a corner spacing marker on M2 where the copy's wire leaves the layer
   * - scan_chain_broken
     - its command ``make scan-shift-final`` exited 2 with ``SCAN FAIL: 1 of 16 chains``

The cases run is named ``bench:run/test=cases,cases=cases.list``: it plays the locked
list's cases and the lane error case.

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
     - 102,252,698
     - 0789cb14916c1ba831ee09478aa3a230f26954e513a2ff9992ef81195c276daa
   * - wpm_top.v
     - 8,535,944
     - 6870803d935ac6d4d08357b5d267d83413690b21c22ed8ca87eb682f81bd870a
   * - wpm_top_SS.spef
     - 78,751,568
     - f3bd496112aa9a4fb17569d06982c23a659959a3cb8478915f08d52f472f07fc
   * - wpm_top_TT.spef
     - 78,751,575
     - e091342f119f7d79e012e9b1ae2b3a5597c5b48ec451227987914e61b760d2f4
   * - wpm_top_FF.spef
     - 78,751,680
     - ee80819fb620c602b349608711c576bab4bd5cf23f39dc9c8e3a5ecce47da8e0
   * - wpm_top.lef
     - 238,390
     - 1b4bbbb951ced81a260a6f65c940b15ae08fb6ba6a0cfa47f8cf11f63384ba36
   * - wpm_top_SS.lib
     - 3,545,381
     - 1d8aa352fa42e29ad522f20da7e880f23b9b983a663bb29f8a00c1865907fe39
   * - wpm_top_TT.lib
     - 3,535,582
     - e10db81684f8153aa6d51977227ce182446ceb9cb01a5ac4be6768afc49c5ab3
   * - wpm_top_FF.lib
     - 3,570,139
     - 8df6bb18af395b7997bb471a009893841ba7147310a1358faaa16ab32a3f46aa
   * - wpm_top_func.sdc
     - 613,478
     - 0f67cc8cccd006900ed5387db8e6e50000a874b44af5c777f3c09675bf11493a
   * - wpm_top_shift.sdc
     - 614,788
     - 9996d7b4c076eb3c9dc6b7cc962ce0c08523d11084e3541fd6133138098ceba6

The routed netlist wpm_top.v is the sign-off's netlist (the same SHA-256 as
build/pnr/final.v). Run final-07 recorded no checksums of its views, so only the committed
LEF, Liberty and SDC views, the synthesized netlist and the routed DEF could be compared
with that build.

What the release commit leaves out
==================================

The commits after ba11c80 add run records, the README, the specification's and the
integration notes' figures, the review table's wording, the pending row's figures, the
figures of runs/signoff.csv that final-07 wrote (equal to those of final-08), and options of
the DRC window counter (flow/drc_windows.py). None of them is read by the build; only
runs/signoff.csv is read by sign-off, by its record check, and it holds the figures that
this build measured. So the released RTL, constraints, scripts, settings, views and faults
are those that were built and signed off here.

The project's pending list still holds one row, the placed cell count (62,237 against the
planned 50,000), which is the project's own key and not one of sign-off's checks.
