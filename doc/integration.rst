==============================
Ashtarak-GME integration notes
==============================

Design
======

Ashtarak-GME (``ashtarak_gme``) is the AV1 global-motion candidate evaluator
of one encoder core. It is a flat ASAP7 hard macro in two speed grades of one
outline, at 1.0 GHz and at 1.2 GHz, and the chip places one copy in each of
its eight encoder cores. Its outline is
an L whose top-right notch holds the loop filter's SRAM stack. The ports,
registers and transfer rules are given in the interface specification
(Ashtarak-GME interface), and the design behind them in the Ashtarak-GME
specification.

These notes describe release 1.2, the 1.0 GHz grade. The section The 1.2 GHz
grade gives what differs in release 2.0.1, the current layout of that grade,
and the section Release 1.3, ready
for metal-only fixes, what differs in release 1.3, the 1.0 GHz grade laid out
again with spare cells, the section Release 1.4, the KEPT register in
metal, what release 1.4 changes in release 1.3's metal layers, and the
section Release 1.4.1, release 1.4 laid out again, what differs in the
current layout of the 1.0 GHz grade. Release 1.2 has the function and registers of
release 1.1 (the REJECTS register and the ID's revision 02, Ashtarak-GME
interface, section Registers), laid out again with a buffer beside every
port's pin and a wider hold margin at the SRAM inputs. The outline, the pins,
the power grid and the abstract are those of releases 1.0 and 1.1, so a chip
that was built around either takes release 1.2 by exchanging the GDS,
netlist, parasitics and timing views. Every cell is placed anew. Measured
figures in these notes come from the release 1.2 sign-off run g2 (see
Sign-off status).

The 1.2 GHz grade
=================

Release 2.0.1 is the 1.2 GHz grade of release 1.2. It has release 2.0's
function, registers and ID (0x474D4502), laid out again from synthesis with
the scan chains band by band and the SRAM inputs' hold margin kept through
routing. The outline, pins and abstract are those of releases 1.2 and 2.0
(views/2.0.1/ashtarak_gme.lef equals views/1.2/ashtarak_gme.lef byte for
byte), so the chip can place either grade in the same site. What it changes
at the boundary is the clocks, the fill bandwidth that the DMA must supply,
and the timing views. Inside, a two-entry register takes the fill port ahead
of the write queues, and every cell is placed anew. The rest of these notes
describes release 1.2 where this section gives no figure of its own, and the
figures here come from run a2 (see Sign-off status).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grade
     - Release
     - core_clk
     - axi_clk
   * - 1.0 GHz
     - 1.4.1 (views/), 1.4, 1.3, 1.2, 1.1 and 1.0
     - 1,000 ps
     - 2,000 ps, 500 MHz
   * - 1.2 GHz
     - 2.0.1 (views/2.0.1/) and 2.0 (views/2.0/)
     - 833 ps
     - 1,666 ps, 600 MHz

.. image:: images/ashtarak_gme_2_0_1.png
   :alt: Final block of release 2.0.1: the L-shaped die with the four reference
         banks along the top of the left arm, the two source banks under the
         notch, the M8 and M9 supply mesh, the placement channels across the
         waist, and the notch shaded where every layer is blocked

The picture shows release 2.0.1's final layout (final DEF fd86f0b9, run a2),
drawn by ``make r201-picture``.

A chip built around release 2.0 takes release 2.0.1 by exchanging the GDS,
netlist, parasitics and timing views, and by generating its scan patterns
again (see Scan).

To place the 1.2 GHz grade, the chip must:

- Run core_clk at 1.2 GHz (833 ps) and axi_clk at 600 MHz, divided by 2 from
  it with aligned rising edges, so that the AXI4-Lite master keeps its 900 ps
  within the 1,666 ps period.
- Deliver 20% more fill bandwidth, because the block takes the same beats a
  cycle at either clock: 12.0 GB/s on average over a pass, bursts of one
  16-byte beat a cycle (19.2 GB/s), 96 GB/s for the eight blocks, and a tile's
  320 beats within about 383 ns of its source request.
- Rebalance its clock tree to the new timing views, and keep the two clock
  pins within 20 ps of each other at every corner, as before.
- Expect fill_ready to fall one cycle after a write queue that the next beat
  needs becomes full, since the block now holds up to two beats at the port
  (Ashtarak-GME interface, section Fill interface). No beat is dropped, and the fill
  protocol is unchanged.

Port budgets at 1.2 GHz
-----------------------

Every budget outside the block stays in picoseconds, so the share left inside
shrinks with the period. Slacks are the block's worst at SS, extracted, from
the project's view check, which also compares them with the views.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - Port group
     - Clock
     - Budget outside
     - Left inside, 1.0 / 1.2 GHz
     - Worst setup slack at SS
   * - Fill inputs
     - core_clk
     - 450 ps
     - 550 / 383 ps
     - +107.7 ps
   * - Fill request outputs
     - core_clk
     - 450 ps
     - 550 / 383 ps
     - +138.3 ps
   * - Candidate inputs
     - core_clk
     - 400 ps
     - 600 / 433 ps
     - +97.5 ps
   * - cand_ready
     - core_clk
     - 400 ps
     - 600 / 433 ps
     - +110.6 ps
   * - res_ready
     - core_clk
     - 400 ps
     - 600 / 433 ps
     - +94.9 ps
   * - Result outputs
     - core_clk
     - 400 ps
     - 600 / 433 ps
     - +144.2 ps
   * - AXI4-Lite inputs
     - axi_clk
     - 900 ps
     - 1,100 / 766 ps
     - +263.5 ps
   * - AXI4-Lite outputs
     - axi_clk
     - 900 ps
     - 1,100 / 766 ps
     - +356.3 ps
   * - Scan inputs and outputs, functional mode
     - core_clk
     - 500 ps
     - 500 / 333 ps
     - +101.1 and +82.4 ps
   * - core_rst_n and axi_rst_n to their synchronizers
     - none
     - wire bound
     - 500 / 416 ps
     - +336.1 and +349.1 ps

