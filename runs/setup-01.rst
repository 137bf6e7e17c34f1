=====================================================================
setup-01: where release 1.2 lost its setup margin against release 1.1
=====================================================================

Setup at SS fell from +154.7 ps (release 1.1, run final-05) to +66.0 ps (release 1.2, run
final-07). Run final-07 named the five worst endpoints and left the rest of the loss untraced.
This run lists the worst setup path to each of the worst endpoints of ``core_clk`` on both
routed layouts, groups them by the units at their ends and by path class, and names the cause
of every group that lost more than 30 ps.

Both layouts were rebuilt from clean clones of their commits with ``make synth final
PNR_THREADS=4``. The routed netlists equal the released ones by SHA-256 (8b8c44afed03...779c
for 775fd25 as in run final-09, 6870803d935a...870a for ba11c80 as in run release-1.2), and
release 1.2's synthesized netlist and routed DEF equal those of run final-08. The path lists
come from flow/setup_paths.tcl, which loads the final database with the slow corner's
Liberty alone, the functional mode of flow/constraints/wpm.sdc and the layout's own SPEF, and
flow/setup_compare.py groups and compares them::

   make pnr-setup-paths PNR_DIR=<clone>/build/pnr PNR_THREADS=4 PNR_PATHS_DETAIL="1 2"
   python3 flow/setup_compare.py <1.1>/build/pnr/setup_paths.txt <1.2>/build/pnr/setup_paths.txt

Each list holds 500 endpoints. The same script with a count of 6,000 gave deeper lists,
from which the release 1.1 figures of endpoints outside its worst 500 are taken. The script
reads the worst slack as +132.6 ps on release 1.1 and +55.9 ps on release 1.2, which is 22.1
and 10.1 ps below sign-off's own timing, so it reads a loss of 76.7 ps where sign-off reads
88.7 ps. Every figure below is the script's.

Groups that lost
================

Start and end are the top-level instances of wpm_top (or the port). The release 1.1 worst is
that of the 6,000-endpoint list where the group had no endpoint in the worst 500 (marked \*).
Medians are over the group's endpoints among the worst 500.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Class
     - Endpoints 1.1 / 1.2
     - Worst 1.1
     - Worst 1.2
     - Median 1.1 / 1.2
     - Loss
     - Cause
   * - u_decode
     - u_regs
     - reg-to-reg
     - 0 / 1
     - +203.0\*
     - +55.9
     - \- / +55.9
     - 147.1
     - lane codes
   * - u_decode
     - u_sched
     - reg-to-reg
     - 0 / 3
     - +288.2\*
     - +57.4
     - \- / +61.1
     - 230.8
     - lane codes
   * - u_tracker
     - u_regs
     - reg-to-reg
     - 0 / 1
     - +316.6\*
     - +58.8
     - \- / +58.8
     - 257.8
     - lane codes
   * - u_completion
     - u_completion
     - reg-to-reg
     - 55 / 138
     - +178.3
     - +72.6
     - +195.2 / +119.2
     - 105.7
     - sizing
   * - u_sched
     - u_lines
     - reg-to-reg
     - 6 / 39
     - +196.7
     - +74.0
     - +198.0 / +122.7
     - 122.7
     - issue cone, sizing
   * - u_sched
     - u_sched
     - reg-to-reg
     - 16 / 16
     - +165.7
     - +86.6
     - +196.6 / +109.9
     - 79.1
     - sizing
   * - u_tracker
     - u_sched
     - reg-to-reg
     - 0 / 1
     - +210.2\*
     - +92.9
     - \- / +92.9
     - 117.3
     - lane codes
   * - u_sched
     - d2h_byte_en
     - reg-to-output
     - 23 / 62
     - +179.2
     - +94.9
     - +196.8 / +108.0
     - 84.3
     - output mux, placement, sizing
   * - u_decode
     - u_tracker
     - reg-to-reg
     - 7 / 18
     - +151.2
     - +95.5
     - +194.4 / +116.7
     - 55.7
     - lane codes, sizing
   * - u_sched
     - d2h_data
     - reg-to-output
     - 357 / 172
     - +132.6
     - +97.5
     - +188.5 / +119.0
     - 35.1
     - output mux, sizing
   * - d2h_ready
     - u_sched
     - input-to-reg
     - 0 / 28
     - +209.2\*
     - +97.8
     - \- / +122.8
     - 111.4
     - read pointer copies
   * - u_tracker
     - u_tracker
     - reg-to-reg
     - 0 / 8
     - +205.5\*
     - +98.5
     - \- / +116.9
     - 107.0
     - lane codes, sizing
   * - wr_valid
     - u_write
     - input-to-gate
     - 4 / 4
     - +157.5
     - +110.0
     - +170.9 / +118.3
     - 47.5
     - slot gates
   * - u_write
     - u_tracker
     - reg-to-reg
     - 1 / 1
     - +177.1
     - +116.0
     - +177.1 / +116.0
     - 61.1
     - sizing
   * - u_write
     - u_sched
     - reg-to-reg
     - 17 / 7
     - +169.5
     - +121.3
     - +188.1 / +126.8
     - 48.2
     - sizing
   * - u_completion
     - cmp_valid
     - reg-to-output
     - 0 / 1
     - +232.3\*
     - +123.4
     - \- / +123.4
     - 108.9
     - sizing

