e1: release 1.1 ECO trials
==========================

The release 1.1 ECO was brought up on the routed 1.0 database of commit
f211874 (the layout of runs r2 and v1), in one build folder, from commit
928dbff to 2f61352. Each trial ran ``make eco-gds``, which reruns the ECO from
the same start database, then fill and extraction. Every figure below is from
the ECO log or the final report of that trial, with four layout threads.

Placement. The first trial started every new cell at the mean of the cells it
connects to. The count event's inputs lie 125 to 170 um from the register
unit, so the new counter settled near the filter pairs, 165 cells moved over
12 rows to find free sites, the new flops' clock came late (315 ps against
281 ps at the capture flop), and setup on global routes was -425.9 ps at SS.
From the second trial each new flop, the clock gate and the leaf buffers
start at their twin's place in counter 3, beside the AXI flops on the left
edge, and only the other new cells are averaged. Before repair the worst
path was then -184.8 ps at SS, on the new counter's carry chain.

Repair. The repair of hold with a positive margin pads every endpoint that
passes narrowly, and it inserted 1,161 hold buffers on 1.0 paths that had no
hold miss, while the placer moved 47 start cells around resized new cells.
Hold is now repaired only if a path fails (none did), and the start cells
are locked before the repair as well as around detailed placement. With the
flow's ECO margin of 5 ps the new counter's chain reached +92.3 ps on global
routes but only +46.0 ps at SS after extraction, because the copied chain is
a ripple of 20 gates that the flow's repair had restructured in counter 3
(+280 ps there). The margin is now 150 ps, with every start cell and every
net that reaches no new cell held, and the new paths then cleared the 1.0
worst path: setup WNS +103.2 ps at SS and hold WNS +5.5 ps at FF, both as in
release 1.0's final report.

Scan pins. The fourth trial's layout failed the sign-off's structure check
(32 undriven SE pins) and its equivalence check (the 32 new registers' next
states differed), because the copied flops come from a netlist without scan
pins. The ECO now joins their SE to counter 3's scan enable net and stops on
any open pin of a new flop. The next layout passed frozen (5 of 5),
equivalence (6 of 6) and the RTL check (6 of 6) in a partial sign-off
(``--only structure,equiv,rtl,frozen,goals``; goals failed there only for
the figures that the partial run does not measure).

Clock skew. With counter 3's leaf buffer masters (BUFx6f and BUFx4) the new
flops arrived up to 257.3 ps at SS, the top of the tree, and the clock
report failed the skew at 42.7 ps against its 40 ps limit (28.2 ps in 1.0).
Sizing each leaf buffer to the tree's mean latency chose BUFx12f for both
halves, and the skew came to 31.2 ps at SS and 19.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells added
     - Result
   * - 1
     - averaged placement
     - -425.9 (global routes)
     - -14.5 (global routes)
     - 227 placed
     - stopped at the chain report
   * - 2
     - twin placement, hold repair with margin
     - +92.3 (global routes)
     - +8.5 (global routes)
     - 1,389
     - 47 start cells moved
   * - 3
     - hold repair only on a miss, 5 ps margin
     - +46.0 (extracted)
     - +5.5
     - 228
     - routed, 0 violations
   * - 4
     - 150 ps margin
     - +103.2 (extracted)
     - +5.5
     - 236
     - structure and equivalence failed on open SE pins
   * - 5
     - SE joined
     - +103.2 (extracted)
     - +5.5
     - 237
     - clock skew 42.7 ps at SS
   * - 6
     - leaf buffers sized to the tree
     - +103.2 (extracted)
     - +5.5
     - 236
     - skew 31.2 ps, taken into run e2
   * - 7
     - hold repair of the new nets with a 10 ps margin
     - +103.2 (extracted)
     - +5.5 (1.0 path), new paths +20.3
     - 262
     - taken into run e3

Hold. The first whole sign-off of release 1.1 (run e2, from commit 0bc0507)
passed every check but the rebuilt views, which had been copied before the
leaf buffers were sized, and its worst hold at FF was +5.3 ps on a new path,
from REJECTS bit 4 through the read data patch's inverter and AO21 into
axi_rdata[4] (release 1.0: +7.3 ps). The ECO now repairs hold with a 10 ps
margin while start cells and nets are held, which added 26 buffers on the
new nets. In the flow's timing of the final layout that path then has
+20.3 ps (+5.9 ps before), and the worst hold at FF is again a release 1.0
path (+5.5 ps).

Not run in these trials: the bench, mutants and gate-level runs on the 1.1
netlist, power and IR drop, DRC and the release bars. Runs e2 and e3 run them all.
