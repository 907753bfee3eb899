y1: release 1.4 ECO trials
==========================

Each trial ran the ECO stage (eco/1.4/metal_eco.tcl) on release 1.3's final
database as built by run x3 (final DEF sha256 6fa23c39), with four layout
threads, in a build folder of its own. Release 1.3's final DEF rebuilt from
another build folder at commit 728636f's layout scripts gave the same
checksum, and so did ``make check-1.3`` in run y4. Every trial kept every
cell's master, place and orientation, and detailed routing of the changed
nets ended with 0 violations in about 10 s.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Change
     - Result
   * - A
     - The plan as first written: counter in the refine group, gate on the
       net above the leaf buffer, read path in the register file's group,
       each count bit's QN wired straight to the read path.
     - 64 spares, 101 nets routed, counter flops at 287.9 ps at SS, setup and
       hold as release 1.3. Eight QN nets over the slew limit: 348 to 432 ps
       against 320 ps, each driving about 120 um from an SDFHx1.
   * - B
     - Each far load hangs on the nearest unused spare buffer.
     - No slew miss. Bits 6 and 7 took the result unit's buffers 34 um east,
       away from the register file.
   * - C
     - The buffer on the shortest way from the flop to the register file's
       group is taken.
     - The refine group's four, d08's two and both BUFx4 of the model unit's
       group. Taken to review (DR-91 to DR-97).
   * - D
     - After the review: far buffers only from the counter's own group and
       one from each datapath group, each AOI22 on its own group's TIEHI, the
       gated clock net marked as a clock, skew reported over every register.
     - 73 spares, 114 nets routed. Taken (commit 2c814c7 and later).

Trial D's stage report::

   ECO: 73 spare cells used, 238 pins rewired
   ECO: 14367 flops in 16 chains
   ECO: 114 nets to route
   ECO: detailed route with 0 violations
   ECO: every cell kept its master, place and orientation
   Final: slow corner, setup WNS 65.7 ps, TNS 0.0 ps, hold WNS 22.8 ps, TNS 0.0 ps
   Final: fast corner, setup WNS 293.4 ps, TNS 0.0 ps, hold WNS 5.8 ps, TNS 0.0 ps
   Final: new paths, slow corner, setup slack 102.9 ps, from u_refine.best_error[2]$_DFFE_PP_/QN to spare_refine_gate_0/ENA
   Final: core_clk at slow, 14290 registers from 267.2 to 298.6 ps, skew 31.4 ps
   Final: core_clk at fast, 14290 registers from 156.4 to 175.0 ps, skew 18.6 ps

The flow's own figures for release 1.3 were setup 66.6 ps at SS and hold
5.8 ps at FF. The 0.9 ps of setup lost at SS is on a path that the ECO does
not touch, and comes from the routes of the rerouted trunk net and its
neighbours.

Clock tap (DR-74, DR-86)
------------------------

The gate takes clknet_7_16__f_portbuf_core_clk_out, the net that feeds the
refine group's leaf buffer (clkbuf_leaf_208). On the leaf, the flops read
284.1 ps at SS. Behind the gate, on the net above, they read 288.0 ps, which
is inside release 1.3's window (267.2 to 298.3 ps), so the fallback was not
tried. Routing the trunk net again moves the 29 registers of its leaves by
about 5 ps at SS, and the top of the window moves from 298.3 to 298.6 ps.

Cells by stage, releases 1.2 and 1.3
------------------------------------

``make r12-cells_by_stage`` and ``make r13-cells_by_stage`` on release 1.2's
and 1.3's databases (release 1.2 to routing, the last stage that its
sign-off builds). Taps, decap and fill are left out, and the SRAMs counted.
The ECO of release 1.4 adds no cell.

====================  =========  =========  =========
Kind                  1.2 route  1.3 route  1.3 - 1.2
====================  =========  =========  =========
synthesis                 49324      49199       -125
tie cells                   293        309        +16
port buffers                725        725         +0
placement buffers          1726       1836       +110
clock tree                 1321       1361        +40
slew repair                 245        313        +68
setup repair                675       4241      +3566
hold repair                6860       6920        +60
spares                        0        557       +557
all cells                 61175      65467      +4292
====================  =========  =========  =========

Of the 3,735 cells beyond the spares, 3,566 are setup repair. 3,535 of them
come from the repair right after placement. In release 1.2 its sizing round
stood (6,123 gates resized) and buffering added 301 cells. In release 1.3 the
sizing round was taken back, and buffering did the whole repair: 3,308
buffers, 2,804 of them INVx1 in pairs, and 539 gates rebuilt. The placement
that it starts from differs in density (0.58 against 0.60), in the waist's
placement channels and in the spare groups, which were placed before repair.
No run separated these three causes.