The raw core_rst_n reaches cand_ready, fill_ready, fill_req_valid and
res_valid within one core_clk period including the partner's budget, 833 ps
in this grade, and the raw axi_rst_n the AXI handshake outputs within one
axi_clk period.

Pins, clocks and power at 1.2 GHz
---------------------------------

Every port keeps its buffer beside the pin. The largest input pin
capacitance in the timing views is 1.09 fF at SS and 1.16 fF at FF
(cand_params[56]), against 3.0 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Largest input pin capacitance in the timing views
     - SS
     - FF
   * - Clock pins (axi_clk)
     - 0.69 fF
     - 0.77 fF
   * - Reset pins (axi_rst_n)
     - 0.69 fF
     - 0.76 fF
   * - Fill inputs (fill_valid)
     - 0.96 fF
     - 1.03 fF
   * - Candidate inputs (cand_params[56])
     - 1.09 fF
     - 1.16 fF
   * - res_ready
     - 0.78 fF
     - 0.85 fF
   * - AXI4-Lite inputs (axi_wdata[21])
     - 1.04 fF
     - 1.11 fF
   * - Scan inputs (scan_in[7])
     - 0.91 fF
     - 0.98 fF

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mean register arrival
     - SS
     - FF
   * - core_clk, 14,500 registers
     - 247.7 ps, skew 23.0 ps
     - 147.8 ps, skew 17.6 ps
   * - axi_clk, 118 registers
     - 268.9 ps, skew 2.9 ps
     - 151.2 ps, skew 2.9 ps
   * - SRAM clock pins
     - 263.8 to 274.9 ps
     - 157.3 to 164.3 ps

Power on the sustained workload at TT and 1.2 GHz is 72.69 mW, of which the
clock network takes 7.26 mW, against 62.81 mW for release 1.2 at 1.0 GHz. A
scored block takes 32.05 cycles, so it costs 72.69 mW x 32.05 x 0.833 ns =
1.94 nJ, against 2.01 nJ in release 1.2. The static IR drop with each SRAM at
3.6 mW is 1.54% on VDD and 1.85% on VSS, against 2%. All three figures are estimates, because the SRAM has a typical
view only. The block's own drop comes on top of the chip's share of the
budget.

Release 1.3, ready for metal-only fixes
=======================================

Release 1.3 is release 1.2 laid out again so that a fix can be made in the
metal layers alone. The function, registers, ID (0x474D4502), outline, macros,
supply mesh, pins and abstract are those of release 1.2 (views/1.3/ashtarak_gme.lef
equals views/1.2/ashtarak_gme.lef byte for byte), so the chip takes it as it
takes release 1.2. Inside, the layout holds groups of spare cells, the ID's
revision byte is set by tie cells, and the free sites hold decap cells. The
Ashtarak-GME specification, section Release 1.3 plan, gives the plan.

Spare cells
-----------

Spare cells stand in groups named spare_GROUP_KIND_N, where GROUP is a
control unit (model, refine, regs, fill, result) or a datapath group
(d00 and up), and KIND is one of sdff, gate, xor2, nand2, nor2, inv, buf2,
buf4, aoi22, oai22, mux2 and tiehi. Every input is tied low by the group's own
tie cells (spare_GROUP_tie_N), and every output is open. The flops and the
clock gate are clocked from ungated core_clk leaves. To use a spare in a
metal-only fix, you:

1. find the nearest group with the kinds you need by querying the names,
2. move the spare's inputs from its tie net to the fix's nets, and its output
   to the load, keeping a spare flop's SE on the tie (or on scan_en with SI
   from a chain, if the flop must join a chain),
