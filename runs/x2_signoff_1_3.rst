x2: sign-off of release 1.3
===========================

The sign-off command ran on release 1.3's configuration with
``signoff run signoff/ashtarak_gme_r13.toml -D build=FOLDER -j 12 --record``,
in a copy of the repository whose flow files equal commit 723da88 and whose
build folder held trial H3 of run x1 (release 1.3 to GDS and its views, four
layout threads) and release 1.2's routed DEF (checksum d0cd12be, rebuilt with
the 1.3 scripts). It took 29 minutes and wrote release 1.3's rows of
``runs/signoff.csv``. It was not ``make signoff`` from a clean checkout, and
``make release`` was not run on its build. A first attempt failed the rebuilt
check, because the copy still held the views of an earlier trial, and was
stopped::

   PASS  frozen       4 of 4 items passed, 384 s
   PASS  slack        36 of 36 items passed, 375 s
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  rtl          6 of 6 items passed, 751 s
   PASS  clocks       16 of 16 items passed, 1081 s
   PASS  gatesim      22 of 22 items passed, 1137 s
   PASS  drc          3 of 3 items passed, 1350 s
   PASS  mutants      2 of 2 items passed, 1530 s
   PASS  power        4 of 4 items passed, 1612 s
   PASS  ir           2 of 2 items passed, 1710 s
   PASS  faults       4 of 4 items passed, 98 s
   SIGNOFF PASS ashtarak_gme_r13: 31 passed; not applicable: antenna, levels, record

The project's checks on the same layout, each run on its own::

   FAIL core_clk slow  skew   50.2 ps (limit 40), latency 255.6 to 305.8 ps
   PASS axi_clk  slow  insertion  293.8 ps (limit 300), 126 registers
   PASS SLVT share 2.2% of 65461 cells, limit 28%
   PASS utilization            53.5% of the L (22563 um2) at synthesis, 63.9% placed
   PASS fast corner: worst SRAM input hold 26.5 ps, target 15.0 ps
   PASS abstract              build/ashtarak_gme_r13/views/ashtarak_gme.lef equals views/1.2/ashtarak_gme.lef
   PASS register_distance worst 26.50 um (u_fill.g_bank\[5\].u_port.g_entry\[3\].stored\[20\]$_DFF_P_), limit 30.0 um
   PASS revision_ties     16 tie cells over 8 bits, pairs up to 0.42 um apart, limit 2.0 um
   XPROP PASS (RTL, synthesized and placed netlists)

The view check, the floorplan check, the spare check and its three planted
faults passed as well, and after the sign-off the clock gating report (clock
network 5.31 mW in 1,363 tree buffers and 0.59 mW in 148 gates) and the scan
shift simulation of the final netlist (16 chains) passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (g2)
     - Release 1.3 (x2)
   * - Setup WNS at SS, hold WNS at FF (sign-off)
     - +114.0 ps, +6.8 ps
     - +74.5 ps, +7.4 ps
   * - SRAM input hold at FF, with 8 ps uncertainty
     - +26.5 ps
     - +26.5 ps
   * - Views against the block, per port group
     - +0.06 to -0.71 ps
     - +0.06 to -0.21 ps
   * - Largest input pin capacitance
     - 1.21 fF
     - 1.33 fF (axi_wdata[22], FF)
   * - core_clk insertion and skew at SS
     - 270.5 ps, 38.3 ps
     - 279.1 ps, 50.2 ps (over the limit)
   * - axi_clk insertion at SS
     - not in g2's record
     - 293.8 ps
   * - SLVT share
     - 2.1%
     - 2.2%
   * - Synthesized and placed cells (no tap, fill or decap)
     - 49,443 and 61,169
     - 49,920 and 65,467
   * - Spare cells
     - none
     - 557 in 22 groups (57 flops, 5 clock gates, 57 XOR2, 54 NAND2, 94 NOR2,
       74 INV, 27 each of BUFx2, BUFx4, AOI22, OAI22 and AO22, 22 TIEHI, 59
       input ties), worst register 26.50 um and mean 13.33 um from a group
   * - Decap cells
     - none
     - 33,893 over 19,830 um of rows, 81.8 pF and 0.28 uW at TT (estimates)
   * - Utilization over the L, synthesis and placed
     - 53.4%, 62.9%
     - 53.5%, 63.9% (63.6% without the spares)
   * - Power on the workload at TT
     - 62.81 mW
     - 63.45 mW
   * - Static IR drop, VDD and VSS
     - 1.37%, 1.58%
     - 1.40%, 1.57%
   * - Global route overflow, detailed route violations
     - 0, 0
     - 0, 0 (the waist's gcells overflowed by one track in five of the nine
       x1 layouts)

Before the run, ``make check-1.0``, ``make check-1.2`` and ``make check-2.0``
ran side by side, each in a build folder of its own at four threads, on the
layout scripts of commit f2ef978 as they stood in the working folder, before
the spare site, density and finish changes, and each routed
DEF equalled its released checksum (d5c12801, d0cd12be, 44e9d596). Those
changes act on release 1.3 alone, but the checksums were not rebuilt on
commit 723da88.

Not run: the endpoints within 30 ps of failing, the stall slack and the port
group slacks were not extracted from this run's reports; ``make release``;
release 2.0's whole sign-off at this commit.
