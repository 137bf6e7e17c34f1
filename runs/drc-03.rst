===============================================
drc-03: DRC draws on the layout of release 1.3
===============================================

Sign-off's DRC deck runs on 98 of the die's 490 windows of 10 um a run, drawn by a seed. On the
layout of release 1.3 the whole sign-off of run final-10 drew its default windows, and further
draws ran as ``signoff run signoff/wpm.toml --only drc --seed N -j 3``, each into a folder of
its own, in the background of the release's other runs. They read the build of trial D in
run setup-02, whose synthesized netlist and routed DEF have the same SHA-256 as final-10's
(d9d46c75abb2... for the DEF), so every draw judged the released design. Two or three draws
ran at a time beside the whole sign-off, the release run and the ECO rehearsal's sign-off,
and each took 37 to 55 minutes, against 13 to 21 minutes for the draws of run drc-02 on a
quieter machine. ``flow/drc_windows.py`` counts the distinct windows of all draws from their
window files.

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

Every draw passed. After ten seeds, 271 of the 490 windows are checked and 219 are not, short of the
358 that 33 seeds reached on release 1.2's layout (run drc-02). The new windows per seed fell
at much the same rate as there (264 after nine seeds on release 1.2, 267 here, and 270 and
271 after ten), so some 23 further seeds would be needed to reach 358. They were not run in
this release's time. The map of the checked windows, north up, one character a window (``#`` checked):

.. code-block:: text

   .#.......#.........##########..#.............#...
   .....#.#.##........###########...####.#.###..###.
   .#####...###....##.###########....###...##...#...
   .#...##....#..####.###########.....##...##.......
   ##...#.#.....#.###############..........#..#.#...
   ##.##....##...##################....#.......##...
   #..###.#.##...#################...###...##.#.....
   ###.##...##..##################.#.###...##...##..
   ##.###.#.##...#################...####.###...###.
   ##..##.#.###.#########.#######..#.###...##.#.##..
