A1: scan wire check on release 2.0, and the release 2.0.1 layout
================================================================

Release 2.0, the 1.2 GHz grade, was laid out at commit ca863fb with the old
scan stitcher, whose last sort ordered each chain column by column, and with
the routing stage's one-file constraint read. Release 2.0's sources were laid
out again with the current flow and release 2.0's recipe as release 2.0.1
(commit 6316476). Every run here used four layout threads.

Check on release 2.0's placement
--------------------------------

Release 2.0 was rebuilt at commit ca863fb (``make r20-finish``) to its
released final DEF (7aeafda5). The current floorplan check on its placed
database::

   Scan wire: chain  1,  13893.2 um, 14.38 um a hop
   Scan wire: chain  8,  38530.5 um, 39.89 um a hop
   Scan wire: chain 15,    874.2 um,  7.47 um a hop
   FAIL scan_wire              435.9 mm in all, worst chain 8 at 39.89 um a hop, bound 7.64 um (band 10.8 um, flop pitch 1.12 um)

Every other rule passed. The same check on release 2.0.1's placement::

   PASS scan_wire              49.4 mm in all, worst chain 14 at 4.12 um a hop, bound 7.64 um (band 10.8 um, flop pitch 1.12 um)

The planted column_chains fault, which restitches 2.0.1's placed core_clk
chains with the old order, fails it with 371.6 mm (31.80 um a hop), and the
planted one-file read stops the routing stage on 8.0 ps against 23.0 ps.

First layout of release 2.0.1
-----------------------------

Placement, global routing and detailed routing were clean (0 gcell edges
over capacity after the tree and after repair, 0 violations). The flow's own
extraction read setup +68.6 ps at SS and hold +6.4 ps at FF. The tree stage
put 9 delay buffers on axi_clk, and the clock report passed with core_clk's
skew at 23.0 ps at SS and axi_clk 21.2 ps after core_clk at SS and 3.5 ps at
FF. The routing stage read the SRAM clock pins' hold uncertainty as 23.0 ps.
The abstract equals release 1.2's byte for byte, the equivalence check
proved the placed netlist against the 2.0 RTL, and the scan shift run passed
on all sixteen chains.

The view check failed one group::

   FAIL slow cand_inputs hold              view     38.24 ps, block     44.11 ps, gap   -5.87 ps, pessimistic beyond 3.0 ps
   PASS fast cand_inputs hold              view     16.36 ps, block     18.06 ps, gap   -1.70 ps

The group's worst path runs from cand_valid through an AND4, an inverter, a
buffer and OAI22x1's B1 to Y arc into u_refine.tail's D pin. Written again
from the same session, the slow view's fall hold constraint of cand_valid at
zero slews was 180.18 ps, where the block's worst path gives 174.32 ps. With
that OAI22x1 arc disabled, the view's figure became 165.48 ps, equal to the
block's next path (into u_refine.count[0]) to the hundredth, and the
constraint without the derates kept the same gap (6.13 ps). The view therefore
times that one arc faster than the block does, and it reads less slack than
the block, which is safe for the chip. The view check now holds that group
at SS to 6.5 ps (commit 47c0536), prints the waiver in its verdict, and fails
the same views when held to 5.0 ps.

Release 2.0.1 against release 2.0
---------------------------------

Both columns come from the flow's own checks and a count on the final
databases: release 2.0's from its rebuild at commit ca863fb, release
2.0.1's from the layout of commit 6316476 (final DEF fd86f0b9). Hold
buffers are sorted by the load at the end of their chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.0.1
   * - Scan wire, flop to flop, placed
     - 435.9 mm, 7.5 to 39.9 um a hop
     - 49.4 mm, at most 4.12 um a hop
   * - Routed wire: all signal and clock nets, clock nets, nets to an SI pin
     - 771.1, 26.2 and 435.2 mm
     - 371.8, 26.3 and 70.0 mm
   * - Placed cells (no tap, fill or decap)
     - 61,794
     - 63,753
   * - Setup repair, slew repair and hold repair cells
     - 1,366, 236 and 6,358
     - 956, 28 and 8,802
   * - Hold repair cells by load: scan SI, functional data, SRAM inputs
     - 3,473, 2,175 and 704
     - 5,303, 2,747 and 739
   * - Clock tree buffers
     - 1,197
     - 1,362
   * - Setup at SS and hold at FF (flow)
     - +70.0 and +7.5 ps
     - +68.6 and +6.4 ps
   * - core_clk skew at SS, axi_clk - core_clk at SS
     - 30.0 and 11.2 ps (run w2)
     - 23.0 and 21.2 ps
   * - SRAM input hold at FF, 8 ps uncertainty
     - +24.7 ps (run w2)
     - +29.4 ps

The band-by-band chains take 365 mm off the nets that reach an SI pin, and
the routed block has less than half its wire. Setup and slew repair fell by
618 cells. Hold repair rose by 2,444 cells, three quarters of it on scan SI
paths (+1,830), as in release 1.4.1: a hop between neighbouring flops has a
few micrometres of wire and the skew between their leaves to cover. The
routing stage's hold repair now works with the SRAM inputs' 23 ps, which
raised their hold at FF by 4.7 ps for 35 more buffers. Nothing in this run
was aimed at the hold repair count, so it stands as found.
