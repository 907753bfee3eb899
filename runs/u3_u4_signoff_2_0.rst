u3 and u4: sign-off of release 2.0, and release 1.2's whole sign-off beside it
==============================================================================

u3. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran in a fresh
clone of commit ecef923 with an empty build folder and four layout threads,
in about 55 minutes. It rebuilt release 1.2 to its routed DEF (checksum
d0cd12be, as released), built release 2.0 to GDS and its views, ran the
whole sign-off of ashtarak_gme_1200, wrote its figures to
``runs/signoff.csv`` and ran the project's checks on the 2.0 layout. Its
final DEF equals the one that the trial build of the same settings made
(sha256 b4d38342). The clone had no pending row for the IR drop yet, so the
verdict reads FAIL rather than OPEN::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  frozen       4 of 4 items passed, 343 s
   PASS  slack        36 of 36 items passed, 418 s
   PASS  lvs          7 of 7 items passed, 536 s
   PASS  clocks       16 of 16 items passed, 1255 s
   PASS  power        4 of 4 items passed, 1843 s
   FAIL  ir           1 of 2 items passed, 2018 s
   PASS  drc          3 of 3 items passed, 2112 s
   PASS  mutants      2 of 2 items passed, 2359 s
   PASS  faults       5 of 5 items passed, 193 s
   SIGNOFF FAIL ashtarak_gme_1200 (not signed off): 30 passed; failed: ir; not applicable: antenna, levels, record

IR. VDD read 1.76% and VSS 2.05%, at clkbuf_sram4082 (108.78, 135.54) um,
just right of the blockage that run u2's finding added, in the same short
rows beside the notch. The blockage took the worst drop from 2.83% to 2.05%.
A trial with the whole of those rows blocked overflowed three gcell edges at
global route after the tree and was not taken. Release 2.0 goes on from this
layout, and ``signoff/pending`` holds the miss.

The project's checks all passed but one::

   FAIL axi_clk  slow  insertion  302.8 ps (limit 300), 118 registers
   PASS core_clk slow  skew   37.0 ps (limit 40), latency 251.5 to 288.5 ps
   PASS trees    slow  axi_clk - core_clk   32.1 ps (limit 40)
   PASS SLVT share 4.7% of 62125 cells, limit 28%
   PASS utilization            53.9% of the L (22563 um2) at synthesis, 63.6% placed
   SRAM hold: fast     29.8 ps with 8 ps uncertainty,    14.8 ps as constrained
   Stall slack: slow   stall setup     85.2 ps  res_ready -> u_stall.hold[3]$_DFF_P_/D
   Crossing slack: every crossing meets with 20 ps of skew
   SCAN SHIFT PASS: 16 chains
   PASS abstract              build/ashtarak_gme_r20/views/ashtarak_gme.lef equals views/1.2/ashtarak_gme.lef

axi_clk's delay buffers bring its mean arrival at FF to core_clk's on
placement estimates, and this layout read 165.6 ps against 159.6 ps after
the tree, and 169.0 against 159.4 ps once routed, so at SS its mean arrival
is 302.8 ps. A trial that stopped the buffers one earlier (a balance
tolerance of 8 ps instead of 4) overflowed one gcell edge at global route.

u4. ``make signoff-1.2 SIGNOFF_JOBS=4`` ran in a fresh clone of commit
ad5e158 with an empty build folder, beside u3 and its build. It rebuilt
release 1.0 to its routed DEF and release 1.2 to GDS and its views; release
1.2's routed DEF came out equal to its checksum (d0cd12be). Later commits
change no input of release 1.2's layout but a settings line that only the
2.0 variant reads::

   PASS  frozen       4 of 4 items passed, 255 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ashtarak_gme_r12: 32 passed; not applicable: antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (g2, 1,000 ps)
     - Release 2.0 (u3, 833 ps)
   * - Setup WNS, func, SS
     - +114.0 ps
     - +73.3 ps
   * - Hold WNS, func, FF
     - +6.8 ps
     - +8.6 ps
   * - Setup WNS, shift, SS
     - +410.1 ps
     - +254.4 ps
   * - Endpoints within 30 ps of failing, SS
     - not recorded
     - none in t1 after the fill slice; not counted on u3
   * - Stall setup at SS, enable hold at FF
     - +188.1 and +19.5 ps
     - +85.2 and +14.8 ps
   * - Worst crossing hold with 20 ps, FF
     - +23.4 ps
     - +21.5 ps
   * - SRAM input hold at FF, 8 ps uncertainty
     - +26.5 ps
     - +29.8 ps
   * - Port groups, setup at SS: fill in, cand in, res_ready, res out
     - res out +214.9 ps, the others not recorded
     - +82.8, +79.3, +82.0, +106.7 ps
   * - Largest input pin capacitance, SS / FF
     - 1.13 / 1.21 fF
     - 1.21 / 1.29 fF (fill_data[24])
   * - Views against the block, most optimistic and pessimistic gap
     - +0.06 and -0.71 ps
     - +0.06 and -0.71 ps
   * - core_clk insertion and skew, SS
     - 270.5 and 38.3 ps
     - 270.7 and 37.0 ps
   * - core_clk insertion and skew, FF
     - 159.6 and 19.9 ps
     - 159.4 and 21.8 ps
   * - axi_clk insertion, SS
     - 296.7 ps
     - 302.8 ps (limit 300)
   * - SLVT share
     - 2.1%
     - 4.7%
   * - Synthesized and placed cells
     - 49,443 logic, 61,169 placed
     - 50,174 logic, 62,125 placed
   * - Utilization over the L, synthesis and placed (floorplan check)
     - 53.4% and 62.9%
     - 53.9% and 63.6%
   * - Design area over the bounding box's core (sign-off)
     - 54.0%
     - 54.6%
   * - Power and clock network on the workload at TT
     - 62.81 and 5.74 mW
     - 76.43 and 7.07 mW
   * - Energy a scored block (32.05 cycles)
     - 2.01 nJ
     - 2.04 nJ
   * - Static IR drop, VDD / VSS
     - 1.37% / 1.58% (SRAMs at 3 mW)
     - 1.76% / 2.05% (SRAMs at 3.6 mW)
   * - Overflow at the waist
     - 0 edges
     - 0 edges, tightest area about 120%, 20% of the die above 100%

Not run: the release sign-off of release 2.0 (``make release``), which would
fail on the open IR item, and no count of the endpoints within 30 ps on the
final layout.
