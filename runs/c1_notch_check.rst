c1: a floorplan check that sees the notch
=========================================

The floorplan check passed the f2 layout with metal in the notch. It took the
notch from the hard placement blockage in the die's top-right corner, and it
accepted any routing obstruction that started within one core margin
(2.16 um) of the notch edges, which is where ``flow/floorplan.tcl`` starts
them. Wires and vias in that band were never looked at.

The check now takes the outline from the layout settings, as fixed at RTL
freeze: a die of 190.08 x 146.88 um less a notch of 75.60 x 51.84 um at its
top right, so the notch spans x from 114.48 to 190.08 um and y from 95.04 to
146.88 um. It never reads the notch from the layout's blockages or die. It
counts every shape whose interior overlaps the notch, by kind and layer:
placed cells and macros by their bounding boxes, rows, every box of every
block pin, every box of every special wire (a via by its shape on each of its
layers), and every segment and via shape of every routed net. Placement
blockages and obstructions mark the notch and are not counted. A shape's
reach is how far it goes past the nearer inner edge of the notch. The notch
must also be blocked: either the die polygon leaves it out, or every routing
layer has one obstruction over all of it. The outline test holds the die's
corners to the declared L and finds no row in the core margin along the
notch, and utilization is measured over the L core, the L inset by the core
margin from every edge (22,563 um\ :sup:`2`). ``make check_floorplan`` runs it
on the placed block and ``make check_floorplan_final`` on the final one, which
``make final-checks`` calls and every hand-off view depends on.

On the layout of commit c3489f7 (sign-off run f2) the check fails four of its
twelve tests. The final database prints these lines, among one line for each
kind and layer::

   FAIL outline                die corners 0,0 0,146880 190080,0 190080,146880, declared 0,0 0,146880 114480,146880 114480,95040 190080,0 190080,95040; 192 rows reach into the core margin along the notch
   FAIL notch_empty            3827 shapes overlap the notch, up to 2.111 um deep
   FAIL notch_empty            pin M9                 8 shapes, up to 1.160 um deep
   FAIL notch_empty            special via V1       928 shapes, up to 0.009 um deep
   FAIL notch_empty            signal wire M5       197 shapes, up to 2.040 um deep
   FAIL notch_empty            signal via M2         46 shapes, up to 2.111 um deep
   FAIL notch_blocked          die polygon of 4 corners covers the notch, core polygon of 4 corners covers the notch
   FAIL notch_blocked          M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad: obstruction 2.160 um short of the notch
   FAIL macro_places           u_src_bank_0.u_macro is not under the notch; u_src_bank_1.u_macro is not under the notch

The die is a rectangle, so only obstructions can block the notch, and on every
routing layer they start 2.16 um inside its edges. The M1 rails and their via
arrays along the notch's bottom edge reach 9 nm into it, half a rail's width,
because the edge lies on a row boundary.

.. list-table::
   :header-rows: 1

   * - Shapes in the notch
     - Placed block
     - Final block
   * - Block pins (M9 supply pins)
     - 8, up to 1.160 um
     - 8, up to 1.160 um
   * - Special wires
     - 63, up to 1.160 um
     - 63, up to 1.160 um
   * - Special via shapes
     - 2,066, up to 0.920 um
     - 2,066, up to 0.920 um
   * - Signal wires
     - none (not routed)
     - 574, up to 2.106 um
   * - Signal via shapes
     - none (not routed)
     - 1,116, up to 2.111 um
   * - Cells, macros and rows
     - none
     - none
   * - Verdict of the earlier check
     - 11 of 11 passed
     - 11 of 11 passed
   * - Verdict now
     - outline, notch_empty, notch_blocked and macro_places fail
     - outline, notch_empty, notch_blocked and macro_places fail

On the L of run n2 (try 8) all twelve tests pass on the placed and on the
final database::

   PASS outline                L die 190.08 x 146.88 um less the notch, core 2.16 um inside every edge, aspect 1.294
   PASS notch_empty            no cell, macro, row, pin, special or signal shape overlaps the notch
   PASS notch_blocked          die polygon of 6 corners leaves out the notch, core polygon of 4 corners covers the notch

The database keeps the core as its bounding box even when it is given as a
polygon, so the check reads the L of the core from the rows. The
``notch_blocked`` test wants one obstruction over the whole notch on each
layer, and several that cover it together would be reported as open.