3. route the changed nets in the metal layers, and
4. list every spare you used, with those of earlier fixes, in the fix's own
   list (release 1.4's is eco/1.4/used_spares.txt), so that the spare check
   judges only the others.

A flop behind a gated clock takes the group's clock gate. Its CLK is already
on the tree, so you connect its ENA to the enable and its GCLK to the new
flops' CLK. A change as wide as release 1.1's REJECTS register (32 flops, a
clock gate, about 190 gates) does not fit a group and needs all layers.

Clock tree
----------

Release 1.3's core_clk tree ends with a clock skew stage on the routed
layout (``make r13-skew``, Ashtarak-GME specification, section Release 1.3
plan). Ten leaf buffers take another threshold voltage than the tree builder
gave them: six are RVT (five BUFx12f and one BUFx6f at the early end of the
tree) and four are SLVT (BUFx4 leaves behind the register file's counter
bank 3 and the horizontal filter 1 of filter pair 0). The list is in
``build/ashtarak_gme_r13/skew/clock_swaps.txt``. A metal-only fix cannot
change a threshold voltage, so it keeps these buffers as they are, and a new
flop on a leaf uses the room between the tree's skew and the 40 ps limit.

Revision byte
-------------

The ID register's low byte comes from a pair of tie cells for every bit,
u_regs.u_revision.g_bit[B].u_high and .u_low, placed side by side beside the
register file's read logic. To set another revision in metal, you move the
wire of each changed bit from the tie that drives it to the other tie of its
pair. No cell is added or removed, and the byte reads the same in every mode.
A revision change makes the netlist differ from the RTL's constant, so the
equivalence proof of the changed netlist needs the new value in the source.

Decap cells
-----------

Before detailed routing, 33,893 decap cells (DECAPx10 to DECAPx1 in the Vt of
the cells beside them) fill 19,830 um of the free rows. Plain fill stays in
the box of each of the 22 spare groups, grown by 2.16 um, and for 2.16 um on
either side of each of the 148 clock trunk buffers, so that an all-layer ECO
can place cells there. The number of free sites in those boxes was not
counted.

The kit's Liberty has no decap cell, so the power figures hold none of their
leakage. From the kit's transistor netlists at TT (ngspice, 0.7 V, 25 C), a
DECAPx10 has about 5.4 fF between the rails and leaks about 16 pW. The
figures below are estimates from scripts/decap_estimate.py on the final
layout of run x2.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Estimate
   * - Capacitance between the rails, TT (SS, FF)
     - 81.8 pF (71.1 pF, 97.1 pF)
   * - Leakage, TT (SS, FF)
     - 0.28 uW (0.34 uW, 0.33 uW)
   * - Charge that the clock network draws after each core_clk edge
     - 8.2 pC (5.74 mW at 1.0 GHz and 0.7 V, release 1.2's)
   * - Droop if the decap cells alone supplied it
     - 100 mV (14.3% of 0.7 V)
   * - Share the grid must supply to hold the droop to 5% (35 mV)
     - 65%

Dynamic IR drop is not checked by the sign-off, whose IR check is static. The
figures above are a bound on what the decap cells alone can hold, not a
dynamic analysis.

Release 1.4, the KEPT register in metal
=======================================

Release 1.4 is release 1.3 with a fix in the metal layers alone. It adds the
KEPT register (offset 0x02C, kept refine trials, 8 bits) and reads ID
0x474D4503. Every cell of release 1.3, fill and decap included, keeps its
master, place and orientation, and only wires and vias on M1 to M7 change,
so the base layers of release 1.3 serve release 1.4. The outline, pins,
abstract (views/1.4/ashtarak_gme.lef equals views/1.3/ and views/1.2/ byte
for byte) and port timing are those of release 1.3, and you integrate it as you
do release 1.3. The Ashtarak-GME specification, section Release 1.4 plan,
gives the plan, and eco/1.4/changes.txt lists every rewired pin with its old
and new net.

One port group's timing moves. The read address (axi_araddr[11:2]) now also
drives the decode of word 0x00B and the merge of KEPT into the read data, so
the AXI inputs' setup slack inside the block at SS falls from +413.9 to
+251.7 ps (run y5). The interface budget still holds, and release 1.4's
timing views, which you take in place of release 1.3's, carry the change.

Masks
-----

``make r14-masks`` compares the merged GDS of release 1.4 with release 1.3's
layer by layer (run y2). These masks change:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Change
   * - M2 to M7
     - the routes of 114 nets (the new nets, the nets that lost or gained a
       pin, and the trunk net that the new clock gate taps)
   * - V1 to V6
     - the vias of those routes

M1, V0, M8, M9, the base layers and the pin shapes are unchanged. The same
comparison against release 1.2's GDS fails on the base layers (``make
r14-faulty_masks``), which shows that it can see them.

Spares left for the next fix
----------------------------

Release 1.4 used 73 spare cells (eco/1.4/used_spares.txt): the refine
sequencer's group for the counter and four of the buffers, the register
file's group for the read path, and one buffer in each of the datapath
groups d04, d08, d10 and d14. The other three control groups (model, fill,
result) and the other 13 datapath groups are untouched.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Left
   * - refine
     - 4 NAND2, 2 OAI22, 1 XOR2, 1 INV, 1 AO22
   * - regs
     - 8 SDFHx1 and the clock gate (on axi_clk), 8 INV, 2 BUFx2, 2 BUFx4,
       1 AOI22, 2 OAI22, 2 AO22
   * - d04, d08, d10, d14
     - every cell but one buffer (d08 keeps its BUFx2, the others their BUFx4)
   * - model, fill, result and 13 datapath groups
     - every cell

A fix in the refine sequencer now needs the model unit's group (about 40 um
away) or a datapath group. A new register-map word fits the register file's
group only if it needs flops and little logic, since its NOR2, NAND2 and XOR2
went into the KEPT read path.

The next metal-only fix
-----------------------

Make it as release 1.4 was made: a stage that reads the released final
database, connects spares by name, routes only the changed nets, writes its
lists, and is judged by a [frozen] table with base_layers against that
database. A fix must not:

- add, remove, move or resize a cell, or swap its threshold voltage. The
  clock skew stage of release 1.3 changed implant layers, so a metal fix
  cannot repeat it, and skew is mended only with spare buffers and the room
  left under 40 ps (31.4 ps at SS after release 1.4),
- hang a spare clock gate on a balanced leaf, which adds the gate's 40 to
  46 ps at SS. Take the net above the leaf buffer, as KEPT's gate does,
- drive a load 100 um away from an SDFHx1's QN, which breaks the 320 ps slew
  limit. Put a spare buffer on the way,
- leave a used spare flop out of a chain, or its SE on a tie,
- change the revision byte without the new value in the RTL, against which
  the netlist is proved.

Release 1.4.1, release 1.4 laid out again
==========================================

Release 1.4.1 is release 1.4's function (the KEPT register and ID
0x474D4503) laid out again from synthesis with release 1.3's recipe. The
outline, pins, ports and abstract are release 1.4's (views/ashtarak_gme.lef
equals views/1.4/ashtarak_gme.lef byte for byte), so you place it as you
place release 1.4 and exchange the GDS, netlist, parasitics and timing views.
Every cell is placed anew. The Ashtarak-GME specification, section Release
1.4.1 plan, gives the plan.