No path from an SRAM or into one is among the worst 500 of either layout (release 1.2's 500th
endpoint reads +134.0 ps), so the line buffer's new bank mux ahead of the read register and
the SRAM writes straight from the slots cost no setup here. The clock is not a cause either.
The median launch latency rose by 13 to 24 ps, but capture rose with it. In each group with
endpoints in both lists the median skew changed by -2.4 to +8.6 ps, mostly in setup's favour.

Causes
======

Sizing by the repair after the clock tree affects every group. The router's repair after
the tree sizes all cells together and swaps threshold voltages. In release 1.1 one endpoint
failed there (the enable of ``u_write.u_slot1_east_gate``, -37.2 ps), and the repair
resized 13,554 cells (3,796 up, 9,613 threshold swaps), which raised the estimated slack to
+138.4 ps. SLVT cells rose from 1,599 after placement to 7,168. In release 1.2 nothing failed (+5.5 ps), so
the repair spent slack for area. It resized 16,995 cells and stopped at +12.8 ps, and SLVT
fell from 4,154 to 2,576. The routed layouts keep 7,176 and 2,577 SLVT cells (10.6% and 4.1%).
Release 1.1's margin therefore came from a violation that set off a global upsizing. Of the
3,948 endpoints in both 6,000-endpoint lists, the 727 whose depth did not change lost a median
56.9 ps. The SLVT share of their path cells was 25 points lower and their cell delay 68.3 ps
longer, while wire delay and skew changed by +0.0 and +2.6 ps. The compare script prints:

.. code-block:: text

   All 3948 endpoints in both lists, median change: slack -63.9, levels +1.0, SLVT share -9.1%,
     logic +90.6, wire -1.7, skew +0.8, hops -0.8 um
   The 727 of them at the same depth, median change: slack -56.9, levels +0.0, SLVT share -25.0%,
     logic +68.3, wire +0.0, skew +2.6, hops +0.2 um

The completion queue, whose RTL did not change, shows it plainly:

.. code-block:: text

   u_completion.tail_select[26] -> u_completion.buffer[328]
   1.1  +289.0 ps  11 levels  SLVT/LVT/RVT 2/6/3   data arrival  906.4 ps
   1.2   +72.6 ps  10 levels  SLVT/LVT/RVT 0/0/10  data arrival 1158.6 ps

The lane codes (candidate S2 of run cells-03) lengthen the worst paths, as final-07 found.
Repeat and ready are now decoded after the group reduction that also carries the completion
claim, so the paths from a lane's effect or an entry's state run through the entries'
completion logic, the code reduction and the decode. The depth doubled:

.. code-block:: text

   endpoint                         1.1               1.2
   u_regs.error_valid[0]            +248.1 ps, 13 lv  +55.9 ps, 26 lv (lane0_effect[22], 314 um)
   u_sched.stage_ready[1]           +228.0 ps, 10 lv  +57.4 ps, 21 lv (lane0_effect[12])
   u_sched.stage_live[0]            +288.2 ps, 11 lv  +80.0 ps, 25 lv (lane0_effect[22])
   u_tracker.lane0_found_status0[4] +288.1 ps, 10 lv +112.3 ps, 17 lv (entry[304].ext_done)

