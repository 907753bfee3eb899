t1: release 1.2's sources at 833 ps
===================================

Release 1.2's sources (``make eco-src``) were synthesized and laid out at a
core_clk period of 833 ps with release 1.2's layout settings, through the
flow's targets with the variant 2.0 (``make r20-route`` with R20_DESIGN set to
release 1.1's design description), four layout threads, at commit 8d57529.
Two layouts were made: t1a with release 1.2's settings, and t1b in a copy of
the checkout without the AND-OR padding and without the two-SRAM limit on a
clock branch. t1b went on to the final report, and its final DEF was judged by
``signoff run --only slack,clocks,electrical``.

Synthesis at 833 ps gave 49,541 cells (49,443 at 1.0 GHz) and 11,966 um2,
with an estimated worst slack of -142.5 ps before any repair. The placement
repair met the period with ideal clocks (+17.7 ps at SS) at 3.7% SLVT.

Endpoint classes. After the clock tree and its repair to 80 ps, t1a's worst
setup slack at SS was +13.8 ps on placement estimates, and 24 endpoints lay
within 30 ps of failing (``report_failing_paths -slack_max 30``)::

   register                                          start                slack  skew    setup  logic  gates  distance
   u_fill.g_bank[4].u_port.g_entry[1].u_gate.u_cell  fill_valid            7.9  -97.7   84.5   72.6   3       79.29
   u_fill.g_bank[3].u_port.g_entry[3].u_gate.u_cell  fill_valid           13.4 -103.0   83.8   64.2   3      172.09
   g_pair[1].u_pair.horizontal[0].u_filter.middle_rows
                           ...horizontal[0].u_filter.lookup_coefficients 26.7  -35.1   31.2  568.8   9       11.93

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints within 30 ps
     - Worst
     - Cause
   * - fill_valid into the write queues' clock gates
     - 23
     - +7.9 ps
     - port budget and fanout: 24 gates in six bank ports, 43 to 175 um from
       the pin, clocked about 100 ps before the mean register arrival, with
       84 ps of enable setup
   * - Warp pair products into middle_rows
     - 1
     - +26.7 ps
     - logic levels: Booth products and a carry-save tree, nine gates and
       569 ps of logic
   * - cand_valid into the candidate queue's clock gates
     - 0
     - +30.5 ps
     - port budget, as for the fill port
   * - Everything else
     - 0
     - over +30 ps
     -

No endpoint missed for wire or clock alone, and none of the model unit, the
refine sequencer or the ring slots came within 30 ps once the repair aimed
at 833 ps.

Congestion. t1a's global route after the tree overflowed one vertical gcell
edge at (25.1, 53.6) um, among pair 0's horizontal filter, the gather and
the model unit, and the stage stopped. t1b, without the padding, routed
globally with no overflow after the tree and after the repair, and detailed
routing ended with 0 violations. The SRAMs' clock buffers went on five
branches, none with more than two SRAMs, so the two-SRAM limit would have
changed nothing.

t1b's final figures, from the flow's final report and the project's checks
on its final layout (extracted, SS for setup, FF for hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - t1b at 833 ps
     - Release 1.2 at 1,000 ps (g2)
   * - Setup WNS, func, SS
     - +32.3 ps
     - +114.0 ps
   * - Hold WNS, FF (flow's report, both corners loaded)
     - +4.4 ps
     - +6.8 ps (sign-off)
   * - Port groups, setup at SS: fill in, cand in, res_ready, res out
     - +32.3, +52.3, +83.3, +164.4 ps
     - result outputs +214.9 ps, the other groups not in g2's record
   * - core_clk skew and insertion, SS
     - 29.5 and 258.0 ps
     - 38.3 and 270.5 ps
   * - SLVT share
     - 10.2% of 60,526 cells
     - 2.1%
   * - Sign-off slack and electrical checks
     - 36 of 36 and 13 of 13 items passed
     - passed

Decisions. The fill port gets a register slice, because its path is the
worst of the block and its cause is the port budget against gates spread
over the die, which sizing only just covers. The candidate port keeps its
measured margin. The warp pair path is left to the repair. Release 2.0 drops
the AND-OR padding and keeps the two-SRAM limit as a guard.

Not run: the trial was not taken through the whole sign-off, the views or
the project's view and SRAM hold checks, and one layout of each setting is
no statistic.
