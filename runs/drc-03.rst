===============================================
drc-03: DRC draws on the layout of release 1.3
===============================================

Sign-off's DRC deck runs on 98 of the die's 490 windows of 10 um a run, drawn by a seed. On the
layout of release 1.3 the whole sign-off of run final-10 drew its default windows, and further
draws ran as ``signoff run signoff/wpm.toml --only drc --seed N -j 3``, each into a folder of
its own. Seeds 1 to 10 ran in the background of the release's other runs, two or three at a
time beside the whole sign-off, the release run and the ECO rehearsal's sign-off, and took 37
to 55 minutes each. Seeds 11 to 34 ran later at commit f1f99e5, four or five at a time with
three threads each, beside one draw on the ECO rehearsal's layout (run eco-02) and the IR report
of run ir-05, and took 30 to 38 minutes each; draws of seeds 35 to 37 were stopped a few
minutes after their start, once the count had passed 358, and are not counted. Every draw read
a build whose synthesized netlist and routed DEF have the same SHA-256 as final-10's
(d9d46c75abb2... for the DEF): the build of trial D in run setup-02 for seeds 1 to 10, and
the same folder, untouched, for seeds 11 to 34, so every draw judged the released design.
``flow/drc_windows.py`` counts the distinct windows of all draws from their window files. The
whole sign-off's folder no longer holds its window files, so its draw is counted from the map
that this record held after seed 10 (``--earlier`` with ``git show 4533845:runs/drc-03.rst`` in
a file); the window files of seeds 1 to 34 alone give the same 364 windows.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Time
     - New windows
     - Windows checked so far
   * - final-10 (default seed)
     - PASS
     - within the whole run
     - 98
     - 98
   * - seed 1
     - PASS
     - 44 min
     - 51
     - 149
   * - seed 2
     - PASS
     - 46 min
     - 29
     - 178
   * - seed 3
     - PASS
     - 46 min
     - 24
     - 202
   * - seed 4
     - PASS
     - 52 min
     - 20
     - 222
   * - seed 5
     - PASS
     - 52 min
     - 14
     - 236
   * - seed 6
     - PASS
     - 50 min
     - 11
     - 247
   * - seed 7
     - PASS
     - 37 min
     - 8
     - 255
   * - seed 8
     - PASS
     - 38 min
     - 3
     - 258
   * - seed 9
     - PASS
     - 55 min
     - 9
     - 267
   * - seed 10
     - PASS
     - 55 min
     - 4
     - 271
   * - seed 11
     - PASS
     - 30 min
     - 10
     - 281
   * - seed 12
     - PASS
     - 32 min
     - 4
     - 285
   * - seed 13
     - PASS
     - 31 min
     - 3
     - 288
   * - seed 14
     - PASS
     - 32 min
     - 2
     - 290
   * - seed 15
     - PASS
     - 36 min
     - 6
     - 296
   * - seed 16
     - PASS
     - 37 min
     - 6
     - 302
   * - seed 17
     - PASS
     - 36 min
     - 7
     - 309
   * - seed 18
     - PASS
     - 34 min
     - 3
     - 312
   * - seed 19
     - PASS
     - 34 min
     - 3
     - 315
   * - seed 20
     - PASS
     - 34 min
     - 2
     - 317
   * - seed 21
     - PASS
     - 34 min
     - 7
     - 324
   * - seed 22
     - PASS
     - 34 min
     - 4
     - 328
   * - seed 23
     - PASS
     - 38 min
     - 2
     - 330
   * - seed 24
     - PASS
     - 36 min
     - 3
     - 333
   * - seed 25
     - PASS
     - 38 min
     - 3
     - 336
   * - seed 26
     - PASS
     - 37 min
     - 2
     - 338
   * - seed 27
     - PASS
     - 37 min
     - 4
     - 342
   * - seed 28
     - PASS
     - 35 min
     - 3
     - 345
   * - seed 29
     - PASS
     - 36 min
     - 2
     - 347
   * - seed 30
     - PASS
     - 35 min
     - 3
     - 350
   * - seed 31
     - PASS
     - 35 min
     - 4
     - 354
   * - seed 32
     - PASS
     - 35 min
     - 7
     - 361
   * - seed 33
     - PASS
     - 36 min
     - 1
     - 362
   * - seed 34
     - PASS
     - 34 min
     - 2
     - 364

Every draw passed, with no marker outside the rules that stock blocks break too (between
55,225 and 67,610 such markers a draw of seeds 11 to 34, in 14 or 15 rules, which sign-off does
not judge). After 34 seeds, 364 of the 490 windows are checked and 126 are not, above the 358
that 33 seeds reached on release 1.2's layout (run drc-02). The new windows per seed fell as
there: 10 for seed 11, then between 1 and 7. After ten seeds the count was 271, and this
record said then that some 23 further seeds would be needed; 22 were. The map of the checked
windows, north up, west left, one character a window (``#`` checked):

.. code-block:: text

   ###..###.##....#...##########..#........#..#.#.##
   .#.###.####..####..###########.######.#.####.###.
   .#####...####.#.##.##############.###.####...###.
   ##.#.####.##..####.############...###.#.###..###.
   ######.#.##########################.#...##.#.##.#
   ##.##.#..###.###################.#.##...######.#.
   ########.##...##################.#####.#####....#
   ######.#.##..####################.###.#.##...##..
   ######.#.####.#################...########.#.###.
   ##.###.#####.#################..#.#####.##.#.##..

The 126 windows that were never drawn
=====================================

``flow/drc_windows.py --def build/pnr/final.def`` with the two SRAM LEFs of the kit gives the
signal wire of each window and the share of it under the SRAMs:

.. code-block:: text

   signal wire of build/pnr/final.def: 512662 um; 10 macros
   windows                        state         count  wire um: median      min      max
   beside macros                  checked         301             1432        0     5071
   beside macros                  not checked      61               88        0      904
   under macros (half or more)    checked          63              127       10     1379
   under macros (half or more)    not checked      65               70       10     1262

As on release 1.2, the windows that were never drawn hold little signal wire (a median of 88
um beside the SRAMs and 70 um over them, against 1,432 um in the checked windows beside the
SRAMs), and just over half of them lie at least half over an SRAM body, whose cells the GDS
leaves empty. They were not checked by the deck, and sign-off offers no way to choose windows,
so they stay unchecked and are listed as such in the README.

The ECO rehearsal's layout
==========================

One further draw, ``signoff run signoff/wpm-eco.toml --only drc --seed 5 -j 3``, read the
rehearsal's layout of run eco-02. Its windows include columns 0 and 1 of row 5 (counted from
the south-west), which hold every new wire of the ECO; see run eco-02.