These paths already carry 65% SLVT (17 of 26 cells on the worst), so sizing cannot win them
back. The worst runs from ``u_decode`` in the control region to ``u_regs``
at the west end, and six inverters in a row (93 ps) carry it over that distance.

In the issue cone (``u_sched`` into ``u_lines``), the arbitration's RTL did not change, but
synthesis now puts ``issue_ok`` (35 loads) at the head of a 22-level cone. Slice 3's
``ce[1]`` fell from +206.3 ps (21 levels from ``u_sched.live[1]``) to +74.0 ps (22 levels
from ``issue_ok``). No path from ``issue_ok`` is among the worst 6,000 of release 1.1, and
195 are in release 1.2. Synthesis's own worst path by ideal clocks moved with it, from
-45.4 ps (``beat1_uqid``) to -115.3 ps (``issue_ok`` to ``issued_hole``).

The output mux (candidate S1) reads the D2H queue at a one-hot pointer of four entries, where
release 1.1 chose between two. Median depth to ``d2h_data`` rose from 3 to 5, and the median
SLVT share of those cells fell from 33% to none. ``d2h_data[474]`` fell from +206.0 to +97.5 ps. The byte enables also moved
away from their pins, since the queue's byte-enable entries have a clock gate of their own at
the east end. Their median path grew by 46.7 um, and ``d2h_byte_en[31]`` fell from +209.0 ps
(span 11.7 um) to +94.9 ps (span 56.8 um).

The read pointer copies (S1) take ``d2h_ready`` as a load enable on 80 flops along the strip,
where release 1.1 loaded it as data into 20. The path grew from +209.2 ps (4 levels into
``d2h_select[3]``) to +97.8 ps (9 levels into ``read_at[12]``, span 152 um).

The slot gates (S1) are now ten gates in the slices' channels. ``wr_valid`` reaches them in 6
levels where it reached release 1.1's gates in 4, over the same 236 um, and the path fell
from +157.5 to +110.0 ps.

Fixes
=====

The first two fixes are needed together. Neither is expected to move the worst slack much
alone. Trial L5 of run cells-03 reverted the lane codes and read only 2.7 ps better than
release 1.2, because the repair then sized the remaining paths down to a similar margin. A
margin alone is expected to leave the lane-code paths, which already carry 65% SLVT, near
their present figure. In order of effect:

1. Flow, the repair after the clock tree. Give it a setup margin (``SETUP_SLACK_MARGIN`` in
   flow/config.mk), so that it sizes toward that margin even when no endpoint fails, instead
   of recovering area. Paths of unchanged depth lost a median 56.9 ps to sizing, which is
   the most this can return. The SLVT limit (35%) and hold must be watched, although release
   1.1 reached only 10.6% SLVT this way.
2. RTL, tracker and register block. Flag repeat and ready per entry ahead of the reduction,
   as release 1.1 did, and put a register on the error log's capture in ``wpm_regs``. The
   log is read over the register port, so the extra cycle is not seen. A synthesis of
   candidate S3 with the lanes' codes reverted came out 460 cells larger (run cells-03).
   Release 1.1 reached the four endpoints above in 10 to 13 levels, where release 1.2 takes
   17 to 26.
3. RTL, pull scheduler. Apply ``issue_ok`` to the selected issue, not to every candidate,
   so that its register stays off the head of the 22-level cone to the SRAM enables and
   addresses (+74.0 ps).
4. Placement and RTL, D2H side (+94.9 to +97.8 ps, so low priority). Place the queue's
   byte-enable entries beside the byte-enable pins, and narrow the pointer copies that take
   ``d2h_ready`` as an enable.

Below the lane-code paths, release 1.2's next endpoints are the completion queue (+72.6 ps),
which lost to sizing alone, and the issue cone (+74.0 ps). None of these fixes was tried in
this run.

Notes
=====

The compare script was run on a copy of release 1.2's list with one field renamed, and on a
missing file. It stopped with exit status 1 both times
(``setup_compare: bad_paths.txt:2: expected wire=..., found 'wires=45.9'``, and ``No such
file or directory``). The path script stopped with FLW-0996 on ``PNR_PATHS_COUNT=many``.
Its first run on release 1.1 stopped with STA-0511 on the detailed report, because the worst
endpoint is a port (``d2h_data[146]``). It now takes ports as well as pins. Sign-off's own
timing was not run on these builds, so every slack here is the router's extraction at SS.