The scan chains run band by band, so each chain's flops are neighbours and
the routed block has 383 mm of wire against release 1.4's 803 mm (run z1).
The chains hold other flops than release 1.4's (see Scan). The routing
stage's hold repair now keeps the SRAM inputs' 15 ps hold margin, and the
two clock trees are balanced over both corners (axi_clk 8.8 ps after
core_clk at SS and 3.3 ps before it at FF). These port figures move against
release 1.4, and the timing views carry them:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (block, extracted, flow's own checks)
     - Release 1.4 (y5)
     - Release 1.4.1 (z1)
   * - core_clk insertion and skew at SS
     - 279.2 and 31.4 ps
     - 249.5 and 20.4 ps
   * - axi_clk insertion at SS
     - 293.8 ps
     - 258.2 ps
   * - Least port group hold at FF
     - +11.5 ps (AXI inputs)
     - +9.7 ps (fill inputs)
   * - Worst crossing hold at FF with 20 ps of pin skew
     - +26.6 ps
     - +18.3 ps

The layout holds 525 spare cells in 20 groups (0.83% of the logic cells,
every register within 27.04 um of a group), all unused, with the kinds and
names of release 1.3's groups, so a metal-only fix on release 1.4.1 starts
from whole groups and follows the rules of The next metal-only fix. The
revision byte is 0x03 on its tie pairs. The layouts of releases 1.0 to 1.4
and 2.0 are built at commit ca863fb, and their views stay under views/.

Hand-off views
==============

The block is handed off as the views below, all built from the signed-off
routed layout. ``make r141-views`` writes release 1.4.1's into
``build/ashtarak_gme_r141/views/``, and ``make r201-views`` release 2.0.1's
into ``build/ashtarak_gme_r201/views/`` (``BUILD=FOLDER`` moves the build
folder). Each view is rebuilt only when the content of its inputs changes.
The views of releases 1.0 to 1.4 and 2.0 are built by the targets that this
section names at commit ca863fb.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - View
     - File
     - Contents
   * - Layout
     - ``ashtarak_gme.gds``
     - The routed layout merged with the kit's cell layouts, with the die
       area (layer 235/0) drawn as the L and no shape in the notch. The six
       SRAM instances are empty cells named ``fakeram_256x64``, which you
       fill with the SRAM layout at the chip.
   * - Abstract
     - ``ashtarak_gme.lef``
     - Signal pins, the clock pins core_clk and axi_clk marked as clocks,
       the VDD and VSS pins on M9, and obstructions in the shape of the L.
   * - Slow timing view
     - ``ashtarak_gme_SS.lib``
     - SS corner, 0.63 V, 100 C.
   * - Fast timing view
     - ``ashtarak_gme_FF.lib``
     - FF corner, 0.77 V, 0 C.
   * - Netlist
     - ``ashtarak_gme.v``
     - The routed netlist, without supply ports, tap, fill or decap cells.
   * - Parasitics
     - ``ashtarak_gme.spef``
     - Extracted from the routed layout. The kit has one set of RC rules, so
       this file serves both corners.
   * - Functional constraints
     - ``ashtarak_gme_func.sdc``
     - The functional mode, core_clk at 1.0 GHz (1.2 GHz in releases 2.0
       and 2.0.1) and axi_clk divided by 2.
   * - Scan shift constraints
     - ``ashtarak_gme_shift.sdc``
     - The scan shift mode, both clocks at 100 MHz in phase.

The first line of the abstract and of each timing view names the make target
that wrote it. The abstract and the two timing views are also kept in the
repository, release 1.4.1's under ``views/``, release 2.0.1's under
``views/2.0.1/``, release 1.4's under
``views/1.4/``, release 1.3's under ``views/1.3/``, release 2.0's under
``views/2.0/``, release 1.2's under ``views/1.2/``, release 1.1's under
``views/1.1/`` and release 1.0's under ``views/1.0/``. ``make
r141-release-views`` and ``make r201-release-views`` copy the built ones of
releases 1.4.1 and 2.0.1 there, and the sign-off's rebuilt check fails when
a kept view differs from the one just built (Liberty figures may differ by
1% or 0.5 ps). The abstract of every release is the same file, and ``make
r141-check_abstract`` and ``make r201-check_abstract`` compare release
1.4.1's with release 1.4's and release 2.0.1's with release 1.2's byte for
byte. The layout, netlist, parasitics and
constraints are not kept.

``make views`` first runs the floorplan check on the final layout and makes
no view from a layout that fails it, because the abstract frees the declared
notch whatever the layout holds, and a wire or strap in the notch would
otherwise be hidden from the chip. The abstract writer also stops on any pin
shape in the notch and on a die that differs from the declared outline.

Each timing view is written in a session that has its own corner alone. With
both corners loaded, the fast view would take the slow corner's figures,
which hides hold misses at the chip. The views are made from the functional
constraints without the input drivers, so that no arc counts the clock pin's
driver.

Each mode's constraints file stands alone. The files that the block's own
constraints source (the clocks, uncertainty, derates, drivers, loads and the
reset bounds) are copied in place. The port budgets count from the mean clock
arrival at the block's registers, so in the handed-off files each budget names
the register nearest that mean at both corners as its reference pin. These
files serve timing the block itself, alone or under its instance path in flat
timing of the chip, with the netlist and the parasitics. They are not
constraints for the chip.

Outline and notch
=================

The outline was fixed at RTL freeze (Ashtarak-GME specification, section
Outline at RTL freeze). Coordinates are in micrometres from the bottom-left
corner of the bounding box.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Bounding box (the LEF SIZE)
     - 190.08 x 146.88 um, aspect 1.294
   * - Notch
     - 75.60 x 51.84 um at the top right, 39.8% of the width and 35.3% of
       the height
   * - L polygon (the die)
     - (0, 0), (190.08, 0), (190.08, 95.04), (114.48, 95.04),
       (114.48, 146.88), (0, 146.88)
   * - L area
     - 23,999.85 um\ :sup:`2`

The block's die is the L itself, and its core keeps a 2.16 um margin from
every edge of the L, the notch edges included. No cell, row, rail, strap,
pin, wire or via of the block lies in the notch, and the floorplan check
counts every shape there on the final layout. LEF has no L-shaped macro, so
the abstract's SIZE is the bounding box and its obstructions form the L. Every
layer that the block uses (M1 to M9, Pad, the via layers and the
threshold-voltage implant layers) is blocked by two rectangles, the lower arm
from (0, 0) to (190.08, 95.04) and the left arm from (0, 95.04) to
(114.48, 146.88). These come from the declared outline, not from the layout,
so the whole notch is free on every layer. The block's own metal stops at
least 2.16 um short of the notch for cells, rails and straps. Signal wires of
the block run in the margin along the notch's bottom edge, up to its edge.

To place the SRAM stack in the notch:

#. Place ``ashtarak_gme`` and the stack's SRAMs as fixed macros at explicit
   locations, not with the macro placer, because the block's SIZE covers the
   notch.
#. Keep each SRAM of the stack inside the notch with the spacing that your
   macros need from a routed edge. The block's wires reach the notch edges.
#. Give the block no halo toward the notch, or exempt the stack from it, so
   that the stack may lie inside the block's bounding box.
#. Route and lay the chip's grid over the notch as over any other free area.
   The router reads the L from the obstructions.

A check that compares bounding boxes (a macro overlap check, for example)
reports the stack against the block. Judge that overlap against the L, and
record it as an exception with this reason.

Pins
====

Every signal pin is on the left or the bottom edge. The top edge, the right
edge and both notch edges carry none. A pin shape is 24 nm wide and reaches
84 nm into the block from its edge. The interface specification lists the
ports and their functions (Ashtarak-GME interface, section Ports).

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 10 20

   * - Edge
     - Layer
     - Pins, in order along the edge
     - Count
     - Span
   * - Left
     - M4
     - scan, fill request and fill data, axi_rst_n, axi_clk, core_clk,
       core_rst_n, AXI4-Lite
     - 299
     - y = 5.05 to 139.74 um
   * - Bottom
     - M5
     - candidate, result
     - 456
     - x = 11.58 to 126.68 um

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Position on the left edge
   * - axi_rst_n
     - y = 69.60 um
   * - axi_clk
     - y = 71.52 um
   * - core_clk
     - y = 73.44 um
   * - core_rst_n
     - y = 75.36 um

The abstract marks core_clk and axi_clk as clock pins (USE CLOCK), and VDD
and VSS as supply pins on M9.

Port buffers
------------

Every port that the block uses has one BUFx4_ASAP7_75t_L beside its pin, in
the rows next to it, placed FIXED. An input pin drives only that buffer's
input, and an output pin is driven only by that buffer's output. This holds
for the clocks, the resets, scan_en and the scan chains' ports too. The ten
inputs that the register map leaves unread (axi_awaddr and axi_araddr bits 0
and 1, axi_wdata bits 26 to 31) drive nothing. Each buffer lies at most
5.0 um from the centre of its pin, so each input pin's capacitance is the
buffer's input and a short wire, and it is the same in the timing views.

.. list-table::
   :header-rows: 1
   :widths: 28 20 26 26

   * - Input group
     - Farthest buffer
     - Largest pin capacitance, SS
     - Largest pin capacitance, FF
   * - core_clk, axi_clk
     - 2.39 um
     - 0.80 fF (core_clk)
     - 0.88 fF
   * - core_rst_n, axi_rst_n
     - 2.36 um
     - 0.83 fF (core_rst_n)
     - 0.91 fF
   * - Fill inputs
     - 3.31 um
     - 1.06 fF (fill_data[27])
     - 1.13 fF
   * - Candidate inputs
     - 3.58 um
     - 1.05 fF (cand_params[53])
     - 1.13 fF
   * - res_ready
     - 3.13 um
     - 0.87 fF
     - 0.95 fF
   * - AXI4-Lite inputs
     - 3.63 um
     - 1.13 fF (axi_wdata[1])
     - 1.21 fF
   * - scan_en, scan_in
     - 3.05 um
     - 0.91 fF (scan_in[6])
     - 0.99 fF

In release 1.1 the first buffer of a pin could sit far from it, and fill_data
pins read up to 19.98 fF at FF, scan_en 10.48 fF and res_ready 5.61 fF. Size
your drivers for 3.0 fF, the limit that the floorplan check holds every
input pin to. The output buffers drive the 5 fF load of the port budgets.

Power
=====

The block has one supply, VDD, and its ground, VSS. Both are pins on the M9
straps of the block's grid, which carries the current down to the cells and
the SRAMs through an M8 and M9 mesh and straps on M7 to M5.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 14 22 30

   * - Net
     - Layer
     - Straps
     - Width
     - First strap (left edge)
     - Pitch and extent
   * - VDD
     - M9
     - 9
     - 1.6 um
     - x = 7.96 um
     - 21.6 um, running from y = 2.15 um to the top of each arm, short of
       the notch
   * - VSS
     - M9
     - 9
     - 1.6 um
     - x = 5.36 um
     - 21.6 um, 2.6 um left of each VDD strap

Static IR drop is limited to 2% on each rail, with each SRAM taken at 3 mW.
That 2% is the block's own share, from its M9 pins down to the cells. The drop
of the chip's grid down to those pins is the chip's share, and the two add.
The block's figure was measured with each net fed over all nine of its straps,
so connect every strap of both nets to the chip's grid. A grid that reaches
fewer straps raises the block's own drop above the measured figure.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (TT, sustained workload)
     - Measured
   * - Static IR drop, VDD
     - 1.37% (9.59 mV), limit 2%, worst under the notch
   * - Static IR drop, VSS
     - 1.58% (11.1 mV), limit 2%, worst under the notch
   * - Power
     - 62.81 mW, of which 35.14 mW in the SRAMs and 5.74 mW in the clock
       network

The SRAM power and therefore the IR drop are estimates, because the SRAM has
only a typical view.

Clocks
======

core_clk runs at 1.0 GHz. axi_clk is core_clk divided by 2 upstream, with its
rising edges aligned to those of core_clk, and the chip drives it on its own
pin. Your constraints must create axi_clk as a clock generated from core_clk
(divide by 2), so that every path between the two is timed as a synchronous
path. In the scan shift mode both pins run at 100 MHz in phase.

The arrival times of the two clocks at the block's pins may differ by at most
20 ps at every corner, whichever clock comes first. Inside the block the two
trees share no path, and the registers of one domain capture data from the
other with no synchronizer. Any difference at the pins therefore adds directly
to the skew of every crossing path. Data crosses in both directions, so a
difference of either sign costs hold on the paths into the later clock and
setup on the paths into the earlier one. The block's constraints carry 20 ps
of extra uncertainty between the two clocks in both directions. The tightest crossing
is hold at FF, which leaves 23.4 ps with those 20 ps counted, on the path
from STALLS bit 7 into the AXI read data (20.3 ps in release 1.1 and 18.0 ps
in release 1.0, on other paths).

Balance the two pins to each other, not the registers behind them. The
difference between the block's own trees is already timed inside the block.
The timing views give each clock pin's insertion delay as clock tree path
tables, so the chip's tree builder can balance the block against its other
sinks.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Mean register arrival
     - SS
     - FF
     - Note
   * - core_clk
     - 270.5 ps
     - 159.6 ps
     - 14,241 registers, skew 38.3 ps (SS) and 19.9 ps (FF)
   * - axi_clk
     - 296.7 ps
     - 166.2 ps
     - 118 registers, skew 6.1 ps (SS) and 5.5 ps (FF)
   * - axi_clk less core_clk
     - 26.2 ps
     - 6.6 ps
     - inside the block, already timed
   * - SRAM clock pins
     - 281.0 to 297.0 ps
     - 168.6 to 179.6 ps
     - on the core_clk register tree

The trees of release 1.2 start behind the clock pins' port buffers and are
about 43 ps (SS) and 25 ps (FF) later than release 1.1's, so rebalance the
chip's tree to the figures of the new timing views.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Worst crossing, 20 ps counted
     - Check
     - SS
     - FF
   * - core_clk to axi_clk
     - setup
     - 426.3 ps
     - 690.0 ps
   * - core_clk to axi_clk
     - hold
     - 69.2 ps
     - 23.4 ps
   * - axi_clk to core_clk
     - setup
     - 183.7 ps
     - 372.0 ps
   * - axi_clk to core_clk
     - hold
     - 89.8 ps
     - 24.7 ps

Resets
======

core_rst_n and axi_rst_n are active low. You may assert and release each one
at any time, because each passes a two-flop synchronizer in its own clock
domain before it acts. Hold each low for at least 8 core_clk cycles and
4 axi_clk cycles respectively. The first handshake after a release can come at
the third rising edge of that domain's clock. The block holds the wire from
each reset pin to its synchronizer within 500 ps.

The handshake outputs of each domain fall as soon as their raw reset pin
falls, through a combinational path that the timing views carry as arcs from
the reset pin. The block holds that path within one period of the domain's
clock, including the partner's output budget. The interface specification
gives what each reset alone does and which outputs it gates (Ashtarak-GME
interface, section Resets).

core_rst_n is shared with the core's frame-buffer DMA, motion estimation and
mode decision. Drive all of them from the same reset, so that a request, beat,
candidate or result in flight when it falls is dropped at both ends.

Port timing
===========

The budget of each port, the part of its clock period taken outside the block,
is given in the interface specification (Ashtarak-GME interface, section
Ports). The budgets count from the mean clock arrival at the block's
registers, and the timing views fold the block's clock insertion into every
port arc, so at the chip you time each port against the clock at the block's
pin. The AXI4-Lite port has no PROT signals, and you tie them off at the
master.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Assumed at the ports
     - Value
   * - Driver of every input, the clock pins included
     - BUFx4_ASAP7_75t_L
   * - Load on every output
     - 5 fF
   * - Largest input transition in the views
     - 320 ps on every input pin
   * - Largest output load in the views
     - 184.32 fF, the output port buffer's limit
   * - Input pin capacitance
     - at most 1.14 fF at SS and 1.21 fF at FF (axi_wdata[1]), see Port
       buffers

The timing views hold no input driver, so your own drivers count at the
chip, against at most 3.0 fF on any input pin (see Port buffers).

Scan
====

Every flop is a scan flop, stitched into sixteen chains. In the shift mode
scan_en is high and both clock pins run at 100 MHz in phase. In functional
operation scan_en must be held low. The kit's scan flop has only an inverting
output, so a chain of odd length shifts its data out inverted.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Clock
     - Flops each
     - Output
   * - 0
     - core_clk
     - 949
     - inverted
   * - 1 to 14
     - core_clk
     - 950
     - true
   * - 15
     - axi_clk
     - 118
     - true

The table gives release 1.4.1's chains, and the one below release 2.0.1's.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains (release 2.0.1)
     - Clock
     - Flops each
     - Output
   * - 0, 3, 6, 9 and 12
     - core_clk
     - 966
     - true
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13 and 14
     - core_clk
     - 967
     - inverted
   * - 15
     - axi_clk
     - 118
     - true

Each chain runs band by band over horizontal bands 10.8 um high, so its
flops are neighbours, and it holds other flops, in another order, than the
same chain of an earlier release. Scan patterns must be generated again from
release 1.4.1's or release 2.0.1's netlist. The
axi_clk flops form a chain of their own, so no chain changes clock and no
lockup latch is needed. In the functional mode the scan ports have a budget of
500 ps against their chain's clock, and in the shift mode of 2 ns. The scan
shift simulation of the final netlist passed on all sixteen chains.

Timing views
============

``make check_views`` times the views as the chip reads them and compares
them with the block, at each corner in sessions of its own. The block side
reads the routed database and its parasitics with the functional constraints
and takes the worst setup and hold slack of each port group, the reference
register's clock arrival and each clock's least period. The view side reads
the kit's LEF and Liberty, the abstract and the timing view of that corner,
and a wrapper that brings every signal pin of the block out to a port, with
the clocks, uncertainty, derates and reset bounds of the functional
constraints and the port budgets, driver (BUFx4_ASAP7_75t_L) and load (5 fF)
of the specification. The registers outside the block sit on a virtual copy
of each clock, late by the block's reference arrival. No group may read more
than 0.5 ps more slack through the views than in the block, and none more
than 3.0 ps less, and the untimed ports must be the same on both sides. In
release 1.2 the check also holds every input pin of the timing views to
3.0 fF. The block's constraints on its own internal pins (the SRAM hold
margin) are left out of the wrapper.

