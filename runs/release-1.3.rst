==============================
release-1.3: the release run
==============================

Release 1.3 is commit 36db407. Run final-10 cloned it into an empty folder beside the locked
limits, laid out as CI's checkout is, rebuilt it from the RTL to GDS and the hand-off views
with ``make signoff SIGNOFF_ARGS=--record`` and signed it off (SIGNOFF PASS, 30 checks, exit
code 0). ``signoff run signoff/wpm.toml --release --out build/signoff/release`` then ran in
that clone on that same build, with the figures just recorded, and ended with exit code 0
after 101 minutes 56 seconds, on a machine that also ran the ECO rehearsal's sign-off, DRC
draws and CI. Every check that applies passed, the lock, the rebuilt views, all sixteen
faults and the record included.

.. code-block:: text

   signoff 1.6d: wpm (block, asap7)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 4 s
   PASS  rebuilt      6 of 6 items passed, 12 s
   PASS  design       14 of 14 items passed, 12 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  size         2 of 2 items passed, 90 s
   PASS  structure    7 of 7 items passed, 111 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  bench        16 of 16 items passed, 182 s
   PASS  macros       11 of 11 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  crossings    7 of 7 items passed, 338 s
   PASS  coverage     3 of 3 items passed, 402 s
   PASS  rtl          6 of 6 items passed, 563 s
   PASS  gatesim      24 of 24 items passed, 590 s
   PASS  electrical   13 of 13 items passed, 592 s
   PASS  parasitics   3 of 3 items passed, 592 s
   PASS  slack        36 of 36 items passed, 604 s
   PASS  corners      11 of 11 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 762 s
   PASS  routing      6 of 6 items passed, 1133 s
   PASS  power        4 of 4 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1960 s
   PASS  mutants      2 of 2 items passed, 2065 s
   PASS  drc          3 of 3 items passed, 2068 s
   PASS  exceptions   3 of 3 items passed, 3130 s
   PASS  clocks       16 of 16 items passed, 3131 s
   PASS  constrained  19 of 19 items passed, 3132 s
   PASS  sdc          21 of 21 items passed, 3134 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       16 of 16 items passed, 2974 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wpm: 31 passed; not applicable: frozen, antenna, levels

The record check found the run's 20 main figures within 2% of runs/signoff.csv, which
final-10 wrote: setup +141.7 ps at SS, hold +13.0 ps at FF, 56,341 synthesized cells, a cell
area of 9,548 um2, 58.4 mW and 512,662 um of wire among them. The faults were the sixteen of
final-10, each caught by the same check.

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
     - 102,483,632
     - 11762ce585bbe5ac84766175fe1d0a8c5703d8c52aab495507ff8aac5ebb601b
   * - wpm_top.v
     - 8,653,145
     - 1483cbe6ed54f3f3c2db7aad4952633a40d9a218b627a478870d8b8bc0e319dc
   * - wpm_top_SS.spef
     - 79,992,348
     - d8fd2dbef922fabac0f483ceb31af926109edc73ae2781466fa98fde87671ef3
   * - wpm_top_TT.spef
     - 79,992,398
     - a2178586cd40b17fd9c15d8cfd5e2783316f8f9be282c1dff38057714f211cc1
   * - wpm_top_FF.spef
     - 79,992,437
     - b560df16088cb2ba8ed08d4d7e5636d126121a0be5fe79d65025d1f1c5762d4b
   * - wpm_top.lef
     - 238,396
     - 2812e241fc0787a5f51ff1856e6c8d5f814873d57533a885d0ae44de07eee436
   * - wpm_top_SS.lib
     - 3,639,831
     - 5c5303027bb7f015ec1a9f1962f148a4051e7dddc0e98bb095e9f8ac74b7be56
   * - wpm_top_TT.lib
     - 3,678,146
     - 6504252113e368ca25dfe1b1e7e639aa7b43f0f1be1f0c21140eaf985c4fad31
   * - wpm_top_FF.lib
     - 3,679,713
     - 32b3bac8a3ef1030f3f9277f8e53365eb3506e0f967e1c2e4c37e52fccaf4f88
   * - wpm_top_func.sdc
     - 616,738
     - ebd36febe7cc4cdb2ec7ec975f50a5b2ac2f0c305a076061776521aad1943936
   * - wpm_top_shift.sdc
     - 618,048
     - 7c1a031dbd3625d046834d128cf3c1eb7bbfa4c312378835397523a176f6c455

The routed netlist wpm_top.v is the sign-off's netlist (the same SHA-256 as
build/pnr/final.v).

What the release commit leaves out
==================================

The commits after 36db407 add run records, the README, the documents' figures and the
review table, the rehearsal's scripts, configuration and make targets (eco/, flow/eco_metal.tcl,
signoff/wpm-eco.toml and the tools/ includes), the figures of runs/signoff.csv that final-10
wrote, and the tools README. The synthesis script's new handling of top-level parameters
gives the release's netlist unchanged (the same SHA-256, e140d1ebd102..., when synthesized
again with it). Only runs/signoff.csv of these is read by the release's sign-off, by its
record check, and it holds the figures that this build measured.

The project's pending list still holds one row, the placed cell count (64,315 against the
planned 50,000, the function 63,644 and the spares 671), which is the project's own key and
not one of sign-off's checks.
