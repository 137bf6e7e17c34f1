==========================================================
setup-02: trials of the setup fixes with the spare islands
==========================================================

Run setup-01 found two causes of release 1.2's setup loss: the lanes' repeat and ready codes,
which lengthen the five worst paths, and the repair after the clock tree, which stopped once
slack was positive and sized every other path down for area. Four layouts of the release 1.3
candidate tried fixes for both. Each was built with ``make synth final PNR_THREADS=8`` (trial
B at 6 threads) from the spare islands of commit 3e6f181 onward, and judged by sign-off's
timing alone (``signoff run signoff/wpm.toml --only slack``, trial S0 with the logic and
clock checks as well), each into a folder of its own. The cell figures come from ``make
targets-final``, the router's from the final stage's log.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 12 10 12 12

   * - Trial
     - Change
     - Synthesized cells
     - Placed cells (function + spares)
     - Hold buffers
     - Setup at SS
     - Hold at FF
   * - S0
     - spare islands, flow of release 1.2
     - 56,341
     - 63,272 + 671
     - 1,504
     - +52.9 ps
     - +10.2 ps
   * - A
     - S0, repeat and ready flagged per entry and reduced apart, repairs aim at 110 ps
     - 58,814
     - 66,260 + 671
     - 1,302
     - +156.5 ps
     - +9.9 ps
   * - B
     - S0, repairs aim at 110 ps
     - 56,341
     - 63,157 + 671
     - 1,437
     - +141.7 ps
     - +8.6 ps
   * - D
     - B, the last hold repair keeps 17 ps
     - 56,341
     - 63,644 + 671
     - 1,924
     - +141.7 ps
     - +13.0 ps

Release 1.2 had 56,328 synthesized and 62,237 placed cells, 1,106 hold buffers, +66.0 ps of
setup and +10.8 ps of hold (run final-07).

The per entry flags (trial A) take the lane codes out of the repeat and ready paths, but the
four new 384-entry reductions cost 2,473 synthesized cells, where run cells-03 had estimated
about 460, and 3,000 placed cells. With the repairs' aim, trial B reached +141.7 ps without
them: the repair sized the lane code paths up as well, to 11.3% SLVT against 4.1% in release
1.2. The flags gain 14.8 ps over B for those cells, so they were dropped, and the RTL keeps
release 1.2's codes. The aim costs no cells that these layouts can tell apart: B places 115
function cells fewer than S0, with 1,318 rebuilt gates in place of 972 and 1,428 synthesized
cells removed in place of 796.

S0 already places 1,035 function cells more than release 1.2, of which 398 are hold buffers
(1,126 on input port paths against 816) and 664 repair buffers and rebuilt gates. The islands
take about 6 um of one row each and their 39 flops join the root clock tree; which of these
moved the repairs was not traced.

Hold at FF fell in every trial with the aim, to +8.6 ps in B on ``wr_valid`` into
``u_write.wr_ready``, where the ECO stage's own extraction had left 13.0 ps. Trial D keeps 17
ps in the last hold repair, which adds 487 hold buffers and gives +13.0 ps at FF. The 17 ps
rest on this one reading of a 4.4 ps gap between the stage and sign-off; a margin of 15 or 16
ps was not tried.

Trial D is the layout of the release candidate. Its worst setup path starts at a lane's
decoded effect in ``u_decode`` and ends in ``u_regs.error_valid[1]``, the lane code path of
setup-01, and its worst hold path at FF runs from ``d2h_ready`` into ``u_sched.queue_count[0]``::

   setup/func/SS  0.14169 ns, u_decode.lane1_effect[8]$_DFF_P_/QN to u_regs.error_valid[1]$_SDFF_PP0_/D
   hold/func/FF   0.012973 ns, d2h_ready to u_sched.queue_count[0]$_SDFF_PP0_/D

Trial S0 also ran sign-off's placement, structure, equiv, rtl, crossings, electrical,
constrained and clocks checks with the spare islands in the layout, and all passed with no
new entry in the configuration. The spare flops hang on the root clock and count as timed
registers with constant data.
