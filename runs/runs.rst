Runs
====

Each run that decided something has a record beside this table. Slacks are
in picoseconds at the SS corner unless the column says otherwise, and the area
is the design area (cells and macros) in square micrometres.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS (SS / FF)
     - Overflow
     - DRC
     - Area
   * - s1
     - 55a027a
     - synthesis
     - -80.7 (estimate, before repair)
     - -12,518
     - not timed
     - not routed
     - not routed
     - 11,940
   * - p1
     - 55a027a
     - detailed placement
     - +79.0
     - 0
     - +18.5 / +2.4 (ideal clocks)
     - not routed
     - not routed
     - 13,512

   * - f1
     - 39e9f98
     - sign-off (whole run)
     - +94.8 (extracted)
     - 0
     - +23.1 / +6.4 (extracted)
     - 0
     - 0
     - 13,965
   * - f2
     - 624cae7
     - sign-off (whole run), SIGNOFF PASS
     - +74.7 (extracted)
     - 0
     - +24.5 / +8.1 (extracted)
     - 0
     - 0
     - 14,052
   * - r1
     - 07daf0b
     - make signoff from a clean checkout, SIGNOFF PASS
     - +74.7 (extracted)
     - 0
     - +24.5 / +8.1 (extracted)
     - 0
     - 0
     - 14,052
   * - n1
     - 07daf0b, changed copy
     - global route after the tree (stopped)
     - +32.2 (after the tree)
     - 0
     - +10.0 at FF (after the tree)
     - 1 edge
     - not routed
     - not measured
   * - n2
     - 41d5e7e, changed copies
     - eight tries at global route, two routed
     - +103.2 (try 8, end of flow)
     - 0
     - +17.5 / +5.5 (try 8, end of flow)
     - 3, 1, 0, 2, 2, 1, 1, 0 edges
     - 0 (tries 3 and 8)
     - 14,010 (try 8)
   * - r2
     - 81a1806
     - make signoff from a clean checkout, SIGNOFF PASS
     - +109.0 (extracted)
     - 0
     - +20.2 / +7.3 (extracted)
     - 0
     - 0
     - 14,010
   * - v1
     - b0bc1bd
     - make signoff and the release sign-off from a clean checkout, SIGNOFF
       PASS in both
     - +109.0 (extracted)
     - 0
     - +20.2 / +7.3 (extracted)
     - 0
     - 0
     - 14,010
   * - e1
     - 928dbff to 2f61352
     - release 1.1 ECO trials on the routed 1.0 database, to GDS
     - +103.2 (trials 4 to 7, end of flow)
     - 0
     - +17.5 / +5.5 (end of flow)
     - 0
     - 0
     - not recorded
   * - e2
     - 0bc0507
     - make signoff of release 1.1 from a clean checkout, SIGNOFF FAIL on the
       rebuilt views only
     - +109.0 (extracted)
     - 0
     - +18.3 / +5.3 (extracted, new path)
     - 0
     - 0
     - 14,040
   * - e3
     - 5bd39c7
     - make signoff of release 1.1 from a clean checkout, SIGNOFF PASS
     - +109.0 (extracted)
     - 0
     - +17.3 / +7.3 (extracted)
     - 0
     - 0
     - 14,041
   * - v2
     - 0ae3c5b
     - release sign-off of release 1.1 on e3's build, SIGNOFF PASS
     - +109.0 (extracted)
     - 0
     - +17.3 / +7.3 (extracted)
     - 0
     - 0
     - 14,041
   * - g1
     - 836ff98 to c7cce42
     - release 1.2 layout trials, to the final report
     - +105.4 (trial 10, end of flow)
     - 0
     - +22.1 / +7.3 (end of flow)
     - 0
     - 0
     - not recorded
   * - g2
     - c7cce42
     - make signoff of release 1.2 from a clean checkout, SIGNOFF PASS
     - +114.0 (extracted)
     - 0
     - +17.5 / +6.8 (extracted)
     - 0
     - 0
     - 14,302
   * - h1
     - a2a3baa
     - make signoff-1.0 from a clean checkout, SIGNOFF PASS (view check fails)
     - +109.0 (extracted)
     - 0
     - +20.2 / +7.3 (extracted)
     - 0
     - 0
     - 14,010
   * - h2
     - a2a3baa
     - make signoff-1.1 from a clean checkout, SIGNOFF PASS (view check fails)
     - +109.0 (extracted)
     - 0
     - +17.3 / +7.3 (extracted)
     - 0
     - 0
     - 14,041
   * - v3
     - a2a3baa
     - release sign-off of release 1.2 on g2's build, SIGNOFF PASS
     - +114.0 (extracted)
     - 0
     - +17.5 / +6.8 (extracted)
     - 0
     - 0
     - 14,302
   * - t1
     - 8d57529
     - release 1.2's sources at 833 ps, to the final report (t1b)
     - +32.3 (flow's final report)
     - 0
     - +8.1 / +4.4 (flow's final report)
     - 1 edge (t1a), 0 (t1b)
     - 0 (t1b)
     - 14,242 after the tree (t1a)
   * - u1
     - a8116d6 to 574a39b
     - 2.0 layouts, and a first sign-off stopped after coverage
     - +41.3 to +62.3 (flow's reports)
     - 0
     - +8.4 at FF (flow's final report)
     - 1 to 7 edges, then 0
     - 0
     - not measured
   * - u2
     - b744b6b
     - make signoff of release 2.0 from a clean checkout, SIGNOFF FAIL (ir)
     - +53.7 (extracted)
     - 0
     - +24.9 / +8.1 (extracted)
     - 0
     - 0
     - 14,393
   * - u3
     - ecef923
     - make signoff of release 2.0 from a clean checkout, SIGNOFF FAIL (ir), clock report fails
     - +73.3 (extracted)
     - 0
     - +22.9 / +8.6 (extracted)
     - 0
     - 0
     - 14,351
   * - u4
     - ad5e158
     - make signoff-1.2 from a clean checkout beside u3, SIGNOFF PASS
     - +114.0 (extracted)
     - 0
     - +17.5 / +6.8 (extracted)
     - 0
     - 0
     - 14,302
   * - w1
     - 2131e57 with the changes of 16ae44b
     - five 2.0 layouts for the VSS drop and axi_clk's insertion, two to GDS and the IR check
     - +55.9 and +70.0 (flow's final report)
     - 0
     - +8.4 and +7.5 at FF (flow's final report)
     - 1 or 2 edges (three layouts), 0 (two)
     - 0
     - not measured
   * - w2
     - 3acbe9b
     - make signoff of release 2.0 from a clean checkout, SIGNOFF PASS
     - +74.3 (extracted)
     - 0
     - +26.0 / +7.9 (extracted)
     - 0
     - 0
     - 14,332
   * - w3
     - 3acbe9b
     - make release on w2's build, SIGNOFF PASS
     - +74.3 (extracted)
     - 0
     - +26.0 / +7.9 (extracted)
     - 0
     - 0
     - 14,332
   * - w4
     - 9d1a28c
     - make signoff-1.2 from a clean checkout after w3, SIGNOFF PASS
     - +114.0 (extracted)
     - 0
     - +17.5 / +6.8 (extracted)
     - 0
     - 0
     - 14,302
   * - x1
     - 2df9a88 to d8bc8e1, in working folders
     - nine 1.3 layouts with spare and decap cells, judged at global route, four to GDS
     - +60.2 to +77.3 (flow's final report)
     - 0
     - -1.5 to +8.4 at FF (flow's final report)
     - 1 or 2 edges (five layouts), 0 (four)
     - 0
     - not measured
   * - x2
     - 723da88 (flow files), build in a copy of the repository
     - sign-off command on release 1.3's configuration, SIGNOFF PASS (clock report: core_clk skew 50.2 ps over 40)
     - +74.5 (extracted)
     - 0
     - +7.4 at FF (extracted)
     - 0
     - 0
     - 10,198 (cells)
   * - x3
     - 658c9b4
     - make signoff from a clean checkout: release 1.3, SIGNOFF PASS and every project check passing (core_clk skew 31.1 ps after the clock skew stage)
     - +74.5 (extracted)
     - 0
     - +22.6 / +4.9 (extracted)
     - 0
     - 0
     - 10,198 (cells)
   * - x4
     - 658c9b4
     - make release on x3's build: SIGNOFF PASS, record 18 of 18
     - as x3
     - 0
     - as x3
     - 0
     - 0
     - as x3
   * - x5
     - 658c9b4
     - make signoff-2.0 from a clean checkout beside x3: release 2.0, SIGNOFF PASS, routed DEF equal to its checksum
     - +74.3 at 833 ps (extracted)
     - 0
     - +7.9 at FF (extracted)
     - 0
     - 0
     - as w2
   * - y1
     - 2c814c7
     - release 1.4 ECO trials A to D on release 1.3's final layout: slew of the far count bits, far buffers, review fixes (trial D taken)
     - +65.7 (flow's, extracted)
     - 0
     - +22.8 / +5.8 (flow's, extracted)
     - 0
     - 0
     - as x3
   * - y2
     - 728636f
     - make signoff from a clean checkout, rehearsal: every check passed but the frozen layers list, which named the changed layers
     - +73.5 (extracted)
     - 0
     - +22.6 / +4.9 (extracted)
     - 2 edges within the reserve
     - 0
     - as x3
   * - y4
     - 728636f
     - make check-1.3 and make signoff-1.3 from a clean checkout beside y2: release 1.3, final DEF equal to its checksum, SIGNOFF PASS
     - as x3
     - 0
     - as x3
     - 0
     - 0
     - as x3
   * - y5
     - 98c02c5
     - make signoff from a clean checkout: release 1.4, SIGNOFF PASS and every project check passing
     - +73.5 (extracted)
     - 0
     - +22.6 / +4.9 (extracted)
     - 2 edges within the reserve
     - 0
     - as x3
   * - y6
     - 98c02c5
     - make release on y5's build: SIGNOFF PASS
     - as y5
     - 0
     - as y5
     - as y5
     - 0
     - as y5
   * - y7
     - 98c02c5
     - .ci/run with an empty HOME: 8 passed, 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - z1
     - 26860ef
     - release 1.4.1 laid out to final and views; the new checks fail on release 1.4's layout, and the first 1.4.1 layout fails the clock report's tree gap (46.1 ps), mended by balancing both corners
     - +79.4 (flow)
     - 0
     - +24.8 / +7.4 (flow)
     - 0
     - 0
     - 14,465 (design)
   * - z2
     - e6d5b33
     - .ci/run with an empty HOME: 5 passed, 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - z3
     - 26860ef
     - make signoff --record from a clean checkout: release 1.4.1, SIGNOFF PASS and every project check passing
     - +87.5 (extracted)
     - 0
     - +24.1 / +7.5 (extracted)
     - 0
     - 0
     - 10,141 (cells)
   * - z4
     - 165c64b
     - make signoff from a clean checkout: release 1.4.1, SIGNOFF PASS with the record check, every project check and planted fault passing
     - +87.5 (extracted)
     - 0
     - +24.1 / +7.5 (extracted)
     - 0
     - 0
     - 10,141 (cells)
   * - z5
     - 165c64b
     - make release on z4's build: SIGNOFF PASS
     - as z4
     - 0
     - as z4
     - as z4
     - 0
     - as z4
   * - z6
     - 6d113fe
     - .ci/run with an empty HOME: 5 passed, 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - a1
     - 6316476
     - release 2.0.1 laid out to final and views; the scan wire check fails on release 2.0's placement (435.9 mm) and passes on 2.0.1's (49.4 mm); the slow view reads the candidate inputs' hold 5.87 ps low
     - +68.6 (flow)
     - 0
     - +21.7 / +6.4 (flow)
     - 0
     - 0
     - as a2
   * - a2
     - 3b75dd5
     - make signoff-2.0.1 --record from a clean checkout: release 2.0.1, SIGNOFF PASS and every project check and planted fault passing
     - +72.2 (extracted, 833 ps)
     - 0
     - +20.7 / +7.0 (extracted)
     - 0
     - 0
     - 10,230 (cells)
   * - a3
     - 3b75dd5
     - make release-2.0.1 on a2's build: SIGNOFF PASS with the record check
     - as a2
     - 0
     - as a2
     - as a2
     - 0
     - as a2
   * - a4
     - 3d67201
     - .ci/run with an empty HOME: 6 passed, 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - a5
     - 3200eab
     - .ci/run with an empty HOME: 6 passed, 0 failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Records:

* `s1: first synthesis and the number of filter pairs <s1_first_synthesis.rst>`_
* `p1: first placement <p1_first_placement.rst>`_
* `f1: first full pass and sign-off <f1_first_signoff.rst>`_
* `f2: sign-off of the frozen RTL <f2_signoff_pass.rst>`_
* `r1: make signoff from a clean checkout <r1_release_signoff.rst>`_
* `n1: freeing the notch (not taken) <n1_notch_free.rst>`_
* `c1: a floorplan check that sees the notch <c1_notch_check.rst>`_
* `n2: the L as die and core <n2_notch_closure.rst>`_
* `r2: sign-off of the L from a clean checkout <r2_signoff_l.rst>`_
* `v1: release 1.0 <v1_release.rst>`_
* `e1: release 1.1 ECO trials <e1_eco_trials.rst>`_
* `e3: sign-off of release 1.1 from a clean checkout (and e2 before it) <e3_signoff_1_1.rst>`_
* `v2: release 1.1 <v2_release_1_1.rst>`_
* `g1: release 1.2 layout trials <g1_relayout_trials.rst>`_
* `g2: sign-off of release 1.2 from a clean checkout <g2_signoff_1_2.rst>`_
* `h1 and h2: whole sign-offs of releases 1.0 and 1.1 at the release commit <h1_h2_earlier_releases.rst>`_
* `v3: release 1.2 <v3_release_1_2.rst>`_
* `t1: release 1.2's sources at 833 ps <t1_trial_833.rst>`_
* `u1: release 2.0 layouts and the first sign-off attempt <u1_layouts_2_0.rst>`_
* `u2: first whole sign-off of release 2.0 from a clean checkout <u2_signoff_2_0_ir.rst>`_
* `u3 and u4: sign-off of release 2.0, and release 1.2's whole sign-off beside it <u3_u4_signoff_2_0.rst>`_
* `w1: release 2.0 trials for the VSS drop and axi_clk's insertion <w1_ir_axi_trials.rst>`_
* `w2 to w4: sign-off and release sign-off of release 2.0, and release 1.2's sign-off <w2_w3_signoff_2_0.rst>`_
* `x1: release 1.3 layouts with spare cells and decap cells <x1_layouts_1_3.rst>`_
* `x2: sign-off of release 1.3 <x2_signoff_1_3.rst>`_
* `x3 to x5: sign-off and release sign-off of release 1.3, and release 2.0's whole sign-off <x3_x5_signoff_1_3.rst>`_
* `y1: release 1.4 ECO trials and the cells of each layout stage <y1_eco_trials_1_4.rst>`_
* `y2 to y7: sign-off and release sign-off of release 1.4, release 1.3's sign-off and CI <y2_y7_signoff_1_4.rst>`_
* `z1: scan wire and constraint checks, and release 1.4.1 layouts <z1_layouts_1_4_1.rst>`_
* `z2 to z6: sign-off and release sign-off of release 1.4.1, and CI <z2_z6_signoff_1_4_1.rst>`_
* `a1: scan wire check on release 2.0, and the release 2.0.1 layout <a1_layouts_2_0_1.rst>`_
* `a2 to a5: sign-off and release sign-off of release 2.0.1, and CI <a2_a5_signoff_2_0_1.rst>`_
