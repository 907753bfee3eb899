==============================
Ashtarak-GME integration notes
==============================

Design
======

Ashtarak-GME (``ashtarak_gme``) is the AV1 global-motion candidate evaluator
of one encoder core. It is a flat ASAP7 hard macro that runs at 1.0 GHz, and
the chip places one copy in each of its eight encoder cores. Its outline is
an L whose top-right notch holds the loop filter's SRAM stack. The ports,
registers and transfer rules are given in the interface specification
(Ashtarak-GME interface), and the design behind them in the Ashtarak-GME
specification.

These notes describe release 1.1, which adds the REJECTS register and the
ID's revision 02 (Ashtarak-GME interface, section Registers) as a functional
ECO on the routed layout of release 1.0. The outline, pins, power grid,
abstract and every placed cell of release 1.0 are unchanged, so a chip that
was built around release 1.0 takes release 1.1 by exchanging the GDS,
netlist, parasitics and timing views. Measured figures in these notes come
from the release 1.1 sign-off run e3 (see Sign-off status).

Hand-off views
==============

The block is handed off as the views below, all built from the signed-off
routed layout. ``make eco-views`` writes release 1.1's into
``build/ashtarak_gme_eco/views/`` and ``make views`` release 1.0's into
``build/ashtarak_gme/views/`` (``BUILD=FOLDER`` moves the build folder). Each
view is rebuilt only when the content of its inputs changes.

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
     - The routed netlist, without supply ports, tap or fill cells.
   * - Parasitics
     - ``ashtarak_gme.spef``
     - Extracted from the routed layout. The kit has one set of RC rules, so
       this file serves both corners.
   * - Functional constraints
     - ``ashtarak_gme_func.sdc``
     - The functional mode, core_clk at 1.0 GHz and axi_clk divided by 2.
   * - Scan shift constraints
     - ``ashtarak_gme_shift.sdc``
     - The scan shift mode, both clocks at 100 MHz in phase.

The first line of the abstract and of each timing view names the make target
that wrote it. The abstract and the two timing views are also kept in the
repository, release 1.1's under ``views/`` and release 1.0's under
``views/1.0/``. ``make eco-release-views`` and ``make release-views-1.0`` copy
the built ones there, and the sign-off's rebuilt check fails when a kept view
differs from the one just built (Liberty figures may differ by 1% or 0.5 ps).
Release 1.1's abstract is identical to release 1.0's. The layout,
netlist, parasitics and constraints are not kept.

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
     - 1.57% (11.0 mV), limit 2%, worst under the notch
   * - Static IR drop, VSS
     - 1.63% (11.4 mV), limit 2%, worst in a reference bank channel
   * - Power
     - 62.37 mW, of which 35.13 mW in the SRAMs and 5.58 mW in the clock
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
is hold at FF, which leaves 20.3 ps with those 20 ps counted, on the path
from REJECTS into the AXI read data (18.0 ps on another path in release 1.0).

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
     - 227.5 ps
     - 134.8 ps
     - 14,241 registers, skew 31.9 ps (SS) and 20.5 ps (FF)
   * - axi_clk
     - 255.8 ps
     - 142.7 ps
     - 118 registers, skew 6.3 ps (SS) and 5.0 ps (FF)
   * - axi_clk less core_clk
     - 28.3 ps
     - 7.9 ps
     - inside the block, already timed
   * - SRAM clock pins
     - 231.4 to 248.5 ps
     - 134.4 to 145.6 ps
     - on the core_clk register tree

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Worst crossing, 20 ps counted
     - Check
     - SS
     - FF
   * - core_clk to axi_clk
     - setup
     - 225.0 ps
     - 597.7 ps
   * - core_clk to axi_clk
     - hold
     - 56.2 ps
     - 20.3 ps
   * - axi_clk to core_clk
     - setup
     - 232.7 ps
     - 393.4 ps
   * - axi_clk to core_clk
     - hold
     - 96.7 ps
     - 26.0 ps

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
     - 273 to 320 ps, by pin
   * - Largest output load in the views
     - 92.16 fF
   * - Input pin capacitance
     - under 1 fF on 526 of the 755 signal pins, 2.6 fF on core_clk,
       9.8 fF on scan_en, and 2 to 19.7 fF on 69 bits of fill_data

The timing views hold no input driver, so your own drivers count at the
chip. Size the DMA's drivers for the fill_data bits of the highest
capacitance, whose first buffer sits far from the pin.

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
   * - 0, 1, 2, 4, 5, 8, 9, 10, 12, 13
     - core_clk
     - 947
     - inverted
   * - 6
     - core_clk
     - 979 (947 in release 1.0)
     - inverted
   * - 3, 7, 11, 14
     - core_clk
     - 948
     - true
   * - 15
     - axi_clk
     - 118
     - true

The axi_clk flops form a chain of their own, so no chain changes clock and no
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
of each clock, late by the block's reference arrival. Each group must agree
within 3 ps, and the untimed ports must be the same on both sides.

