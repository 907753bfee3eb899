r2: sign-off of the L from a clean checkout
============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
81a1806 with an empty build folder and the default of four layout threads.
It rebuilt the block from synthesis to GDS and its views with the L-shaped
die and core of run n2, ran the whole sign-off with six cores and renewed
``runs/signoff.csv``, then ran the project's checks on the final layout. The
layout is the one of try 8 in run n2, figure for figure, and the committed
views equalled the built ones::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  faults       3 of 3 items passed, 74 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ashtarak_gme: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - f2 (rectangular die)
     - r2 (L die and core)
   * - Shapes in the declared notch
     - 3,827, up to 2.111 um deep
     - none
   * - Notch left free by the abstract
     - 73.49 x 49.80 um
     - 75.60 x 51.84 um
   * - Global route, gcell edges over capacity
     - 0
     - 0
   * - Setup WNS, SS (func)
     - +74.7 ps
     - +109.0 ps
   * - Hold WNS, FF (func)
     - +8.1 ps
     - +7.3 ps
   * - Setup WNS, shift mode, SS
     - +405.3 ps
     - +390.0 ps
   * - Static IR drop, VDD and VSS
     - 1.16% and 1.55%
     - 1.57% and 1.63%
   * - Power on the workload, TT
     - 62.5 mW
     - 62.4 mW
   * - Placed cells, SLVT share
     - 61,085, 1.9%
     - 58,845, 2.5%
   * - Utilization over the L, routed
     - 61.5% of 22,833 um\ :sup:`2`
     - 62.1% of 22,563 um\ :sup:`2`

Worst paths
-----------

The worst setup path at SS runs through the model unit's tile walker. It is a
ripple of eleven full adders (about 35 ps a bit) followed by the compare and
the next-position mux, in one cycle::

   Startpoint: u_model.pass_levels[28]$_DFF_P_ (clocked by core_clk)
   Endpoint:   u_model.u_tiles.position_x[24]$_DFFE_PP_ (clocked by core_clk)
      0.2447 ^ u_model.pass_levels[28]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_L)
      0.3708 v u_model.pass_levels[28]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)
      0.4160 v u_model.u_tiles._1476_/Y (OR2x2_ASAP7_75t_L)
      0.4517 ^ u_model.u_tiles._1482_/CON (FAx1_ASAP7_75t_L)
      ...      ten more FAx1 carry stages, mostly SLVT
      0.9579 ^ u_model.u_tiles._1564_/Y (AND4x2_ASAP7_75t_SL)
      1.0570 ^ u_model.u_tiles.position_x[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
      1.1660   data required time (uncertainty 30 ps, setup 27.6 ps)
      0.1090   slack (MET)

The adder is a plain carry chain because the walker's sum is not on the
pipeline's main path and met with room. It sets the block's worst setup slack,
and a faster adder there would give the next paths, in the filter pairs, the
lead.

The worst hold path at FF ends on a source bank's address pin. The SRAM's
typical-only view asks 50 ps of hold, and its clock arrives 33 ps after the
launching flop's, through its own BUFx4 on the register tree::

   Startpoint: u_gather.read_address[43]$_DFFE_PP_ (clocked by core_clk)
   Endpoint:   u_src_bank_1.u_macro (clocked by core_clk)
      0.1200 ^ u_gather.read_address[43]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.1556 ^ u_gather.read_address[43]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.1681 v _5381_/Y (INVx1_ASAP7_75t_R)
      0.1975 v u_src_bank_1._212_/Y (AO332x2_ASAP7_75t_R)
      0.2043 v u_src_bank_1.u_macro/addr_in[3] (fakeram_256x64)
      0.1526 ^ u_src_bank_1.u_macro/clk, through clkbuf_sram7412 (BUFx4_ASAP7_75t_L)
      0.1970   data required time (uncertainty 8 ps, pessimism removal -13.6 ps, hold 50 ps)
      0.0073   slack (MET)

Hold repair in the flow keeps a margin of 10 ps on every endpoint, and after
extraction this path keeps 7.3 ps of it, so no ECO was needed. The figure
rests on the SRAM's typical-only view and is an estimate.

Grid and drop
-------------

The straps now stop at the core's edge along the notch, 2.16 um short of it,
so the elbow under the notch is fed only from below and from the left. The
drop there rose: the worst VDD point is now the source pair's channel under
the notch (11.0 mV, 1.57%, at (134.1, 92.6) um), where f2 read 8.1 mV at its
worst. The worst VSS point is still in a reference bank channel at the top of
the left arm (11.4 mV, 1.63%). The sign-off's macro check found no supply
fault on any bank, and each of the six banks, the two source banks included,
has 385 VDD and 440 VSS vias from its M4 supply pins to the M5 straps of its
macro grid, the same on every bank.

Project checks
--------------

Every project check passed on this layout: the floorplan check (no shape in
the notch), the view check at both corners (52 of 52 groups within 3 ps),
clock trees (core_clk 227.3 ps of insertion and 28.2 ps of skew at SS, trees
27.3 ps apart at SS and 7.3 ps at FF), clock gating (90.8% of the registers
behind 142 gates, 5.57 mW of clock power on the workload), SLVT share 2.5%, no
unknown control output after reset on the RTL and both netlists, 16 of 16
scan chains, the stall paths (setup +166.5 ps at SS, hold +11.2 ps at FF) and
every crossing with 20 ps of clock pin skew (worst hold +18.0 ps at FF).
