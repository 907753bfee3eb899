e3: sign-off of release 1.1 from a clean checkout
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
5bd39c7 with an empty build folder, six sign-off cores and four layout
threads, in 28 minutes. It rebuilt release 1.0 from synthesis to its routed
database, synthesized the patched RTL and the read data patch, ran the ECO,
finished the 1.1 block to GDS and its views, ran the whole sign-off of the
release 1.1 configuration and then the project's checks on the 1.1 layout.
Every step passed, and the run renewed the ECO configuration's rows of
``runs/signoff.csv``.

The run before it, e2 (commit 0bc0507), passed every check but the rebuilt
views, which had been copied into ``views/`` before the leaf buffers were
sized. Its worst hold at FF, +5.3 ps, was a new path from REJECTS bit 4
through the read data patch's inverter and AO21 into axi_rdata[4]. The ECO
then gained its hold repair of the new nets (run e1, trial 7), and e3 reads
that path at +20.3 ps with 20 ps of pin skew in the crossing script.

The ECO::

   ECO: low half's leaf buffer is BUFx12f_ASAP7_75t_L
   ECO: high half's leaf buffer is BUFx12f_ASAP7_75t_L
   ECO: new paths, slow corner, setup slack 222.3 ps, from res_ready to u_regs.g_counter[4].u_gate.u_cell/ENA
   ECO: new paths, fast corner, hold slack 27.7 ps, from u_regs.g_counter[4].low[4]$_DFF_P_/QN to u_axi.axi_rdata[4]$_DFFE_PP_/D
   ECO: 262 cells added, 0 removed, 0 moved, 0 resized
   ECO: 316 nets to route
   ECO: detailed route with 0 violations
   Scan chain 6: core_clk, 979 flops, from u_model.u_tiles.corner_y\[4\]$_DFFE_PP_ to g_pair\[1\].u_pair.horizontal\[1\].u_filter.pixels\[5\]$_DFF_P_

The new-path slacks above are on global routes. After extraction the new
paths are not the worst of the block at either corner: setup +109.0 ps at SS
and hold +7.3 ps at FF are release 1.0's paths, and the new REJECTS path
into axi_rdata[4] has +40.3 ps of hold at FF before the crossing script's
20 ps. The sign-off counted 901 nets rerouted against the 316 whose wires
the ECO removed, because detailed routing moves neighbouring wires to make
way.

Verdicts::

   PASS  frozen       5 of 5 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  rtl          6 of 6 items passed, 538 s
   PASS  bench        15 of 15 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 1388 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 100 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ashtarak_gme_eco: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (v1)
     - Release 1.1 (e3)
   * - Setup WNS, func, SS
     - +109.0 ps
     - +109.0 ps
   * - Hold WNS, func, FF
     - +7.3 ps
     - +7.3 ps
   * - Setup WNS, shift, SS
     - +390.0 ps
     - +389.8 ps
   * - Worst crossing hold with 20 ps, FF
     - +18.0 ps
     - +20.3 ps (REJECTS into axi_rdata[4])
   * - Stall path setup, SS
     - +166.5 ps
     - +139.1 ps (res_ready, which now also feeds the new gate's enable)
   * - core_clk skew, SS and FF
     - 28.2 and 16.7 ps
     - 31.9 and 20.5 ps
   * - Registers, clock gates
     - 14,327, 142
     - 14,359, 143
   * - Placed cells
     - 58,845
     - 59,107
   * - Power at TT, clock network
     - 62.35 mW, 5.57 mW
     - 62.37 mW, 5.58 mW
   * - Static IR drop, VDD and VSS
     - 1.57% and 1.63%
     - 1.57% and 1.63%
   * - Largest fill_data pin capacitance
     - 17.8 fF
     - 19.7 fF
   * - Scan chain 6
     - 947 flops
     - 979 flops

Not run here: a whole sign-off of the release 1.0 configuration. Its lock,
rebuilt and design checks passed on this build afterwards, with the 1.0
views rebuilt equal to ``views/1.0/``.