The block side reads its slack without pessimism removal, because the chip's
registers share no part of the block's clock tree. The block's own output
slack in its sign-off is larger by that credit, up to 38.45 ps (AXI outputs
at SS), which the chip does not get.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group and check (ps)
     - SS view
     - SS block
     - SS gap
     - FF view
     - FF block
     - FF gap
   * - fill inputs, setup
     - 108.70
     - 108.73
     - -0.03
     - 295.11
     - 295.13
     - -0.02
   * - fill inputs, hold
     - 17.33
     - 17.36
     - -0.02
     - 10.37
     - 10.39
     - -0.01
   * - fill outputs, setup
     - 206.87
     - 207.50
     - -0.63
     - 356.45
     - 356.81
     - -0.36
   * - fill outputs, hold
     - 58.00
     - 57.99
     - +0.01
     - 23.75
     - 23.81
     - -0.07
   * - cand inputs, setup
     - 166.97
     - 166.99
     - -0.02
     - 364.86
     - 364.87
     - -0.01
   * - cand inputs, hold
     - 45.58
     - 45.60
     - -0.02
     - 13.91
     - 13.92
     - -0.01
   * - cand outputs, setup
     - 127.35
     - 127.62
     - -0.27
     - 337.94
     - 338.06
     - -0.12
   * - cand outputs, hold
     - 136.89
     - 136.89
     - +0.01
     - 66.26
     - 66.33
     - -0.08
   * - res inputs, setup
     - 191.46
     - 191.49
     - -0.03
     - 346.79
     - 346.82
     - -0.03
   * - res inputs, hold
     - 45.08
     - 45.09
     - -0.01
     - 21.22
     - 21.23
     - -0.01
   * - res outputs, setup
     - 214.19
     - 214.90
     - -0.71
     - 399.64
     - 400.00
     - -0.36
   * - res outputs, hold
     - 52.52
     - 52.52
     - +0.01
     - 19.96
     - 20.04
     - -0.07
   * - axi inputs, setup
     - 445.63
     - 445.98
     - -0.35
     - 760.77
     - 760.99
     - -0.23
   * - axi inputs, hold
     - 36.87
     - 36.89
     - -0.02
     - 8.13
     - 8.14
     - -0.01
   * - axi outputs, setup
     - 643.53
     - 643.80
     - -0.27
     - 862.37
     - 862.51
     - -0.13
   * - axi outputs, hold
     - 78.84
     - 78.83
     - +0.01
     - 36.36
     - 36.43
     - -0.07
   * - scan inputs, setup
     - 202.12
     - 202.12
     - -0.00
     - 331.46
     - 331.48
     - -0.02
   * - scan inputs, hold
     - 25.23
     - 25.24
     - -0.02
     - 13.21
     - 13.22
     - -0.01
   * - scan outputs, setup
     - 164.50
     - 165.06
     - -0.56
     - 296.34
     - 296.66
     - -0.32
   * - scan outputs, hold
     - 68.00
     - 68.00
     - +0.01
     - 28.75
     - 28.82
     - -0.07

