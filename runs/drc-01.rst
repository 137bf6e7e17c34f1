=========================================
drc-01: DRC draws on the released layout
=========================================

Sign-off's DRC deck runs on 98 of the die's 490 windows a run, drawn by a seed. On the GDS
of run final-03 (commit 16c5cfd, the clean-checkout build of the release), the whole
sign-off drew the default windows, the release run drew the same ones, and seven further
draws ran as ``signoff run signoff/wpm.toml --only drc --seed N``, each into a folder of its
own. flow/drc_windows.py counts the distinct windows of all draws from their window files;
given a folder without window files it stops with an error, as it must.

.. list-table::
   :header-rows: 1

   * - Draw
     - Verdict
     - Markers outside the rules that stock blocks break
     - New windows
     - Windows checked so far
   * - final-03 (default seed)
     - PASS
     - 0
     - 98
     - 98
   * - seed 2
     - PASS
     - 0
     - 52
     - 150
   * - seed 3
     - PASS
     - 0
     - 37
     - 187
   * - seed 4
     - PASS
     - 0
     - 26
     - 213
   * - seed 5
     - PASS
     - 0
     - 17
     - 230
   * - seed 6
     - PASS
     - 0
     - 11
     - 241
   * - seed 7
     - PASS
     - 0
     - 7
     - 248
   * - seed 8
     - PASS
     - 0
     - 5
     - 253

In all, 253 of the 490 windows were checked and none gave a marker outside the stock
rules; 237 windows were not checked. The draws favour the same windows more and more (the
eighth added five), and those left out lie mostly over the SRAM bodies, whose cells the GDS
leaves empty, and in the routing band above the macros, as the map below shows (``#``
checked, ``.`` not; north up, west left, one character a window).

.. code-block:: text

   .#...................#######...#.................
   .....#.#.##........############..####...###..#...
   .#.###...###...###..###########...##....##...#...
   .#..##....##...################....##...##.......
   ##...#.#.......################.........##.#.#..#
   #..###....#...##################...##...##..#....
   #..###...##...################....###...##.#.....
   ###.##...##...################....###...##...##..
   ##.###...##...####...#########....####.##....##..
   ##..##.#.##..#####.#.####.####..#.###...##.#.##..

For final-02 the README counted its two draws as 196 windows; counted by window they were
151, because the second draw repeated 45 of the first.