The block side reads its slack without pessimism removal, because the chip's
registers share no part of the block's clock tree. The block's own output
slack in its sign-off is larger by that credit, up to 33.4 ps (AXI outputs at
SS), which the chip does not get.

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
     - 120.35
     - 120.51
     - -0.16
     - 299.10
     - 299.27
     - -0.17
   * - fill inputs, hold
     - 24.46
     - 22.33
     - 2.14
     - 11.05
     - 9.08
     - 1.97
   * - fill outputs, setup
     - 142.53
     - 142.88
     - -0.36
     - 336.05
     - 336.47
     - -0.42
   * - fill outputs, hold
     - 74.61
     - 74.51
     - 0.10
     - 30.90
     - 30.91
     - -0.01
   * - cand inputs, setup
     - 185.24
     - 185.55
     - -0.31
     - 370.14
     - 370.34
     - -0.20
   * - cand inputs, hold
     - 69.23
     - 69.41
     - -0.18
     - 23.99
     - 24.09
     - -0.11
   * - cand outputs, setup
     - 195.13
     - 195.54
     - -0.41
     - 369.72
     - 370.01
     - -0.29
   * - cand outputs, hold
     - 121.27
     - 121.28
     - -0.01
     - 55.24
     - 55.32
     - -0.08
   * - res inputs, setup
     - 137.06
     - 137.73
     - -0.67
     - 339.95
     - 340.33
     - -0.38
   * - res inputs, hold
     - 85.13
     - 84.79
     - 0.34
     - 38.37
     - 38.09
     - 0.28
   * - res outputs, setup
     - 246.62
     - 247.07
     - -0.45
     - 414.71
     - 414.90
     - -0.19
   * - res outputs, hold
     - 65.68
     - 65.57
     - 0.11
     - 25.37
     - 25.39
     - -0.02
   * - axi inputs, setup
     - 415.68
     - 415.95
     - -0.28
     - 738.36
     - 738.52
     - -0.16
   * - axi inputs, hold
     - 40.60
     - 40.59
     - 0.01
     - 10.79
     - 10.77
     - 0.02
   * - axi outputs, setup
     - 647.34
     - 648.00
     - -0.66
     - 865.82
     - 866.17
     - -0.35
   * - axi outputs, hold
     - 72.16
     - 72.14
     - 0.02
     - 30.98
     - 31.10
     - -0.12
   * - scan inputs, setup
     - 162.57
     - 162.69
     - -0.13
     - 316.48
     - 316.56
     - -0.08
   * - scan inputs, hold
     - 44.13
     - 44.13
     - 0.00
     - 16.57
     - 16.55
     - 0.02
   * - scan outputs, setup
     - 145.55
     - 146.19
     - -0.64
     - 299.53
     - 299.80
     - -0.26
   * - scan outputs, hold
     - 114.31
     - 114.20
     - 0.11
     - 48.17
     - 48.06
     - 0.11
   * - core_clk least period
     - 896.78
     - 896.78
     - 0.00
     - 525.29
     - 525.29
     - 0.00

The hold of the fill inputs reads about 2 ps more slack in the views than in
the block at both corners, so keep 2 ps of extra hold margin on the fill_data
and fill_valid paths at the chip. Every other group agrees within 0.7 ps. The
resets' paths to their synchronizers and to the handshake outputs agree
within 0.4 ps. Fifteen ports are untimed on both sides: the address bits 1
and 0, axi_wdata[31:26], axi_bresp, axi_rresp and scan_en, which is held low
in the functional mode. The views hold no least-period check for axi_clk.

``make faulty_views`` writes two faulty views into
``build/ashtarak_gme/faulty_views/``, and the check must fail on each with
``make check_views CHECKED_VIEWS=build/ashtarak_gme/faulty_views/drivers``
(or ``corners``). The first is a slow view with the clock pins' drivers
counted into its arcs (4.65 ps on core_clk, 1.45 ps on axi_clk), which fails
14 groups by 4.0 to 5.5 ps. The layout tool's writer leaves the drivers out
even when the constraints set them, so that fault is put into the view by
shifting every clock arc by the driver's delay. The second is a fast view
written with both corners loaded, which took the slow corner's least period
(896.77 ps for 525.29 ps) and fails on it.

Paths through the SRAMs rest on the SRAM's typical-only view with a 10%
derate, so their timing is an estimate. For flat timing of the chip, read the
block's netlist and read its parasitics once for each copy under that copy's
instance path.

Sign-off status
===============

``make signoff`` from a clean checkout of commit 5bd39c7 rebuilt release 1.0
to its routed database, applied the release 1.1 ECO and ended with SIGNOFF
PASS on the release 1.1 configuration (run e3), with its frozen check against
the routed 1.0 database passing, the committed views equal to the built ones,
and every project check of the 1.1 layout passing: the floorplan check with no
shape in the notch, the view check, clock trees and clock gating, crossings
with 20 ps of pin skew, stall paths, SLVT share, scan shift and the reset
check. The release sign-off of release 1.1 is recorded in ``runs/`` (run v2),
and the README names the release commit. ``make signoff-1.0`` still signs off
release 1.0 on its own layout.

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
* The timing views read about 2 ps more hold slack on the fill inputs than
  the block itself (see Timing views).
* The first buffer of 69 fill_data bits sits far from its pin, so those pins
  carry 2 to 19.7 fF in release 1.1, which the chip's drivers see. In
  release 1.0 the largest was 17.8 fF. The ECO's detailed route rewired 901
  nets by the sign-off's count, against the 316 that it routed again.