No group reads more slack through the views than in the block by more than
0.06 ps, and the largest pessimism is 0.71 ps (result outputs, setup at SS).
In release 1.1 the views read the fill inputs' hold about 2 ps optimistic,
because the first buffer of a fill_data pin sat far from it. The resets'
paths to their synchronizers and to the handshake outputs agree within
0.3 ps. Fifteen ports are untimed on both sides: the address bits 1
and 0, axi_wdata[31:26], axi_bresp, axi_rresp and scan_en, which is held low
in the functional mode. The views hold no least-period check for axi_clk.

Release 2.0.1's views read between +0.05 and -1.70 ps against the block in
every group but one. The slow view reads the candidate inputs' hold 5.87 ps
low (38.24 against 44.11 ps), because it times OAI22x1's B1 to Y arc on
cand_valid's path into u_refine.tail faster than the block's own timing does.
The check holds that group at SS to 6.5 ps in this release. A view that reads
less slack than the block is safe for the chip.

``make r141-faulty_views`` writes two faulty views into
``build/ashtarak_gme_r141/faulty_views/``, and the check must fail on each
with ``make r141-check_views
CHECKED_VIEWS=build/ashtarak_gme_r141/faulty_views/drivers`` (or
``corners``). The first is a slow view with the clock pins' drivers counted
into its arcs, which fails 12 groups as optimistic by 0.80 to 1.30 ps on
release 1.4.1 (run z1). The layout tool's writer leaves the drivers out even
when the constraints set them, so that fault is put into the view by
shifting every clock arc by the driver's delay. The second is a fast view
written with both corners loaded, which took the slow corner's least period
(920.64 ps for 514.52 ps) and fails on it.

