==============================================
drc-02: DRC draws on the layout of release 1.2
==============================================

Sign-off's DRC deck runs on 98 of the die's 490 windows of 10 um a run, drawn by a seed, and
the draw favours windows that hold more signal wire. On the layout of release 1.2 (run
final-07; the draws by seed read the trial build L6 of run cells-03, whose routed DEF and GDS
come from the same netlist and scripts and whose DEF has the same SHA-256) the whole
sign-off drew its default windows, and further draws ran one after another as ``signoff run
signoff/wpm.toml --only drc --seed N -j 3``, each into a folder of its own, in the
background of the other runs. ``flow/drc_windows.py --map`` counts the distinct windows of
all draws from their window files.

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

Every draw passed, with no marker outside the rules that stock blocks break too (between
59,911 and 62,834 such markers a draw, in 14 or 15 rules, which sign-off does not judge).
240 of the 490 windows were checked and 250 were not. Seeds 1 and 2 ran beside the sign-off
runs and took 52 minutes each, seeds 3 to 6 ran two at a time with nothing else and took 21.
The new windows fell from 98 to 55, 24, 22, 18, 13 and 10, so the draws return more and more the
same windows. The windows never drawn lie over the SRAM bodies, whose cells the GDS leaves
empty, and in the routing band above the macros, both of which hold little signal wire, as
the map shows (``#`` checked, ``.`` not; north up, west left, one character a window).
Release 1.1's layout had 253 windows checked by eight draws (run drc-01); release 1.2's
remaining 250 windows were not checked.

.. code-block:: text

   .#.......#...........########......#.............
   .....#.#.##.....#..##########...##.##.#.##...###.
   .#..##...##.....##.###########....###...##...#...
   .#.........#....###############....##...#........
   ##.....#.......#########.#######........#..#.#..#
   ...##.....#...##################....#.......#....
   #..###...##...#################....##...##.#.....
   ###.##...##...####.##########.#...###...#....#...
   ##.###...##...#####..#########.....###..##....##.
   ##..##.#.##...###########.####..#.###...##.#.##..
