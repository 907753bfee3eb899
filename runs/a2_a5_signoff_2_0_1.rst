A2 to A5: sign-off and release sign-off of release 2.0.1, and CI
================================================================

Every run started from a clean checkout with an empty build folder of its
own, four layout threads and six sign-off jobs.

* a2: ``make signoff-2.0.1 SIGNOFF_FLAGS=--record`` at commit 3b75dd5, the
  release commit. SIGNOFF PASS, 30 passed (frozen, antenna, levels and
  record n/a), 38 minutes, exit 0, with every project check and planted
  fault passing. It rebuilt the final DEF of run a1 (fd86f0b9) and wrote
  release 2.0.1's rows of ``runs/signoff.csv``.
* a3: ``make release-2.0.1`` on a2's build. SIGNOFF PASS, 31 passed
  (frozen, antenna and levels n/a), the record check 18 of 18 against a2's
  rows, 31 minutes, exit 0.
* a4: ``.ci/run`` with an empty HOME on a clean clone of commit 3d67201,
  which holds every build file of the release commit: ``ci: 6 passed, 0
  failed`` in 5 minutes. Both layouts were rebuilt to their checksums
  (8e153fdc and fd86f0b9), both equivalence checks proved the placed
  netlists, both scan shift runs passed on sixteen chains, and both planted
  column_chains faults failed the scan wire rule (369.6 and 371.6 mm).
* a5: ``.ci/run`` with an empty HOME on a clean clone of commit 3200eab,
  after the sign-off recipes of both releases became one make function and
  the picture target took an output name: ``ci: 6 passed, 0 failed`` in 5
  minutes, with both checksums as in a4.

a2's sign-off::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 387 s
   PASS  equiv        6 of 6 items passed, 610 s
   PASS  bench        15 of 15 items passed, 917 s
   PASS  coverage     163 of 163 items passed, 1047 s
   PASS  power        4 of 4 items passed, 1290 s
   PASS  ir           2 of 2 items passed, 1479 s
   PASS  drc          3 of 3 items passed, 1541 s
   PASS  gatesim      22 of 22 items passed, 1585 s
   PASS  mutants      2 of 2 items passed, 1846 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 150 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ashtarak_gme_r201: 30 passed; not applicable: frozen, antenna, levels, record

The project's checks on a2's layout, from the same make::

   PASS core_clk slow  skew   23.0 ps (limit 40), latency 234.7 to 257.8 ps
   PASS trees    slow  axi_clk - core_clk   21.2 ps (limit 40)
   PASS scan_wire              50.1 mm in all, worst chain 14 at 4.35 um a hop, bound 7.64 um (band 10.8 um, flop pitch 1.12 um)
   SRAM hold: fast     29.4 ps with 8 ps uncertainty,    14.4 ps as constrained
   PASS abstract              build/ashtarak_gme_r201/views/ashtarak_gme.lef equals views/1.2/ashtarak_gme.lef
   PASS slow cand_inputs hold              view     38.24 ps, block     44.11 ps, gap   -5.87 ps, pessimistic beyond 3.0 ps, waived up to 6.5 ps
   PASS SLVT share 3.7% of 63747 cells, limit 28%
   SCAN SHIFT PASS: 16 chains
   Crossing slack: every crossing meets with 20 ps of skew
   PASS faulty floorplan column_chains: the check fails
   PASS faulty constraints: the check stops the stage (Faulty constraints times the SRAM inputs' hold with 8.0 ps of uncertainty, not 23.0 ps)

The bench's runs took 27.1 s in all, within the bench's 40 s. The three
surviving control mutants (17 of 20) are in the vertical filter's valid bit
under reset, the model unit's block handshake and a bank port's push. The
scan wire reads 50.1 mm on the final layout against 49.4 mm on the placed
one (run a1), since the later stages move flops by legalization.

Release 2.0.1 against release 2.0
---------------------------------

Release 2.0's figures come from run w2 at commit 3acbe9b.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (w2)
     - Release 2.0.1 (a2)
   * - Setup at SS, func / shift
     - +74.3 / +268.3 ps
     - +72.2 / +336.3 ps
   * - Hold at FF / SS
     - +7.9 / +26.0 ps
     - +7.0 / +20.7 ps
   * - SRAM input hold at FF, 8 ps uncertainty
     - +24.7 ps
     - +29.4 ps
   * - Static IR drop, VDD / VSS
     - 1.73% / 1.86%
     - 1.54% / 1.85%
   * - core_clk insertion and skew at SS
     - 269.2 and 30.0 ps
     - 247.7 and 23.0 ps
   * - axi_clk - core_clk at SS
     - 11.2 ps
     - 21.2 ps
   * - Power, clock network, at TT on the workload
     - 76.28, 6.97 mW
     - 72.69, 7.26 mW
   * - Energy a scored block
     - 2.04 nJ
     - 1.94 nJ
   * - Placed cells, SLVT share
     - 61,788, 4.5%
     - 63,747, 3.7%
   * - Wire length
     - 770,268 um
     - 371,359 um

Half the wire and the shorter scan branches on every functional flop output
take 3.59 mW off the workload's power, although the clock network draws
0.29 mW more through its 165 more tree buffers. No check was skipped.
