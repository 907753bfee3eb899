z1: scan wire and constraint checks, and release 1.4.1 layouts
==============================================================

Two faults of the layout scripts shaped every layout since release 1.0. The
scan stitcher sorted its flops by band first and by the key along the band
last, and Tcl's stable lsort let the last sort decide, so each chain ran
through the bands column by column. The routing stage read only the first
file of the func mode's constraint list, so its hold repair saw 8 ps of hold
uncertainty at the SRAM clock pins instead of the 23 ps of the SRAM hold
margin. Both were mended (commits 0147f2d and f82f447), each with a check that
was first run on release 1.4's layout, and release 1.4's sources were laid
out again as release 1.4.1. Every run here used four layout threads.

Checks on release 1.4's layout
------------------------------

The base of release 1.4 is release 1.3's layout, rebuilt at commit ca863fb to
its released final DEF checksum (6fa23c39), with release 1.4's ECO stage on
top. The new floorplan check on release 1.3's placed database::

   Scan wire: chain  0,  22391.6 um, 23.62 um a hop
   Scan wire: chain  1,  16685.2 um, 17.60 um a hop
   Scan wire: chain  8,  37595.8 um, 39.66 um a hop
   Scan wire: chain 15,    967.6 um,  8.27 um a hop
   FAIL scan_wire              440.7 mm in all, worst chain 8 at 39.66 um a hop, bound 7.66 um (band 10.8 um, flop pitch 1.13 um)

The routing stage with the new check and the old read, on release 1.3's clock
tree database, stopped at once::

   Route: SRAM clock pins' hold uncertainty 8.0 ps, 23.0 ps wanted
   Error: route_old.tcl, 10 Route times the SRAM inputs' hold with 8.0 ps of uncertainty, not 23.0 ps

With the whole list the same session read 23.0 ps.

First layout of release 1.4.1
-----------------------------

The flow of commit a6124cc laid release 1.4's sources out with release 1.3's
recipe. Placement, routing and detailed routing were clean (0 gcell edges
over capacity, 0 violations), setup was +76.1 ps at SS and hold +7.5 ps at
FF on the flow's extraction, the floorplan check passed with 50.3 mm of scan
wire, and the abstract equalled release 1.4's. The clock report failed::

   PASS core_clk slow  insertion  250.1 ps (limit 300), 14296 registers
   PASS axi_clk  slow  insertion  296.2 ps (limit 300), 126 registers
   FAIL trees    slow  axi_clk - core_clk   46.1 ps (limit 40)
   PASS trees    fast  axi_clk - core_clk   17.2 ps (limit 40)

The tree stage had put in 11 delay buffers until axi_clk's mean arrival at FF
was within 4 ps of core_clk's (5.4 ps late on placement estimates). Each
delay buffer adds about 18 ps at SS and 10 ps at FF, and the routed axi_clk
tree came 17.4 ps (SS) and 10.0 ps (FF) later against core_clk than the
estimates. Release 1.3's core_clk tree was about 30 ps slower at SS (279.2 ps)
and hid the same spread.

Three trials from the same placement, each a copy of the flow with the
balance settings changed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Delay buffers
     - axi_clk - core_clk, SS / FF
     - Setup SS / hold FF (flow)
   * - FF alone, 4 ps (first layout)
     - 11
     - 46.1 / 17.2 ps
     - +76.1 / +7.5 ps
   * - A: FF alone, 12 ps
     - 10
     - 26.1 / 6.4 ps
     - +119.3 / +7.1 ps
   * - B: mean of SS and FF, 4 ps
     - 10
     - the same tree as A
     - the same as A
   * - C: mean of SS and FF, 12 ps
     - 9
     - 8.8 / -3.3 ps
     - +79.4 / +7.4 ps

Trial C centres both corners, and its loop stopped at 12.0 ps, right at the
tolerance. Release 1.3's recipe now balances the mean of both corners and
stops 15 ps short (commit a3d9323), which keeps C's 9 buffers with 3 ps to
spare, and the layout of commit 26860ef equals trial C.

Release 1.4.1 against release 1.4
---------------------------------

Release 1.4's figures come from its build at commit ca863fb and run y5;
release 1.4.1's from the layout of commit 26860ef (final DEF 8e153fdc),
with the flow's own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.4.1
   * - Scan wire, flop to flop, placed
     - 440.7 mm, 17.6 to 39.7 um a hop
     - 50.3 mm, 2.8 to 5.0 um a hop
   * - Routed wire: all signal and clock nets, clock nets, nets to an SI pin
     - 803.2, 27.9 and 389.3 mm
     - 383.0, 26.3 and 70.9 mm
   * - Placed cells (no tap, fill or decap)
     - 65,467
     - 63,686
   * - Setup repair and hold repair cells
     - 4,241 and 6,920 (run y1)
     - 1,305 and 8,626
   * - Hold repair cells by load: scan SI, functional data, SRAM inputs
     - 3,291, 2,815 and 814 (release 1.3's build)
     - 5,184, 2,967 and 475
   * - core_clk insertion and skew at SS
     - 279.2 and 31.4 ps
     - 249.5 and 20.4 ps, with no threshold voltage swap
   * - axi_clk - core_clk at SS and FF
     - 14.6 ps at SS (run y5)
     - 8.8 and -3.3 ps
   * - SRAM input hold at FF, 8 ps uncertainty
     - +26.5 ps
     - +32.8 ps
   * - Enable hold at FF, worst crossing hold with 20 ps of skew at FF
     - +15.4 and +26.6 ps
     - +15.8 and +18.3 ps
   * - Port groups, least hold at FF
     - +11.5 ps (AXI inputs)
     - +9.7 ps (fill inputs)
   * - Views against the block
     - +0.06 to -0.72 ps
     - +0.05 to -0.65 ps
   * - Spares
     - 557 in 22 groups, 73 used
     - 525 in 20 groups (0.83% of the logic cells), none used, worst
       register 27.04 um from a group
   * - SLVT share
     - 2.2%
     - 1.7% of 63,680 cells

The shorter chains take 318 mm of wire off the nets that reach an SI pin,
each of which is also a flop's functional output, and the whole routed block
has less than half its wire. Setup repair fell by 2,936 cells. Hold repair
rose by 1,706 cells, all of it on scan SI paths (+1,893): a hop between
neighbouring flops now has a few micrometres of wire and the clock skew
between their leaves to cover, where the long hops carried their own delay.
The SRAM inputs took fewer hold buffers although routing now repairs them to
23 ps. Nothing in this run was aimed at the hold repair count, so it stands
as found.
