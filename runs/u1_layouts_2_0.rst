u1: release 2.0 layouts and the first sign-off attempt
======================================================

Release 2.0 was brought up in its own build folder and in copies of the
checkout side by side, at four layout threads, from the working trees that
became commits a8116d6 to 574a39b. Each layout ran ``make r20-route`` or
``make r20-views`` from the 2.0 sources. Release 1.2 was rebuilt beside it by
the same scripts, and its routed DEF came out byte for byte as the released
one (``make check-1.2``, checksum d0cd12be, also rebuilt from a clean
checkout of 1b86c86).

Congestion. With the fill slice, global routing after the tree overflowed one
gcell edge at (91.2, 61.6) um, in the waist of the L between pair 0, pair 1
and the source banks. A 6 x 7 um placement blockage there moved the overflow
to (90.1, 50.2) um. The router's estimate (check_routability, and the global
router's own line) put its tightest places in the band from about 38 to 68 um
high, at 120% of what detailed routing fills with ease, with 17 to 21% of the
die above 100%. Padding every cell of the band by a site after placement
moved cells by 0.9 um at most and changed neither figure. Eleven upright
placement channels of 0.54 um at a 5.4 um pitch across the band from 54.0 to
112.3 um routed with no overflow, 0 router violations and +41.3 ps of setup at
SS on global routes.

First sign-off. ``signoff run signoff/ashtarak_gme_1200.toml -j 6`` on that
layout (commit 3a2c7ab and its views) passed design, frozen (4 of 4), equiv,
parasitics, electrical, slack (36 of 36), corners, crossings, macros, bench
and coverage, and failed one check::

   FAIL  lvs          6 of 7 items passed, 430 s
         fail wells: 368 n-wells reach no tap (fill every row): 108.27,57.51 um, 92.07,57.51 um, ...

Fill had stayed out of the channels, so the row pieces between them had no
tap. The finish stage now removes the channels before fill. The project's
view check on the same layout failed one group::

   FAIL slow res_inputs setup              view     83.17 ps, block     89.32 ps, gap   -6.15 ps, pessimistic beyond 3.0 ps

The group's worst path ran from res_ready into the result register's clock
gate (u_result.u_out_gate, +89.98 ps), clocked 118 ps before the mean
register arrival with 91.9 ps of enable setup, and the timing view read that
gating check 6.8 ps longer than the block. The flop paths of the group
(u_stall.hold, +93.3 ps) matched. The repair now gives every clock gate's
enable 20 ps of setup beyond its margin, and on the next layout the group
read -0.03 ps of gap. The run was stopped after coverage, once the RTL
changed.

Slice. The review of the 2.0 plan found fill_valid enabling all 259 slice
flops (+26.2 ps into out_data[99] after the tree). The entries now load
whenever they could take a beat, first through a mux and then behind a clock
gate each. With the mux the synthesized area was 7,972.8 um2 of cells,
54.01% of the L, and the floorplan check failed its one point round the 53%
of RTL freeze. With the gates it is 7,939.1 um2, 53.9%.

Channels again. With the gated slice one edge overflowed at (105.5, 56.4) um
and the tightest places reached down to 38 um; with the old slice and the
band from 32.4 um, seven edges at (41 to 52, 50 to 54) um had overflowed
left of the first band. Three layouts of the final RTL were made side by
side:

.. list-table::
   :header-rows: 1

   * - Band and pitch
     - Density
     - Global route after the tree and after repair
     - Setup at SS on global routes
   * - 32.4 to 112.3 um by 43.2 to 68.0 um, 5.4 um
     - 0.60
     - 1 edge, stopped
     - not routed
   * - 32.4 to 110.2 um by 36.7 to 68.0 um, 3.24 um
     - 0.60
     - 0 and 2 edges, stopped
     - not routed
   * - 32.4 to 110.2 um by 36.7 to 68.0 um, 5.4 um
     - 0.60
     - 0 and 0 edges, 0 router violations
     - +45.7 ps
   * - 32.4 to 112.3 um by 43.2 to 68.0 um, 5.4 um (old slice)
     - 0.58
     - 6 edges at the left edge, stopped
     - not routed

The first pitch of 3.24 um had also put a channel over the end caps of the
rows beside the source banks, which stopped detailed placement; the band
now ends one pitch short of them. Release 2.0 keeps the third row. Its global
router ended with no overflow after 18 of its 100 rounds, and its tightest
area still reads 119 to 120% with 19.6% of the die above 100%, so the margin
at the waist is thin.

That layout (commit 574a39b, views committed at b744b6b) passed every project
check: clock skew 25.1 ps at SS, SLVT 5.1%, SRAM input hold +20.0 ps at FF
with 8 ps, every view group within +0.04 and -0.70 ps, and the abstract
equal to release 1.2's. Its final DEF equals run u2's.