Paths through the SRAMs rest on the SRAM's typical-only view with a 10%
derate, so their timing is an estimate. For flat timing of the chip, read the
block's netlist and read its parasitics once for each copy under that copy's
instance path.

Sign-off status
===============

Release 2.0.1 is signed off. ``make signoff-2.0.1 SIGNOFF_FLAGS=--record``
from a clean checkout of commit 3b75dd5 (run a2) built release 2.0.1 to GDS
and its views and gave SIGNOFF PASS, with the committed views equal to the
built ones, the netlist proved against the 2.0 RTL, setup +72.2 ps at SS and
hold +7.0 ps at FF at 833 ps. Every project check on the 2.0.1 layout and
every planted fault passed, the scan wire check (50.1 mm, 4.35 um a hop at
most) and the abstract against release 1.2's among them, and ``make
release-2.0.1`` on the same build gave SIGNOFF PASS (run a3). It has no
[frozen] table, because release 2.0's final DEF is built only at commit
ca863fb, so the abstract check stands in for pins, pin order, outline and
ports.

Release 1.4.1 is signed off. ``make signoff`` from a clean checkout of commit
165c64b (run z4) built release 1.4.1 to GDS and its views and gave SIGNOFF
PASS, with the committed views equal to the built ones, setup +87.5 ps at SS
and hold +7.5 ps at FF, and every project check and planted fault passing.
``make release`` on the same build gave SIGNOFF PASS (run z5). Its abstract
equals release 1.4's byte for byte.

