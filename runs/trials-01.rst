=====================================================
trials-01: partial sign-offs on the way to final-03
=====================================================

Between final-02 and final-03 each candidate layout was built to GDS from a copy of the
working tree (the changes then went into commits 4821605 to 16c5cfd) and judged with
``signoff run --only slack,electrical`` before any whole run. These runs decided the SRAM
clock branches, the flow's extra hold uncertainty at the SRAM pins and the hold margin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from the one before
     - Verdict of the two checks
     - Setup at SS
     - Hold at FF, and where
   * - 1
     - regional clock gates in the RTL, extraction rules in the estimates, hold repair of
       missed endpoints only at 12 ps, chains stitched by leaf, each SRAM on one buffer
       from a tap aimed 100 ps ahead of the median register
     - FAIL electrical: slew at the ten SRAM clock buffers' inputs, worst 0.429 ns against
       0.32 ns, because the taps lay far from the SRAMs
     - +111.2 ps
     - +10.2 ps, input snp_index[3]
   * - 2
     - synthesis at the highest effort; each SRAM on a branch of two buffers, one at the tap
     - PASS
     - +72.3 ps
     - +7.1 ps, slice 4's byte enable SRAM, bank 1
   * - 3
     - each SRAM aimed 60 ps ahead of its own earliest launching register and at most
       110 ps ahead of its latest read register
     - PASS
     - +64.5 ps
     - +7.0 ps, slice 2's bank 1 SRAM (the router's extraction read +12.8 ps there)
   * - 4
     - 6 ps more hold uncertainty at the SRAM clock pins in the flow mode
     - PASS
     - +157.3 ps
     - +10.8 ps, a scan hop
   * - 5
     - hold margin 13 ps in place of 12 ps
     - PASS
     - +154.7 ps
     - +12.1 ps, a scan hop

In trial 2 the byte enable SRAM's write data registers sat behind their slice's clock
gate on an early branch and were clocked at 197 ps at FF, while the SRAM, aimed at the
median register, was clocked at 208 ps, so its inputs had no lead at all. Trial 3 fixed the
aim, but sign-off still read the SRAM inputs about 6 ps below the router's own extraction,
which the long SRAM branches explain, and trial 4 gave the flow that margin at those pins
alone. Trial 5 is the layout of final-03, which the clean-checkout build reproduced exactly
(the same slack before and after the ECO round, and the same SRAM clock arrivals).
