w2 to w4: sign-off and release sign-off of release 2.0, and release 1.2's sign-off
==================================================================================

w2. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a fresh
clone of commit 3acbe9b with an empty build folder and four layout threads,
in 41 minutes. It rebuilt release 1.2 to its routed DEF (checksum d0cd12be,
as released), built release 2.0 to GDS and its views, ran the whole sign-off
of ashtarak_gme_1200, wrote its figures to ``runs/signoff.csv`` and ran the
project's checks on the 2.0 layout. Its final DEF equals trial I's of run w1
(sha256 7aeafda5), from which the committed views were made::

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 252 s
   PASS  slack        36 of 36 items passed, 320 s
   PASS  lvs          7 of 7 items passed, 535 s
   PASS  clocks       16 of 16 items passed, 976 s
   PASS  power        4 of 4 items passed, 1206 s
   PASS  ir           2 of 2 items passed, 1475 s
   PASS  drc          3 of 3 items passed, 1598 s
   PASS  mutants      2 of 2 items passed, 1816 s
   PASS  faults       5 of 5 items passed, 162 s
   SIGNOFF PASS ashtarak_gme_1200: 31 passed; not applicable: antenna, levels, record

Every project check passed, among them::

   PASS axi_clk  slow  insertion  280.5 ps (limit 300), 118 registers
   PASS core_clk slow  skew   30.0 ps (limit 40), latency 252.6 to 282.6 ps
   PASS trees    slow  axi_clk - core_clk   11.2 ps (limit 40)
   PASS SLVT share 4.5% of 61788 cells, limit 28%
   PASS utilization            53.9% of the L (22563 um2) at synthesis, 63.5% placed
   SRAM hold: fast     24.7 ps with 8 ps uncertainty,     9.7 ps as constrained
   Stall slack: slow   stall setup     91.1 ps  res_ready -> u_stall.hold[4]$_DFF_P_/D
   Crossing slack: every crossing meets with 20 ps of skew
   SCAN SHIFT PASS: 16 chains
   PASS abstract              build/ashtarak_gme_r20/views/ashtarak_gme.lef equals views/1.2/ashtarak_gme.lef
   Clock gating: clock network 6.97 mW of 76.28 mW (9.1%)

The view check's gaps lie between -0.71 and +0.20 ps. The three surviving
control mutants are u3's (17 of 20 caught, limit 14).

w3. ``make release SIGNOFF_JOBS=8`` then ran on the same build, in 37
minutes, and compared the figures with the record that w2 wrote::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ashtarak_gme_1200: 32 passed; not applicable: antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - u3 (ecef923)
     - w2 (3acbe9b)
   * - Setup at SS, func / shift
     - +73.3 / +254.4 ps
     - +74.3 / +268.3 ps
   * - Hold at FF / SS
     - +8.6 / +22.9 ps
     - +7.9 / +26.0 ps
   * - Static IR drop, VDD / VSS
     - 1.76% / 2.05%
     - 1.73% / 1.86%
   * - axi_clk mean arrival at SS
     - 302.8 ps
     - 280.5 ps
   * - core_clk insertion and skew at SS
     - 270.7 and 37.0 ps
     - 269.2 and 30.0 ps
   * - Power, clock network, at TT on the workload
     - 76.43, 7.07 mW
     - 76.28, 6.97 mW
   * - Energy a scored block
     - 2.04 nJ
     - 2.04 nJ
   * - Design area over the bounding box's core
     - 54.6%
     - 54.5%
   * - SLVT share
     - 4.7%
     - 4.5%
   * - Wire length
     - 777,083 um
     - 770,268 um

w4. ``make signoff-1.2 SIGNOFF_JOBS=8`` then ran alone in a fresh clone of
commit 9d1a28c, which holds w2's record, in 45 minutes. It rebuilt release
1.2 to its routed DEF (checksum d0cd12be, as released) and its views::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ashtarak_gme_r12: 32 passed; not applicable: antenna, levels

Every project check on the 1.2 layout passed (core_clk skew 38.3 ps at SS,
SLVT 2.1%, the abstract equal to views/1.1's), so the layout scripts shared
with release 2.0 left release 1.2 as released.
