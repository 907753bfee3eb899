z2 to z6: sign-off and release sign-off of release 1.4.1, and CI
================================================================

Every run started from a clean checkout with an empty build folder of its
own, four layout threads and six sign-off jobs.

* z2: ``.ci/run`` with an empty HOME on a clean clone of commit e6d5b33:
  ``ci: 5 passed, 0 failed`` in 7 minutes. The rebuilt final DEF equalled
  the recorded checksum (8e153fdc), and every layout step passed, the
  planted column_chains fault (369.6 mm, 32.68 um a hop) and the planted
  one-file read (8.0 ps against 23.0 ps) among them. Its summary left out the
  equivalence verdict and the scan shift line, which commit f9c7911 adds.
* z3: ``make signoff SIGNOFF_FLAGS=--record`` at commit 26860ef. SIGNOFF
  PASS, 30 passed (frozen, antenna, levels and record n/a), 59.5 minutes,
  exit 0. It wrote release 1.4.1's rows of ``runs/signoff.csv``. Its make
  signoff ran the project's checks and the spare faults, and not yet the
  floorplan and constraint faults, which commit e6d5b33 added.
* z4: ``make signoff`` at commit 165c64b, the release commit. SIGNOFF PASS,
  31 passed, the record check 18 of 18 against z3's rows, 59.8 minutes,
  exit 0, with every project check and planted fault passing. Its figures
  equal z3's, and its final DEF equals the recorded checksum.
* z5: ``make release`` on z4's build. SIGNOFF PASS, 31 passed (frozen,
  antenna and levels n/a), the record check 18 of 18, 59.3 minutes, exit 0.
* z6: ``.ci/run`` with an empty HOME on a clean clone of commit 6d113fe,
  which holds every build file of the release commit: ``ci: 5 passed, 0
  failed`` in 6 minutes, with the final DEF equal to its checksum, the
  equivalence verdict, the scan shift run and every planted fault in the
  summary.

z4's sign-off::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 535 s
   PASS  equiv        6 of 6 items passed, 1318 s
   PASS  coverage     163 of 163 items passed, 1576 s
   PASS  power        4 of 4 items passed, 1766 s
   PASS  ir           2 of 2 items passed, 2429 s
   PASS  drc          3 of 3 items passed, 2459 s
   PASS  gatesim      24 of 24 items passed, 2584 s
   PASS  mutants      2 of 2 items passed, 2879 s
   PASS  faults       8 of 8 items passed, 380 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ashtarak_gme_r141: 31 passed; not applicable: frozen, antenna, levels

The project's checks on z4's layout, from the same make::

   PASS core_clk slow  skew   20.4 ps (limit 40), latency 239.9 to 260.4 ps
   PASS trees    slow  axi_clk - core_clk    8.8 ps (limit 40)
   PASS scan_wire              50.8 mm in all, worst chain 14 at 5.33 um a hop, bound 7.66 um (band 10.8 um, flop pitch 1.13 um)
   PASS fast corner: worst SRAM input hold 32.8 ps, target 15.0 ps
   PASS abstract              build/ashtarak_gme_r141/views/ashtarak_gme.lef equals views/1.4/ashtarak_gme.lef
   PASS register_distance worst 27.04 um (u_fill.g_bank\[1\].u_port.g_entry\[3\].stored\[39\]$_DFF_P_), limit 30.0 um, 0 registers farther
   SCAN SHIFT PASS: 16 chains
   Crossing slack: every crossing meets with 20 ps of skew
   PASS faulty floorplan column_chains: the check fails
   PASS faulty constraints: the check stops the stage (Faulty constraints times the SRAM inputs' hold with 8.0 ps of uncertainty, not 23.0 ps)

Release 1.4.1 against release 1.4
---------------------------------

Release 1.4's figures are run y5's (commit 98c02c5), and the scan and wire
figures of both come from run z1. Release 1.4.1's come from z4, except the
FF setup, SS hold, shift setup, port skew and the power split, which come
from z3's report on the same final DEF (z4's folder was emptied by z5
before they were read). z4's recorded figures equal z3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (y5)
     - Release 1.4.1 (z4)
   * - Setup WNS, func, SS / FF
     - +73.5 ps / not recorded
     - +87.5 ps / +298.5 ps
   * - Hold WNS, func, FF / SS
     - +4.9 ps / +22.6 ps
     - +7.5 ps / +24.1 ps
   * - Setup WNS, shift, SS
     - +370.4 ps
     - +336.2 ps
   * - SRAM input hold at FF, 8 ps uncertainty
     - +26.5 ps
     - +32.8 ps
   * - Enable hold at FF, worst crossing hold with 20 ps of skew at FF
     - +15.4 and +26.6 ps
     - +15.8 and +18.3 ps
   * - core_clk insertion and skew at SS, port skew at SS
     - 279.2 and 31.4 ps
     - 249.5 and 20.4 ps (no threshold voltage swap), 10.6 ps
   * - Scan wire, routed wire
     - 440.7 mm, 803.2 mm
     - 50.8 mm, 382.5 mm
   * - Placed cells, cell area
     - 65,461 (sign-off count), 10,198 um2 (x3)
     - 63,680, 10,141 um2
   * - Static IR drop, VDD / VSS
     - 1.40% / 1.57%
     - 1.35% / 1.56%
   * - Power, clock network, workload energy at TT
     - 63.44 mW, 5.90 mW, not recorded
     - 60.08 mW, 5.90 mW, 31,430 nJ
   * - Mutants caught, all and control; coverage
     - 96.7% and 85%; 99.76% and 99.45%
     - the same, with the same survivors
   * - Bench runs
     - 82 s
     - 74 s

Power fell by 3.36 mW with less than half the wire. The switching power of
the nets is 8.41 mW of the 60.08 mW, and the six SRAMs with their locked
3 mW each take 35.11 mW, so the wire had little more to give. Shift setup
fell by 34 ps because a chain's hop is now short while the shift path's hold
buffers stayed on it. Nothing was unchecked beyond the sign-off's own notes
and the README's open list.
