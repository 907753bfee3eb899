n2: the L as die and core
=========================

Run n1 left the notch open because the routing obstructions over it started
one core margin (2.16 um) inside its edges, and moving them to the edges left
the global route over capacity. The floorplan now gives the die and the core
as L-shaped polygons (``initialize_floorplan`` takes a polygon for each). The
core is inset by the core margin from every edge of the L, the two notch edges
included, so the rows, and with them the rails, taps and fill, end 2.16 um
short of the notch. The grid builder clips every strap to the core polygon,
so no M5 to M9 strap and no M9 supply pin enters the notch. A placement
blockage and an obstruction on every routing layer still cover the whole
declared notch, and the router sees it as outside the die. Sign-off measures
the die by its bounding box (``die_area_um2`` 27,919 um\ :sup:`2`, at the
goal), and the floorplan check holds the die polygon to the declared outline.

The source pair stays at the elbow as a facing pair, with its top on the
core's edge under the notch. Its words go one way: a read of either bank
lands in the gather's 64-bit source register, which broadcasts it to both
filter pairs, and each pair hands its source pixel on to the error unit
beside its prediction. Writes come from the fill unit at the left edge. The
placer therefore puts the banks' port registers (about 200 cells a bank) to
the left of S0, between the gather and the elbow, and each of a bank's
138 data, address and control pins in the channel between S0 and S1 is
wired to them. The
channel is closed at the top by the notch and open at the bottom toward
pair 1. The banks block M2 to M4, so a wire from the channel to the left
either runs down the channel and back under S0, or crosses the top of S0 on
M2 or M4 in the die margin along the notch's bottom edge (y 92.88 to
95.04 um). On the final layout 126 signal nets use that margin, 45 of them
the source banks' own. In f2 the same wires used a band of the same height
inside the notch, and in n1, with that band closed and no margin, they
overflowed at the top of S0. With the margin back outside the notch, no try
below overflowed at the elbow.

Global route
------------

Each try below was judged at global route after the clock tree and again
after repair. Every overflow sat in the filter pairs at the waist of the L,
between y = 51.9 and 56.4 um, where the broadcasts from the gather and the
model unit cross both pairs. Layer use was 48% on M3, 43% on M5 and 45% on
M7, against 18% to 29% on the horizontal layers, and the router reported 16%
to 18% of the die above what detailed routing can fill in every try,
f2 included (17%). Try 1 overflowed only in gcell columns that an M5 strap
pair crosses, whose vertical capacity is 22 tracks against 33 elsewhere.

.. list-table::
   :header-rows: 1

   * - Try
     - Change from try 1
     - Gcell edges over capacity (tree, repair)
     - Result
   * - 1
     - L die and core, grid and placement as in f2
     - 3, not reached
     - M3 and M7 at (84.4, 53.6) and (53.6, 54.7) um, in M5 strap columns
   * - 2
     - M5 straps at 10.8 um
     - 1, not reached
     - M7 at (90.6, 53.6) um, in an M7 strap column
   * - 3
     - M5 at 10.8 um, M7 at 21.6 um
     - 0, 0
     - routed with no violation, setup +51.2 ps SS, hold +5.6 ps FF;
       static drop on VSS 2.48%, over the 2% limit
   * - 4
     - M7 at 21.6 um
     - 2, not reached
     - M3 and M7
   * - 5
     - M3 adjustment 0 in place of 0.05
     - 2, not reached
     - M2 and M7
   * - 6
     - try 3 with M6 straps 0.576 um wide and M8 at 10.8 um
     - 0, 1
     - M2 at (72.4, 53.6) um
   * - 7
     - try 6 with a routability target of 0.9
     - 1, not reached
     - vertical at (78.7, 55.9) um
   * - 8
     - routability target of 0.9
     - 0, 0
     - routed with no violation, setup +103.2 ps SS, hold +5.5 ps FF at the
       end of the flow

Try 3 showed that the straps were the cause, but its drop rose from 1.55% (f2)
to 2.48%. The worst point moved from 10.8 mV to 17.4 mV (at (84.8, 143.6) um,
in a reference bank channel), and the cells between the banks and the bottom
arm read 12 to 15 mV against 6 to 9 mV before. Each M7 strap is fed by the M8
mesh every 21.6 um and each M6 strap by the M7 straps, so doubling the M7
pitch doubles the current in both and their share of the drop. Try 6 made up
for that with wider M6 straps and an M8 strap every 10.8 um, but its wider M6
took horizontal room, and it overflowed on M2 after repair.

Try 8 keeps the f2 grid and changes the placement instead. The placer swells
cells in congested areas until their routes need at most the target share of
the tracks, 1.0 by default. At 0.9 it spreads the filter pairs a little more
at the waist, global routing found no edge over capacity after the tree and
after repair, and the detailed route had no violation. Setup at SS after
routing rose from +74.7 ps (f2) to +103.2 ps, and the layout holds 58,851
cells against 61,085, because repair needed fewer buffers. Its sign-off is
run r2.

The tries were made on copies of commit 41d5e7e, with the settings changed by
hand. Only try 3 was taken through the sign-off's power and drop checks, and
only tries 3 and 8 were routed in detail.
