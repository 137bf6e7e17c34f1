==============================================
drc-02: DRC draws on the layout of release 1.2
==============================================

Sign-off's DRC deck runs on 98 of the die's 490 windows of 10 um a run, drawn by a seed;
sign-off's help does not say how the windows are drawn. On the layout of release 1.2 (run
final-07) the whole sign-off drew its default windows, and further draws ran as ``signoff
run signoff/wpm.toml --only drc --seed N -j 3`` (``-j 4`` for seeds 10 and 11), each into a
folder of its own, in the background of the other runs. Seeds 1 to 6 read the trial build L6
of run cells-03, whose routed DEF and GDS come from the same netlist and scripts and whose
DEF has the same SHA-256 as final-07's; seeds 7 to 33 read run final-08's build, a rebuild
of the release commit whose routed DEF again has that SHA-256, so every draw judged the
same routed design. The default draws of runs final-08 and release-1.2 gave 98 windows each,
none outside the 240 checked before. ``flow/drc_windows.py --map`` counts the distinct
windows of all draws from their window files; the window files of seeds 1 to 6 were lost
with their machine, so their 240 windows are read back from the map that this record printed
after seed 6, as committed in 6ee2029 (``git show 6ee2029:runs/drc-02.rst`` into a file,
then the counter's ``--earlier`` option; given this record with one line of the map taken
out, it stopped with ``9 map lines of 49 windows, where the die has 10 rows`` and exit code
1).

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Time
     - New windows
     - Windows checked so far
   * - final-07 (default seed)
     - PASS
     - within the whole run
     - 98
     - 98
   * - seed 1
     - PASS
     - 52 min
     - 55
     - 153
   * - seed 2
     - PASS
     - 52 min
     - 24
     - 177
   * - seed 3
     - PASS
     - 21 min
     - 22
     - 199
   * - seed 4
     - PASS
     - 21 min
     - 18
     - 217
   * - seed 5
     - PASS
     - 21 min
     - 13
     - 230
   * - seed 6
     - PASS
     - 21 min
     - 10
     - 240
   * - seed 7
     - PASS
     - 17 min
     - 9
     - 249
   * - seed 8
     - PASS
     - 21 min
     - 5
     - 254
   * - seed 9
     - PASS
     - 21 min
     - 10
     - 264
   * - seed 10
     - PASS
     - 13 min
     - 6
     - 270
   * - seed 11
     - PASS
     - 13 min
     - 8
     - 278
   * - seed 12
     - PASS
     - 19 min
     - 4
     - 282
   * - seed 13
     - PASS
     - 18 min
     - 3
     - 285
   * - seed 14
     - PASS
     - 20 min
     - 3
     - 288
   * - seed 15
     - PASS
     - 20 min
     - 3
     - 291
   * - seed 16
     - PASS
     - 20 min
     - 6
     - 297
   * - seed 17
     - PASS
     - 19 min
     - 4
     - 301
   * - seed 18
     - PASS
     - 21 min
     - 4
     - 305
   * - seed 19
     - PASS
     - 21 min
     - 4
     - 309
   * - seed 20
     - PASS
     - 21 min
     - 1
     - 310
   * - seed 21
     - PASS
     - 21 min
     - 10
     - 320
   * - seed 22
     - PASS
     - 20 min
     - 3
     - 323
   * - seed 23
     - PASS
     - 21 min
     - 3
     - 326
   * - seed 24
     - PASS
     - 21 min
     - 2
     - 328
   * - seed 25
     - PASS
     - 21 min
     - 2
     - 330
   * - seed 26
     - PASS
     - 20 min
     - 2
     - 332
   * - seed 27
     - PASS
     - 19 min
     - 3
     - 335
   * - seed 28
     - PASS
     - 18 min
     - 4
     - 339
   * - seed 29
     - PASS
     - 19 min
     - 2
     - 341
   * - seed 30
     - PASS
     - 17 min
     - 3
     - 344
   * - seed 31
     - PASS
     - 17 min
     - 4
     - 348
   * - seed 32
     - PASS
     - 17 min
     - 7
     - 355
   * - seed 33
     - PASS
     - 18 min
     - 3
     - 358

Every draw passed, with no marker outside the rules that stock blocks break too (between
54,381 and 65,066 such markers a draw, in 13 to 15 rules, which sign-off does not judge).
358 of the 490 windows were checked and 132 were not. Seeds 1 and 2 ran beside the sign-off
runs and took 52 minutes each, seeds 3 to 6 ran two at a time with nothing else and took 21;
on the machine of run final-08 the draws took 13 to 21 minutes, four at a time. The new
windows fell from 98 to 55 and 24 for the first seeds and to between 1 and 10 for seeds 7 to
33, so the draws return more and more the same windows; at that rate the last 132 windows
would take far more draws than this release had time for, and some may never be drawn. The
map shows the windows checked (``#``) and not (``.``), north up, west left, one character a
window:

.. code-block:: text

   ###..###.##....#...##########......#....#..#.#.##
   .#.#########.#####.###########..#####.#.##.#.###.
   ##.###...####...##.##############.###.####...###.
   ##.#.####..#....################..###.#.###..###.
   ###.#..#.####.#####################.#...##.#.##.#
   ##.##.#..###.###################.#.##...######.#.
   ########.##...##################.####..#####....#
   ######.#.##..####################.###.#.##...##..
   ######.#.####.#################...########.#.###.
   ##.###.#####..################..#.#####.##.#.##..

Why the 132 windows were never drawn
====================================

``flow/drc_windows.py --def`` measures each window's signal wire in the routed DEF (the
routed segments of the signal nets, clipped to the window; 508,009 um in all, the sign-off's
wire length) and the share of the window under the SRAMs' outlines from their LEFs. Given
only a LEF of an SRAM that the layout does not use, it stopped with ``no macro of the given
LEFs is placed``. Its table for all draws:

.. code-block:: text

   signal wire of the routed DEF: 508009 um; 10 macros
   windows                        state         count  wire um: median      min      max
   beside macros                  checked         297             1377        0     4627
   beside macros                  not checked      65              102       10     1011
   under macros (half or more)    checked          61              120       30     1309
   under macros (half or more)    not checked      67               80       10     1204

The windows that were never drawn hold little signal wire: a median of 102 um beside the
SRAMs and of 80 um over them, against 1,377 um in the windows that were checked beside the
SRAMs. Over half of them (67) lie at least half over an SRAM body, where the GDS holds only
the SRAMs' pins and the routing above them, since the kit has no layout for the SRAMs; the
other 65 lie beside the SRAMs. The draws thus appear to favour windows with more signal
wire; that is what the counts show, not what sign-off's help states, and windows with no
signal wire at all were drawn too, so wire is not the draw's only weight. The 132 windows
were not checked by the deck, and sign-off offers no way to choose windows, so they stay
unchecked and are listed as such in the README. Release 1.1's layout had 253 windows checked
by eight draws (run drc-01).
