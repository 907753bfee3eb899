y2 to y7: sign-off and release sign-off of release 1.4
======================================================

Every run started from a clean checkout with an empty build folder of its
own, four layout threads and six sign-off jobs.

* y2: ``make signoff SIGNOFF_FLAGS=--record`` at commit 728636f, a rehearsal.
  Every check passed but [frozen], whose layers list then named M1 to M7 and
  their vias, which the sign-off reads as the layers that must not change
  (13 layer items failed on the ECO's own routes). Commit d278a5c lists
  every other layer instead, and ``--only frozen`` on y2's build then
  passed 12 of 12.
* y4: ``make check-1.3`` and ``make signoff-1.3`` at commit 728636f, beside
  y2. Exit 0.
* y5: ``make signoff SIGNOFF_FLAGS=--record`` at commit 98c02c5, the release
  commit of release 1.4. Exit 0. The release 1.3 build inside it rebuilt
  the final DEF to the released checksum (6fa23c39).
* y6: ``make release`` on y5's build.
* y7: ``.ci/run`` with an empty HOME at commit 98c02c5. After the records
  were committed, ``.ci/run`` ran again with an empty HOME on a clean clone
  of commit f6b6c03, with no build link: ``ci: 8 passed, 0 failed`` in about
  6 minutes.

y5's sign-off::

   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  frozen       12 of 12 items passed, 485 s
   PASS  lvs          7 of 7 items passed, 710 s
   PASS  slack        36 of 36 items passed, 1074 s
   PASS  equiv        6 of 6 items passed, 1524 s
   PASS  clocks       16 of 16 items passed, 3081 s
   PASS  ir           2 of 2 items passed, 3274 s
   PASS  drc          3 of 3 items passed, 3697 s
   PASS  gatesim      24 of 24 items passed, 3996 s
   PASS  mutants      2 of 2 items passed, 4286 s
   PASS  faults       8 of 8 items passed, 435 s
   SIGNOFF PASS ashtarak_gme_r14: 31 passed; not applicable: antenna, levels, record

The whole make took 2 hours 7 minutes beside y2's and y4's ends and y7, and
exited 0. With ``--record`` it wrote release 1.4's rows of
``runs/signoff.csv``. Its figures equal y2's. The picture in the README was
drawn from y5's final DEF by ``make r14-picture``.

y6's release sign-off::

   PASS  frozen       12 of 12 items passed, 259 s
   PASS  equiv        6 of 6 items passed, 2096 s
   PASS  mutants      2 of 2 items passed, 3276 s
   PASS  faults       8 of 8 items passed, 650 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ashtarak_gme_r14: 32 passed; not applicable: antenna, levels

It took 67 minutes, with the release bars and the record check against the
rows that y5 wrote, and exited 0.

y4, release 1.3 at commit 728636f::

   PASS release 1.3          final DEF checksum 6fa23c3989b436001d36d21dad085d793bbfcd35c37b57e666788b9fae77ee4f
   PASS  frozen       4 of 4 items passed, 372 s
   SIGNOFF PASS ashtarak_gme_r13: 32 passed; not applicable: antenna, levels

Its record check passed against the committed rows of run x3, and every
project check on the 1.3 layout passed, its views now in ``views/1.3/``.

y7, CI at commit 98c02c5, 12 minutes::

   === model-check: PASS in 23 s
   === eco-unit: PASS in 55 s
   === r20-unit: PASS in 260 s
   === signoff-function FUNCTION_CHECKS=lock,design,bench,coverage: PASS in 282 s
   === check-1.3: PASS (with r14-eco, r14-report_clocks, r14-spares,
       r14-check_floorplan_final, r14-scan_shift and r14-faulty_chain)
   ci: 8 passed, 0 failed

The project's checks on y5's 1.4 layout, from the same make::

   PASS eco used_spares             build/ashtarak_gme_r14/eco/used_spares.txt equals eco/1.4/used_spares.txt
   PASS eco changes             build/ashtarak_gme_r14/eco/changes.txt equals eco/1.4/changes.txt
   PASS core_clk slow  skew   31.4 ps (limit 40), latency 267.2 to 298.6 ps
   PASS scan_chains            14367 flops, 0 outside a chain, lengths ... core_clk:958 ...
   PASS abstract              build/ashtarak_gme_r14/views/ashtarak_gme.lef equals views/1.3/ashtarak_gme.lef
   Spares: total   557 cells, 73 used, 0.86% of 64904 logic cells
   PASS faulty chain: the floorplan check fails on scan_chains
   PASS faulty chain: the scan shift run fails
   PASS masks                12 of 42 layers changed (M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7), allowed M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   PASS faulty masks: the comparison with release 1.2's GDS fails on its base layers

Release 1.4 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (x3)
     - Release 1.4 (y5)
   * - Setup WNS, func, SS
     - +74.5 ps
     - +73.5 ps
   * - Hold WNS, func, FF
     - +4.9 ps
     - +4.9 ps
   * - Setup WNS, shift, SS
     - +370.6 ps
     - +370.4 ps
   * - Endpoints within 30 ps of failing, setup at SS
     - none
     - none (the same query)
   * - New paths: gate enable setup at SS, worst hold at FF
     - none
     - +102.9 ps (u_refine.best_error[2] to the gate's ENA), +24.3 ps
       (spare_refine_sdff_0 to sdff_1 on the chain); flow's figures
   * - Stall setup at SS, enable hold at FF
     - +178.2 and +198.2 ps; +15.4 ps
     - +178.2 and +197.1 ps; +15.4 ps
   * - Worst crossing hold with 20 ps of skew, FF
     - +26.8 ps
     - +26.6 ps (counter bank 0 into axi_rdata[29])
   * - Worst crossing setup with 20 ps of skew, SS
     - not recorded
     - +251.4 ps (into axi_rdata[0], through the KEPT merge)
   * - SRAM input hold at FF, 8 ps uncertainty
     - +26.5 ps
     - +26.5 ps
   * - Port groups, block's setup at SS: fill in, cand in, res_ready, res
       out, AXI in, AXI out
     - +97.2, +134.1, +167.3, +234.3, +413.9, +676.3 ps
     - +97.5, +132.6, +167.2, +234.8, +251.7, +674.7 ps
   * - Port groups, block's hold at FF, least
     - +11.6 ps (AXI inputs)
     - +11.5 ps (AXI inputs)
   * - Views against the block, most optimistic and pessimistic gap
     - +0.00 and -0.73 ps
     - +0.06 and -0.72 ps
   * - core_clk insertion and skew, SS
     - 279.2 and 31.1 ps
     - 279.2 and 31.4 ps (267.2 to 298.6 ps)
   * - core_clk insertion and skew, FF
     - 164.8 and 18.6 ps
     - 164.9 and 18.6 ps
   * - Cells added by the stage, placed cells
     - 65,467 placed (run y1 gives each stage's)
     - none added, removed, moved or resized; 65,467 placed
   * - Spares used, by kind
     - none
     - 73: 8 SDFHx1, 1 ICGx1, 15 XOR2, 4 NAND2, 24 NOR2, 3 AOI22, 7 INV,
       1 AO22, 2 TIEHI, 5 BUFx2 and 3 BUFx4 (four buffers in the refine
       group, one each in d04, d08, d10 and d14; eco/1.4/used_spares.txt)
   * - Spares left, by group
     - 557 in 22 groups
     - 484 unused, ties included: logic cells left are 9 in the refine
       group, 26 in the register file's and 13 in each of d04, d08, d10
       and d14, and the other 16 groups are whole
   * - Scan chains
     - 16: 9 of 949 and 6 of 950 on core_clk, 118 on axi_clk
     - chain 4 from 950 to 958 flops, the others unchanged, 14,367 flops
   * - Masks changed against release 1.3
     - none
     - M2 to M7 and V1 to V6 (114 nets routed again, 603 nets with any
       wire change in the sign-off's count)
   * - Global route of the changed nets
     - 0 edges over capacity
     - 2 gcell edges over the adjusted capacity by 2 tracks, with free tracks
       left in the layers' reserve; detailed route 0 violations
   * - Static IR drop, VDD / VSS
     - 1.40% / 1.57%
     - 1.40% / 1.57%
   * - Power and clock network on the workload at TT
     - 63.45 and 5.90 mW
     - 63.44 and 5.90 mW
   * - Mutants caught, all and control
     - 96.7% and 85%
     - 96.7% (29 of 30) and 85% (17 of 20)

The AXI inputs lost 162 ps of setup at SS (+413.9 to +251.7 ps), because the
read address now also goes through the decode of word 0x00B, the KEPT gating
and the merging XOR2 into the read data flops. The budget still passes and
the timing views carry it to the chip.

The count of endpoints within 30 ps came from the same query as x3's, on
y2's final layout, which y5 rebuilt unchanged. The frozen check's figures
read cells_added 2 with base_layers at 0 changes and equal cell lists in the
start and final netlists. The two are most likely the refine and register
file groups' TIEHI cells, which had no connection at all in the start
netlist and have one in the final netlist (inferred from the netlists, not
from the sign-off's output).
