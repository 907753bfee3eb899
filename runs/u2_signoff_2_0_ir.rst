u2: first whole sign-off of release 2.0 from a clean checkout
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
b744b6b with an empty build folder, four layout threads and six sign-off
cores, in about 75 minutes, beside the CI run of commit 574a39b (which
passed 15 of 15 steps in 24 minutes). It rebuilt release 1.2 to its routed
DEF (checksum d0cd12be, as released), built release 2.0 to GDS and its views,
ran the whole sign-off of ashtarak_gme_1200 and then the project's checks on
the 2.0 layout. Its final DEF equals the one that run u1's last layout made.
The clone had no lock folder beside it, so the lock check had nothing to
compare.

Every check but one passed::

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 364 s
   PASS  lvs          7 of 7 items passed, 646 s
   PASS  slack        36 of 36 items passed, 821 s
   PASS  clocks       16 of 16 items passed, 2049 s
   PASS  power        4 of 4 items passed, 2487 s
   FAIL  ir           1 of 2 items passed, 2663 s
         fail drop/VSS: 2.8273 % (at most 2), 19.8 mV at clkbuf_7_16__f_portbuf_core_clk_out (106.866, 124.2)
   PASS  mutants      2 of 2 items passed, 2869 s
   PASS  faults       5 of 5 items passed, 179 s
   SIGNOFF FAIL ashtarak_gme_1200 (not signed off): 29 passed; failed: ir; not applicable: lock, antenna, levels, record

VDD read 1.81%. On VSS only 35 cells lay above 14 mV, all in the 5.9 um rows
between reference bank R3's halo and the notch, at 124.2 and 126.9 um high:
the core_clk branch buffer clkbuf_7_16 and two SRAM clock buffers at the
rows' left end, and the fill queue flops beside them::

   clkbuf_7_16__f_portbuf_core_clk_out,VSS,M1,106.8660,124.2000,0.019791
   clkbuf_sram4148,VSS,M1,107.3250,124.2000,0.019630
   u_fill.g_bank\[3\].u_port.g_entry\[3\].stored\[21\]$_DFF_P_,VSS,M1,108.1890,124.2000,0.018041

The M5 straps stand at a 5.4 um pitch from the core's left edge, so in
those rows the nearer pair falls in R3's halo (at 105.96 and 106.15 um) and
the cells at the rows' left end hang on 5.2 um of M1 and M2 rail from the
next pair at 111.36 and 111.55 um. Elsewhere no cell is farther than 2.7 um
from a strap. The fix keeps the first 2.16 um of those rows free of cells up
to the fill (commit ad5e158), and run u3 judges it.

Every project check on this layout passed: the floorplan check (53.9% of the
L at synthesis, 63.8% placed), clock skew 25.1 ps at SS, SLVT 5.1%, SRAM input
hold +20.0 ps at FF with 8 ps, the view check within +0.06 and -0.70 ps, the
abstract equal to release 1.2's, scan shift through 16 chains, the reset X
check, stall setup +84.9 ps and crossings with 20 ps of pin skew. Power on the
workload at TT was 77.73 mW, 7.83 mW of it in the clock network.