Release 1.4 is signed off. ``make signoff`` from a clean checkout of commit
98c02c5 (run y5) built release 1.3 to its final layout, ran the ECO stage,
built release 1.4's GDS and views, and gave SIGNOFF PASS, with the frozen
check of base layers, pins, pin order, outline, ports and every layer but M1
to M7 and their vias against release 1.3's final DEF, the committed views
equal to the built ones, the netlist proved against the 1.4 RTL, setup
+73.5 ps at SS and hold +4.9 ps at FF. Every project check on the 1.4 layout
passed, the clock report (core_clk skew 31.4 ps at SS), the spare check, the
planted chain fault and the mask comparison among them, and ``make release``
on the same build gave SIGNOFF PASS (run y6). Release 1.3's sign-off passed
again in its own clean checkout of commit 728636f (run y4).

Release 1.3 is signed off. ``make signoff`` from a clean checkout of commit
658c9b4 (run x3) rebuilt release 1.2 to its routed DEF, built release 1.3 to
GDS and its views, and gave SIGNOFF PASS, with the frozen check of pins, pin
order, outline and ports against release 1.2's routed DEF, the committed
views equal to the built ones, setup +74.5 ps at SS and hold +4.9 ps at FF.
Every project check on the 1.3 layout passed, the clock report (core_clk
skew 31.1 ps at SS after the clock skew stage) and the spare check among
them, and ``make release`` on the same build gave SIGNOFF PASS (run x4). The
decap figures in the section Release 1.3, ready for metal-only fixes, are
estimates from run x2's layout, whose decap cells run x3 rebuilt unchanged.

Release 2.0 is signed off, and its whole sign-off passed again at commit
658c9b4 (run x5). ``make signoff`` from a clean checkout of commit
3acbe9b (run w2) rebuilt release 1.2 to its routed DEF, built release 2.0 to
GDS and its views, and gave SIGNOFF PASS, with the frozen check of pins, pin
order, outline and ports against release 1.2's routed DEF, the committed
views equal to the built ones, and setup and hold met at 833 ps at both
corners. Every project check on the 2.0 layout passed, and ``make release``
on the same build gave SIGNOFF PASS with the release bars (run w3).

Release 1.2 is signed off: ``make signoff`` from a clean checkout of commit
c7cce42 gave SIGNOFF PASS (run g2), its release sign-off SIGNOFF PASS (run
v3), and ``make signoff-1.2`` from a clean checkout beside run u3 gave SIGNOFF PASS
(run u4). Releases 1.0 and 1.1 were signed off at the release 1.2 commit
(runs h1 and h2), where the project's view check failed their views on the
fill inputs' hold (+2.14 ps optimistic at SS), as listed in
``signoff/pending``.

The following is not covered by the sign-off:

* The SRAM has only a typical view and no layout in the kit. Timing through
  the SRAMs, the power and the IR drop are estimates, and the GDS holds empty
  SRAM cells, which the design rule and LVS checks took as their LEF pins.
* The design rule deck ran on 60 of the block's 300 windows, and ASAP7 has no
  LVS deck, so the layout check traced the metal and vias to the cells' pins
  without extracting devices.
* Equivalence was proved with scan_en held low, and the scan outputs were not
  compared. The scan shift simulation covers the chains.
* The 20 ps rule between the clock pins, the chip's share of the IR drop and
  flat timing with the rest of the chip can only be checked at the chip.
* The SRAM hold margin of 15 ps rests on the kit's cell spread between TT
  and FF, not on a fast view of the SRAM, which the kit lacks.
* No run checks crosstalk or noise on signal nets, since no tool here
  computes coupling, nor electromigration, since the kit gives no current
  limits. The IR check is static, and dynamic IR drop is not checked. The
  SRAM's own layout is not checked, as it has none in the kit.
