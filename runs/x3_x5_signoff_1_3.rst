x3 to x5: sign-off and release sign-off of release 1.3, and release 2.0's whole sign-off
=========================================================================================

All three runs started from clean checkouts of commit 658c9b4, each with an
empty build folder of its own, four layout threads and six sign-off jobs.
Commit 658c9b4 holds the clock skew stage (f6b2bc6), release 1.3's views
rebuilt after it (934ad43) and signoff/pending without a row for release 1.3.

* x3: ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` (63 minutes,
  with x5 beside it): rebuilt release 1.2 to its routed DEF, built release 1.3
  to GDS and its views, ran the sign-off command on ashtarak_gme_r13 and then
  every project check on the 1.3 layout. Exit 0.
* x4: ``make release SIGNOFF_JOBS=6`` on x3's build, after x3.
* x5: ``make signoff-2.0 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`` in a second
  clean checkout, beside x3 (64 minutes). Exit 0.

x3's sign-off::

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 321 s
   PASS  lvs          7 of 7 items passed, 616 s
   PASS  slack        36 of 36 items passed, 1324 s
   PASS  clocks       16 of 16 items passed, 2294 s
   PASS  ir           2 of 2 items passed, 2311 s
   PASS  drc          3 of 3 items passed, 2551 s
   PASS  mutants      2 of 2 items passed, 2902 s
   PASS  faults       4 of 4 items passed, 210 s
   SIGNOFF PASS ashtarak_gme_r13: 31 passed; not applicable: antenna, levels, record

The project's checks on the same layout, from the same make::

   Skew: after, 31.1 ps at slow (267.2 to 298.3 ps), 0 registers outside the window, 10 buffers swapped (6 to R, 4 to SL)
   PASS core_clk slow  insertion  279.2 ps (limit 300), 14290 registers
   PASS core_clk slow  skew   31.1 ps (limit 40), latency 267.2 to 298.3 ps
   PASS core_clk fast  skew   18.6 ps (limit 40), latency 156.4 to 175.0 ps
   PASS axi_clk  slow  insertion  293.8 ps (limit 300), 126 registers
   PASS SLVT share 2.2% of 65461 cells, limit 28%
   PASS utilization            53.5% of the L (22563 um2) at synthesis, 63.9% placed
   PASS abstract              build/ashtarak_gme_r13/views/ashtarak_gme.lef equals views/1.2/ashtarak_gme.lef
   PASS register_distance worst 26.50 um (u_fill.g_bank\[5\].u_port.g_entry\[3\].stored\[20\]$_DFF_P_), limit 30.0 um, 0 registers farther
   PASS revision_ties     16 tie cells over 8 bits, pairs up to 0.42 um apart, limit 2.0 um
   Spares: all checks passed
   SCAN SHIFT PASS: 16 chains
   XPROP PASS (RTL, synthesized and placed netlists)
   Crossing slack: every crossing meets with 20 ps of skew

The floorplan check, the view check (both corners, every port group), the
clock gating report and the SRAM hold report passed too. Release 1.3's routed DEF
(sha256 8aadac00) equals trial H3's of run x1, and its final DEF differs from
run x2's only in the masters of the ten swapped clock buffers. Release 1.2's
routed DEF, rebuilt as the frozen check's start, equals its released checksum
(d0cd12be).

x4's release sign-off, on x3's build (49 minutes), with the release bars and
the record check against the rows that x3 wrote::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ashtarak_gme_r13: 32 passed; not applicable: antenna, levels

x5, release 2.0 at commit 658c9b4::

   SIGNOFF PASS ashtarak_gme_1200: 31 passed; not applicable: antenna, levels, record

Every project check on the 2.0 layout passed. Release 2.0's routed DEF
equals its released checksum (44e9d596), and release 1.2's rebuilt routed
DEF equals d0cd12be. Setup +74.3 ps at SS at 833 ps, hold +7.9 ps at FF, IR
drop 1.73% on VDD and 1.86% on VSS, 76.28 mW on the workload at TT, as in
run w2. With ``--record`` the run rewrote release 2.0's rows of
``runs/signoff.csv``, and they came out equal to the committed ones byte for
byte; the record check itself is not applicable under ``--record``.

Beside these runs, ``make check-1.0`` ran in a third clean checkout of
commit 658c9b4 and passed (release 1.0's routed DEF d5c12801), and after the
records were committed, ``.ci/run`` ran with an empty HOME on a clean clone
of commit 820df9f: ``ci: 16 passed, 0 failed`` in 1,171 s, the three checksum
builds included. The picture in the README was drawn from x3's final DEF by
``make r13-picture``.

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (g2)
     - Release 1.3 (x3)
   * - Setup WNS, func, SS
     - +114.0 ps
     - +74.5 ps
   * - Hold WNS, func, FF
     - +6.8 ps
     - +4.9 ps (+7.4 ps in run x2, before the skew stage)
   * - Setup WNS, shift, SS
     - +410.1 ps
     - +370.6 ps
   * - Endpoints within 30 ps of failing, setup at SS
     - not recorded
     - none (report_checks -slack_max 30 on x3's final layout)
   * - Stall setup at SS, enable hold at FF
     - +188.1 and +19.5 ps
     - +178.2 (stall enable into the SRAM address) and +198.2 ps (into the
       stall register); enable hold +15.4 ps
   * - Worst crossing hold with 20 ps of skew, FF
     - +23.4 ps
     - +26.8 ps (counter bank 0 into axi_rdata[29])
   * - SRAM input hold at FF, 8 ps uncertainty
     - +26.5 ps
     - +26.5 ps (wd_in[13] of u_src_bank_1)
   * - Port groups, block's setup at SS: fill in, cand in, res_ready, res
       out, AXI in, AXI out
     - res out +214.9 ps, the others not recorded
     - +97.2, +134.1, +167.3, +234.3, +413.9, +676.3 ps
   * - Port groups, block's hold at FF, least
     - not recorded
     - +11.6 ps (AXI inputs)
   * - Largest input pin capacitance, SS / FF
     - 1.13 / 1.21 fF
     - 1.25 / 1.33 fF (axi_wdata[22])
   * - Views against the block, most optimistic and pessimistic gap
     - +0.06 and -0.71 ps
     - +0.00 and -0.73 ps (scan outputs, setup, SS)
   * - core_clk insertion and skew, SS
     - 270.5 and 38.3 ps
     - 279.2 and 31.1 ps (50.2 ps in run x2)
   * - core_clk insertion and skew, FF
     - 159.6 and 19.9 ps
     - 164.8 and 18.6 ps
   * - axi_clk insertion, SS
     - 296.7 ps
     - 293.8 ps
   * - SLVT share
     - 2.1%
     - 2.2% of 65,461 cells
   * - Synthesized and placed cells (no tap, fill or decap)
     - 49,443 and 61,169
     - 49,920 and 65,467 (floorplan check; the sign-off counts 49,914 and
       65,461)
   * - Spare cells
     - none
     - 557 in 22 groups: 57 SDFHx1, 5 ICGx1, 57 XOR2, 54 NAND2, 94 NOR2, 74
       INV, 27 each of BUFx2, BUFx4, AOI22, OAI22 and AO22, 22 TIEHI and 59
       input ties; worst register 26.50 um and mean 13.33 um from a group
   * - Decap cells
     - none
     - 33,893 over 19,833 um of rows, 81.8 pF and 0.28 uW at TT (estimates
       of run x2's layout, whose decap cells are the same)
   * - Utilization over the L, synthesis and placed (floorplan check)
     - 53.4% and 62.9%
     - 53.5% and 63.9% (63.6% without the spares' 67.9 um\ :sup:`2`)
   * - Power and clock network on the workload at TT
     - 62.81 and 5.74 mW
     - 63.45 and 5.90 mW
   * - Static IR drop, VDD / VSS
     - 1.37% / 1.58%
     - 1.40% / 1.57%
   * - Global route overflow, tightest area
     - 0 edges
     - 0 edges; tightest area 119% at (10.3, 79.8) um after repair, 20.8% of
       the die above 100%
   * - Detailed route violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Mutants caught, all and control
     - 96.7% and 85%
     - 96.7% (29 of 30) and 85% (17 of 20)

The skew stage cost hold at FF: the ten swaps took the sign-off's worst hold
from +7.4 ps (run x2) to +4.9 ps, where the flow's own timing read +7.5 and
+5.8 ps. The stage's guard of 2 ps is on the flow's figure, which read 0.9 ps
above the sign-off's here.

The count of endpoints within 30 ps came from a query on x3's final layout
with both corners' parasitics (``report_checks -path_delay max -slack_max 30
-group_path_count 100000 -endpoint_path_count 1``), not from the sign-off.
``make r13-faulty_spares`` is not part of ``make signoff``; it ran on x3's
build after x4 and passed, with the check failing on each planted fault on
its own rule::

   FAIL tie_inputs        1043 inputs, 1 not on a spare tie net: spare_d00_nand2_0/A floats
   FAIL group_radius      worst 37.45 um (spare_d00_inv_0), limit 8.0 um, 1 farther: spare_d00_inv_0 at 37.45 um
   FAIL revision_ties     15 tie cells over 8 bits, pairs up to 0.32 um apart, limit 2.0 um: bit 0 has no high tie
