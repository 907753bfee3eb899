g2: sign-off of release 1.2 from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
c7cce42 with an empty build folder, six sign-off cores and four layout
threads, in 33 minutes. It rebuilt release 1.0 from synthesis to its routed
database (the [frozen] start), built release 1.2 from release 1.1's sources
to GDS and its views, ran the whole sign-off of the release 1.2
configuration and then the project's checks on the 1.2 layout. Every step
passed, and the run wrote the 1.2 configuration's rows of
``runs/signoff.csv``. The memory in use on the machine peaked at 19.7 GB.

A first attempt at commit 8335744 was stopped when its structure check
failed (run g1, output nets), and no figure of it is kept.

Verdicts::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  frozen       4 of 4 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  slack        36 of 36 items passed, 314 s
   PASS  clocks       16 of 16 items passed, 681 s
   PASS  bench        15 of 15 items passed, 793 s
   PASS  mutants      2 of 2 items passed, 1560 s
   PASS  faults       4 of 4 items passed, 107 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ashtarak_gme_r12: 31 passed; not applicable: antenna, levels, record

The project's checks on the 1.2 layout::

   PASS port_buffers           fill_inputs   130 of 130 ports buffered with BUFx4_ASAP7_75t_L
   PASS port_distance          res_outputs   worst 3.76 um (res_data[48]), limit 5.0 um
   PASS pin_capacitance        axi_inputs    largest 1.13 fF at SS (axi_wdata[1]), 1.21 fF at FF (axi_wdata[1]), extracted, limit 3.0 fF
   PASS slow res_outputs setup             view    214.19 ps, block    214.90 ps, gap   -0.71 ps
   PASS fast core_rst_n to synchronizers   view    602.44 ps, block    451.43 ps, gap   +0.06 ps
   SRAM hold: fast     26.5 ps with 8 ps uncertainty,    11.5 ps as constrained, u_fill.g_bank[5].u_port.g_entry[3].stored[0]$_DFF_P_/QN -> u_src_bank_1.u_macro/wd_in[0]
   PASS abstract              build/ashtarak_gme_r12/views/ashtarak_gme.lef equals views/1.1/ashtarak_gme.lef
   PASS core_clk slow  skew   38.3 ps (limit 40), latency 251.7 to 290.0 ps
   SCAN SHIFT PASS: 16 chains
   Crossing slack: every crossing meets with 20 ps of skew

[frozen] found 0 changes of pins, pin order, outline and ports against
release 1.0's routed DEF. The goals of the ECO configuration do not apply to
a new placement, and the sign-off's own counts against that DEF (9,496 cells
added, 51,670 moved) only say that every cell was placed again.

The worst hold path of the block at FF, +6.8 ps, is a scan hop between two
ring slots of g_pair[1], not an SRAM input. The SRAM inputs' worst is
+11.5 ps as constrained, which is +26.5 ps with the clock's 8 ps uncertainty.
Setup at SS rose from +109.0 to +114.0 ps. The stall path's setup rose from
+139.1 to +188.1 ps in the new placement. The core_clk tree
starts behind the clock pin's buffer, one level deeper than release 1.1's,
and its mean register arrival at SS rose from 227.5 to 270.5 ps; its skew
rose from 31.9 to 38.3 ps (limit 40), the registers under the source banks'
branches coming last.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (e3)
     - Release 1.2 (g2)
   * - Largest input pin capacitance, SS / FF
     - 19.66 / 19.98 fF (fill_data[124])
     - 1.13 / 1.21 fF (axi_wdata[1])
   * - Largest by group, FF: clocks, resets, fill, cand, res, AXI, scan
     - 3.02, 0.83, 19.98, 2.92, 5.61, 1.44, 10.48 fF
     - 0.88, 0.91, 1.13, 1.13, 0.95, 1.21, 0.99 fF
   * - Farthest port buffer from its pin
     - 87.5 um (first cell, fill_data[126])
     - 3.76 um (res_data[48])
   * - Views against the block, most optimistic gap
     - +2.14 ps (fill inputs, hold, SS)
     - +0.06 ps (resets to synchronizers, FF)
   * - Views against the block, most pessimistic gap
     - -0.67 ps
     - -0.71 ps (result outputs, setup, SS)
   * - Worst SRAM input hold at FF, 8 ps uncertainty
     - +10.2 ps (addr_in[3] of u_src_bank_1)
     - +26.5 ps (wd_in[0] of u_src_bank_1)
   * - Setup WNS, func, SS
     - +109.0 ps
     - +114.0 ps
   * - Hold WNS, func, FF
     - +7.3 ps
     - +6.8 ps
   * - Setup WNS, shift, SS
     - +389.8 ps
     - +410.1 ps
   * - Stall path setup at SS, enable hold at FF
     - +139.1 and +11.2 ps
     - +188.1 and +19.5 ps
   * - Worst crossing hold with 20 ps, FF
     - +20.3 ps
     - +23.4 ps (STALLS bit 7 into axi_rdata[7])
   * - core_clk insertion and skew, SS
     - 227.5 and 31.9 ps
     - 270.5 and 38.3 ps
   * - core_clk insertion and skew, FF
     - 134.8 and 20.5 ps
     - 159.6 and 19.9 ps
   * - Power at TT on the workload, clock network
     - 62.37 mW, 5.58 mW
     - 62.81 mW, 5.74 mW
   * - Static IR drop, VDD / VSS
     - 1.57% / 1.63%
     - 1.37% / 1.58%
   * - Placed cells, synthesized logic cells
     - 59,107, 49,443
     - 61,169, 49,443
   * - SLVT share
     - 2.5%
     - 2.1%
   * - Utilization (sign-off), design area
     - 53.3% at synthesis, 14,041 um2
     - 54.0%, 14,302 um2
   * - Bench, eleven runs together
     - 21.1 s
     - 23.4 s (time-outs doubled by the configuration's patience)

The faulty views of the view check were made from the same layout, rebuilt
in the working build folder from c7cce42's inputs (``make r12-faulty_views``),
and the check failed on both: the view with the clock drivers counted in by
1.07 to 1.49 ps optimistic in 12 groups, and the view written with both
corners loaded on its least period (894.10 ps against 535.27 ps).

Not checked in this run: the release bars (run v3), and the whole sign-offs
of releases 1.0 and 1.1 at the release commit (runs h1 and h2).
