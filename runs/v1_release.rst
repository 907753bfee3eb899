v1: release 1.0
================

Release 1.0 was built from commit b0bc1bd, in a fresh clone with an empty
build folder and the default of four layout threads. ``make signoff`` rebuilt
the block from synthesis to GDS and its views, ran the whole sign-off with six
cores and then the project's checks on the final layout. ``make release`` then
ran the release sign-off on the same build, which allows nothing open. The
layout is that of run r2 in every figure, and the record of figures matched.
The one change since r2 is the GDS, whose die area is now drawn as the L and
which no longer carries the placement blockages.

A first attempt from commit 5e0ecc7 was stopped during routing, before any
sign-off check, because reading the GDS of r2's layout layer by layer showed
two faults that no check had reported. The die area on layer 235/0 was the
bounding box, over the notch, and the placement blockages of the notch and
of the three pin channels stood on a layer of their own (31/0), one of them
covering the whole notch. Commit b0bc1bd fixed both in the GDS merge, and a
GDS made from r2's DEF then had no shape in the notch on any layer.

Two later commits change no layout and no figure: the result port's sweep in
the testbench uses the monitor's existing wait count (all ten runs pass with
the same cycle counts, and the planted result_push_at_take fault still fails
the reject run), and the final floorplan check runs once per sign-off
instead of twice.

Verdicts::

   make signoff
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  faults       3 of 3 items passed, 75 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ashtarak_gme: 31 passed; not applicable: frozen, antenna, levels

   make release (signoff run signoff/ashtarak_gme.toml -j 6 --release)
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  faults       3 of 3 items passed, 80 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ashtarak_gme: 31 passed; not applicable: frozen, antenna, levels

The release report gives ``"release": true`` and no check left out. Both
runs took about 35 and 26 minutes on six cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - v1
   * - Setup WNS, func, SS
     - +109.0 ps (u_model.pass_levels[28] to u_model.u_tiles.position_x[24])
   * - Hold WNS, func, FF
     - +7.3 ps (u_gather.read_address[43] to u_src_bank_1.u_macro/addr_in[3])
   * - Setup WNS, shift, SS
     - +390.0 ps
   * - Static IR drop, VDD and VSS
     - 1.57% and 1.63% (estimate)
   * - Power on the workload, TT
     - 62.35 mW (estimate), clock network 5.57 mW
   * - block_cycles on the 960x540 workload
     - 32.05
   * - Stalled against unstalled, 64x64
     - 16 results of each seed bit-identical, with 14,629 and 10,054 stall
       cycles
   * - Mutants, coverage
     - 96.7% and 85%, 99.76% of lines and 99.45% of branches
   * - Placed cells, synthesized cells
     - 58,845 and 49,316
   * - Die area, shapes in the notch
     - 27,919 um\ :sup:`2` (bounding box), none

Project checks on the release layout, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan (``check_floorplan_final``)
     - 12 of 12, no shape in the notch, 53.3% of the L at synthesis
   * - Views (``check_views``)
     - 52 of 52, every port group within 2.2 ps of the block
   * - Clock trees (``report_clocks``)
     - core_clk 227.3 ps and 28.2 ps of skew at SS, trees 27.3 ps apart at
       SS and 7.3 ps at FF
   * - Clock gating (``report_clock_gating``)
     - 13,002 of 14,327 registers (90.8%) behind 142 gates, clock network
       5.57 mW of 62.35 mW
   * - SLVT share (``report_vt``)
     - 2.5% of 58,845 cells
   * - Reset X check (``xprop``)
     - no unknown control output after reset, on the RTL, the synthesized and
       the placed netlist
   * - Scan shift (``scan_shift``)
     - 16 of 16 chains on the final netlist
   * - Stall and enable paths
     - setup +166.5 ps at SS, hold +11.2 ps at FF, with no exception
   * - Crossings with 20 ps of pin skew
     - worst hold +18.0 ps at FF

The figures that rest on the SRAM's typical-only view (paths through the
SRAMs, power and IR drop) are estimates. The design rule deck ran on 60 of the
die's 300 windows, and the kit has no LVS deck, so the layout check traced
metal and vias to the cells' pins without extracting devices.
