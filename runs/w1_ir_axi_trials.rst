w1: release 2.0 trials for the VSS drop and axi_clk's insertion
===============================================================

Run u3 left two misses on the 2.0 layout: 2.05% of static drop on VSS
(limit 2%) in the 5.9 um rows between reference bank R3's halo and the
notch, and axi_clk's mean register arrival at SS of 302.8 ps against the
clock plan's 300 ps. Five layouts were built from release 2.0's synthesized
netlist, each in a folder of its own with four threads, and judged at global
route before any went further.

Cause of the drop. In u3's drop map the cells beside the rows' one M5 pair,
at their right end (x = 111.3 um), read 11.5 to 12.0 mV, and those at the
left end of the rows, by the pocket, up to 14.4 mV. About 2.4 mV therefore
came from the M1 and M2 rails between the cells and that pair, and the rest
from the M5 to M9 path up to the nearest M9 pins, 14 to 20 um away, over M8,
which has 0.4 ohm a square in sign-off like M9.

Fixes tried:

* E: M8 at half the mesh pitch (10.8 um), to halve the M8 run. No signal
  routes above M7, but the vias of every new M7 to M8 crossing changed the
  M7 capacity, and global routing after the tree left one gcell edge over
  capacity (M7). Not taken.
* F: E plus a copy of the rows' M5 pair, with its vias to the rails and to
  M6, 3.024 um to the left in the pocket (the shift keeps the vias on the M3
  and M5 tracks' grid). Two M7 edges over after repair. Not taken.
* G: F with axi_clk's delay buffers stopped at 12 ps instead of 4 ps ahead
  of core_clk. Two edges over after repair. Not taken.
* H: the M5 copy alone. No overflow, 0 router violations.
* I: the M5 copy and the 12 ps balance tolerance. No overflow, 0 router
  violations.

The sign-off command's IR check (``signoff run signoff/ashtarak_gme_1200.toml
--only ir``, with power on the workload) on the final layouts of H and I::

   ir  2 of 3 items passed
       fail pending/drop/VSS: nothing fails under the pending row ashtarak_gme_1200:ir:drop/VSS: remove the row

   Net VSS  Percentage drop : 1.86 %      Net VDD  Percentage drop : 1.73 %

The only failure was the pending row, which the fix makes stale. VSS is now
worst at reference bank R2's macro (13.0 mV), and no longer in the short
rows.

The clock report on I::

   PASS axi_clk  slow  insertion  280.5 ps (limit 300), 118 registers
   PASS trees    slow  axi_clk - core_clk   11.2 ps (limit 40)
   PASS trees    fast  axi_clk - core_clk   -2.9 ps (limit 40)
   PASS core_clk slow  skew   30.0 ps (limit 40), latency 252.6 to 282.6 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - u3
     - I
   * - VSS drop
     - 2.05%
     - 1.86%
   * - VDD drop
     - 1.76%
     - 1.73%
   * - axi_clk mean arrival at SS
     - 302.8 ps
     - 280.5 ps
   * - axi_clk - core_clk at SS / FF
     - 32.1 / 9.6 ps
     - 11.2 / -2.9 ps
   * - core_clk skew at SS
     - 37.0 ps
     - 30.0 ps
   * - Setup at SS / hold at FF, final report
     - +73.3 / +8.6 ps
     - +70.0 / +7.5 ps
   * - axi_clk delay buffers
     - 11
     - 10

Layout I was taken (commit 16ae44b). A second build of the committed
scripts, which also fold the three box conversions into one procedure, gave
the same routed and final DEFs as I (sha256 44e9d596 and 7aeafda5), and
``make check-1.2`` and ``make check-1.0`` on them still gave the released
checksums. Every project check on I passed but the clock gating report,
which reads the sign-off's power figures and was not run here. The whole
sign-off of this layout is run w2.
