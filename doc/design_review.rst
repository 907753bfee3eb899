==========================
Ashtarak-GME design review
==========================

The plan was reviewed before any design work by working concrete cases through
it, and its faults were fixed in the plan. The table keeps each fault with its
failing case, its severity, the fix, and the testbench run or layout run that
covers it. Rows DR-16 to DR-18 come from a second review of the plan, and
DR-19 from the first sign-off of the layout. Rows DR-20 to DR-26 come from an
independent review of the release 1.1 ECO plan (the specification's Release
1.1 change section), which was written and reviewed alongside the first ECO
trials rather than before them, and DR-27 and DR-28 from the first ECO
layouts. Rows DR-29 to DR-38 come from an independent review of the release
1.2 plan (the specification's Release 1.2 plan section), made before the
first 1.2 layout was judged, and DR-39 to DR-42 from the first 1.2 layouts
and the first sign-off attempt. Rows DR-43 to DR-48 come from the review of
the 1.2 GHz grade's limits and request, DR-49 to DR-57 from an independent
review of the release 2.0 plan (the specification's Release 2.0 plan
section), made while the first 2.0 layouts were being built, DR-58 to
DR-61 from the first 2.0 sign-offs and layouts, and DR-62 to DR-65 from the
trials of run w1 and the release 2.0 unit benches. Rows DR-66 to DR-73 come
from the review of the release 1.3 request, whose fixes were folded into the
request, and DR-74 to DR-83 from an independent review of the release 1.3
plan (the specification's Release 1.3 plan section), made while the first 1.3
layouts were being built. Rows DR-86 to DR-90 come from the review of the
release 1.4 request, whose fixes were folded into the request, and DR-91 to
DR-97 from an independent review of the release 1.4 plan (the
specification's Release 1.4 plan section), made on the first trial ECO of
run y1. Rows DR-98 and DR-99 come from a review of the layout
scripts, and DR-100 from the first layout of release 1.4.1.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At two pairs a tile needed at least 656 cycles of refill against 512,
       because window beats were written only on odd cycles and a source beat
       took two writes into one bank. A full write buffer then dropped beats
       or froze the pipeline for about 250 cycles a tile.
     - serious
     - A write queue for each bank writes whenever the cycle's read leaves the
       bank free. Source tiles are interleaved over S0 and S1, and fill_ready
       falls while a needed queue is full.
     - workload (block_cycles 32.05) and stall (forced writes), passed
   * - DR-2
     - A read issued in the cycle before a stall delivered its data while the
       output register was held, and the macro's output was unknown after
       that, so the window or source row was lost.
     - serious
     - Every stall cycle repeats on every bank the read of the cycle before,
       whatever raised the stall, with priority over queued writes.
     - stall (bit-identical to the unstalled run), passed; the gather and fill unit benches fail without the repeated read
   * - DR-3
     - A result presented while the result register was full was lost,
       because the stall acted a cycle late. With a local handshake it was
       loaded in the stall cycle and again after it, and left twice.
     - serious
     - A two-entry result queue, a stall raised when it will be full in the
       next cycle, and a handover only in cycles without a stall.
     - stall (long res_ready-low periods, back-to-back rejected candidates), passed
   * - DR-4
     - axi_rvalid stayed high for two to three cycles after axi_rst_n fell,
       because the reset passes a synchronizer. The core's ready and valid
       outputs could likewise accept a transfer that the reset then dropped.
     - serious
     - Each handshake output is gated by its raw reset port and rises only
       after the synchronized release. The reset-to-output paths are bounded
       in the constraints.
     - reset_core, reset_axi and reset_both, passed
   * - DR-5
     - The 4K proxy was scored as 960x544. The bottom block row read rows 540
       to 547 clamped to 543 instead of 539, and 3,840 pixels outside the
       picture were added to every error.
     - serious
     - Picture size in pixels, clamps at the last row and column, window row
       origin at most H - 64, and pixels beyond the picture left out of the
       error.
     - edges (960x540 case) and workload, passed
   * - DR-6
     - Eight products of 8-bit coefficients need about ten 3:2 levels, which
       take 870 to 970 ps at SS against about 750 ps of logic in a stage.
     - serious
     - The product tree is cut into two registered stages, and the stage
       budget is derived from the kit's SS figures.
     - placement run p1 (setup WNS +79 ps at SS, SLVT 2.1%)
   * - DR-7
     - On a 256x128 picture the start-up and drain of each pass made the
       workload figure read 32.8 to 33.5 even when every tile took 512 cycles.
     - serious
     - The workload runs the full 960x540 picture with one candidate and the
       identity, about 523,000 cycles, where that overhead is 0.2%.
     - workload (block_cycles 32.05 on 960x540), passed
   * - DR-8
     - After a kept minus trial, the plus trial re-scored pass 0's model, and
       a clamped parameter or a step that halves to zero re-scored an
       unchanged model.
     - minor
     - Both trials start from the model at the start of the parameter's turn,
       and a trial that quantizes back to it is skipped without a pass.
     - refine (a step of 1 and a clamped parameter skip 13 of 16 trials), passed
   * - DR-9
     - Refill slots followed cycle parity, so after an odd-length stall the
       reads landed on the write cycles and the write buffer filled.
     - minor
     - Writes go into the banks that the cycle's actual read leaves free, with
       no parity rule.
     - stall, passed
   * - DR-10
     - Results of a 64x64 pass come at least 2,048 cycles apart, so random
       res_ready stalls of 20% never filled the result queue and the
       back-pressure stall was never reached.
     - minor
     - The stall run adds long res_ready-low periods, back-to-back rejected
       candidates and dense fills of one alignment, and coverage shows each
       stall cause.
     - stall, passed; coverage reaches forced writes and back-pressure stalls, and at two pairs no read is lost
   * - DR-11
     - The kit's SRAM simulation model ORs each write into the old word, so
       every refill mixed the new tile with the old one and every error was
       wrong.
     - minor
     - The project's own simulation model of the macro, with a plain write and
       an unknown output after a cycle without a read.
     - every testbench run, passed; the kit's model fails the SRAM model's unit bench
   * - DR-12
     - M6 and M8 are both horizontal, so the M5 and M6 straps met the M8 and
       M9 mesh only where two straps happened to overlap, and the grid was
       not connected.
     - minor
     - Narrow M7 straps join M6 to M8 with via arrays at the kit's cut pitch.
     - sign-off runs f2 and r1 (grid, IR drop 1.55%), passed
   * - DR-13
     - The two clock trees share no path, so OCV costs about 30 ps on two
       300 ps trees, and a balance set at SS drifts by about 20 ps at FF,
       leaving no hold margin on the AXI-to-core bits.
     - minor
     - The trees are balanced at FF, the crossing bits get hold buffers, and
       the skew between the trees is reported at both corners.
     - clock tree script (trees 4.1 ps apart at FF) and sign-off runs f2 and r1 (hold +8.1 ps at FF), passed
   * - DR-14
     - An ICGx1 reaches the 60 ps clock slew limit at about a dozen flops, and
       an intermediate row has 104.
     - minor
     - Each gate is sized to its group or drives a buffered subtree.
     - sign-off runs f2 and r1 (clock slew 30.6 ps at TT), passed
   * - DR-15
     - At three pairs a tile takes 341 cycles, while its 320 beats need 320
       link cycles plus the DMA latency.
     - minor
     - None in the design. The sizing takes three pairs at about 22 cycles a
       block, not 21.
     - sizing record s1
   * - DR-16
     - The candidate's translation was applied to the quarter-scale picture
       as it came, so a full-frame shift of 8 pixels moved the proxy
       prediction by 8 pixels instead of 2.
     - serious
     - Parameters are defined in full-frame coordinates, and the proxy
       translation is the quantized one shifted right by 2, which is exact
       because a quantized translation is a multiple of 1024.
     - model checks (translation scale) and the translation case of the refine run, passed
   * - DR-17
     - The core-to-AXI crossings were signed off with no skew between the two
       clock ports, but in the chip the pins see different arrival times,
       which come straight off the hold margin of those paths.
     - serious
     - The constraints add 20 ps of uncertainty between the two clocks, and
       the interface specification requires the integrator to keep the pin
       arrival difference within 20 ps.
     - crossing slack script on the final layout, every crossing meets with 20 ps (worst +18.5 ps hold at FF)
   * - DR-18
     - With one shadow copy of the settings, a register write followed by
       the acceptance of a queued candidate overwrote the copy while the
       first candidate was still being refined, so its later passes used the
       new settings.
     - serious
     - The settings are captured with each queue entry at the handshake and
       travel with the candidate through its identity pass.
     - registers (settings written during a candidate, an AXI reset, and writes at the handshake edge), passed
   * - DR-19
     - The layout of the first sign-off held pins, straps, rails and wires up
       to 2.11 um inside the declared notch, because the die was a rectangle
       and the routing obstructions over the notch started one core margin
       inside its edges. Sign-off judged the bounding box, the floorplan
       check allowed that band, and the abstract shrank the notch to hide it.
     - serious
     - The die and the core are L-shaped polygons, with the core margin kept
       along the notch edges, and every layer is blocked over the whole
       notch. The floorplan check counts every shape in the declared notch,
       the views are made only from a layout that passes it, and the
       abstract frees exactly the declared notch.
     - floorplan check on run f2 (3,827 shapes, fails) and on run r2 (none,
       passes), records c1 and n2
   * - DR-20
     - The ECO copied the new flops' pins from the synthesized netlist, whose
       flops have no scan pins, so the SE pins of all 32 REJECTS flops were
       left open. In silicon each flop would load D or SI at random.
     - serious
     - The ECO joins every new flop's SE to the scan enable net of counter
       3's flops, and stops if a new flop has an open pin.
     - sign-off structure check (failed on the first ECO layout, passes
       since), scan shift through chain 6, run e3
   * - DR-21
     - Between core_rst_n falling and the synchronized reset acting (two or
       three edges) the result queue can still pop, so REJECTS can count a
       rejected result that the port no longer offers, and a read in that
       window can return more than the results taken. Gating the count with
       the raw port would put an unsynchronized reset into the clock gate.
     - minor
     - Left as it is, as CANDIDATES does in release 1.0. The interface
       specification gives the window and what a read in it returns.
     - not tested: no run reads REJECTS inside the window; reset_core and
       the rejects run check that it reads 0 after the reset
   * - DR-22
     - A fault planted in rtl/ would not reach the release 1.1 bench, which
       reads the patched copy of the files that the RTL patch touches.
     - moderate
     - The fault that counts on res_valid alone edits eco/rtl.patch itself,
       and its build step writes the patched sources again.
     - sign-off faults check, run e3
   * - DR-23
     - The ECO's setup repair works on every endpoint under its margin, so
       its report of hundreds of unrepaired 1.0 endpoints hid whether the
       new paths passed.
     - minor
     - The ECO prints the worst setup and hold path into the new flops, the
       new gate and the read data flops at each corner on its own.
     - ECO log of run e3
   * - DR-24
     - The configuration set no target on resized start cells, which the
       frozen placement check does not count as moved.
     - minor
     - A goal holds cells_resized to 0, beside cells_moved and
       cells_removed.
     - sign-off goals check, run e3
   * - DR-25
     - The register table, the chain lengths and the clock gating figures in
       the documents still described release 1.0.
     - minor
     - The interface specification, the specification and the integration
       notes describe release 1.1 and say which release brought each change.
     - read against run e3
   * - DR-26
     - The new short paths from REJECTS into axi_rdata and the new scan hops
       are judged on hold only after extraction, and the ECO reads only the
       functional constraints.
     - moderate
     - The first whole sign-off of release 1.1 (run e2) found the worst hold
       of the block on the new path from REJECTS bit 4 into axi_rdata[4],
       +5.3 ps at FF against 1.0's +7.3 ps. The ECO now repairs hold on the
       new nets with a 10 ps margin (26 buffers), and the sign-off judges
       hold in both modes at FF, with the crossing script adding 20 ps of
       skew.
     - sign-off slack check and crossing slack script, runs e2 and e3
   * - DR-27
     - With counter 3's leaf buffer masters the new counter's flops sat at
       the top of the core_clk spread, because their leaf nets carry more
       wire, and the skew at SS rose from 28.2 to 42.7 ps (limit 40).
     - moderate
     - Each new leaf buffer takes the clock buffer whose flops' mean latency
       comes nearest to the tree's mean (BUFx12f for both halves).
     - clock report on the ECO layout (31.2 ps at SS), run e3
   * - DR-28
     - Copied gate for gate, the new counter's carry chain is a ripple of 20
       gates, and a repair with the flow's 5 ps ECO margin left it at +46 ps
       at SS after extraction, below the block's worst path of release 1.0.
     - moderate
     - The ECO repairs the new cells with a 150 ps margin, which restructures
       the chain as the flow's repair did counter 3's.
     - ECO log (new paths) and sign-off slack check, run e3
   * - DR-29
     - A hold uncertainty set on the SRAM clock pins replaces the clock's
       whole uncertainty at those pins, so the SRAM inputs would be timed
       for setup with 0 ps in place of 30 ps. The sign-off's constraints
       check reads the least value of each kind and cannot see it.
     - serious
     - The SRAM margin file sets the 30 ps setup uncertainty on the same
       pins again, with the reason beside it.
     - SRAM hold script (as constrained against 8 ps) and the sign-off slack
       check, run g2
   * - DR-30
     - Filling the lowest row first cannot keep the bottom-edge buffers
       within the distance figure: 205 res_data pins share 20 um of edge
       and their buffers need 77 um of row.
     - serious
     - Each buffer takes the free site nearest to its pin over the pin's row
       and up to six rows on either side.
     - floorplan check, worst distance 3.8 um, runs g1 and g2
   * - DR-31
     - The pin placer follows the netlist, and on release 1.1's netlist it
       moves most pins, which only [frozen] would find at the end of a whole
       run.
     - moderate
     - Release 1.2 takes every pin from the committed 1.1 abstract. The
       first 1.2 floorplan, placed by the pin placer, had moved 561 of 757
       pins.
     - [frozen] pins and pin order, abstract comparison, run g2
   * - DR-32
     - Once the 1.2 views are committed, [[rebuilt]] compares the 1.2
       abstract with itself, so nothing holds it to release 1.1's.
     - moderate
     - A project check compares the built abstract with views/1.1 byte for
       byte, and fails on a copy with one rectangle moved.
     - abstract check in the final checks, run g2
   * - DR-33
     - A port net that joins more than the port and its buffer (an output
       driver that also feeds logic, a scan_in joined to the first flop)
       would pass a check of buffer count alone.
     - moderate
     - The floorplan check requires each port net to join exactly the port
       and the buffer's A or Y pin. No fault was planted in a 1.2 database;
       the 1.1 layout fails on it (scan_en's net has three cell pins).
     - floorplan check on the 1.1 and 1.2 layouts
   * - DR-34
     - With a 0.5 ps bound the view check has little room: release 1.1's
       views read core_rst_n to its synchronizers 0.33 ps optimistic.
     - moderate
     - The bound stays at 0.5 ps, with no pessimism added to the views. On
       the 1.2 views every gap lies between -0.72 and +0.06 ps.
     - view check, run g2
   * - DR-35
     - Exempting inputs without loads would also exempt every scan_in
       before stitching, and any input that lost its loads by a fault.
     - moderate
     - The ten unread inputs are listed in the layout settings. The
       floorplan stage stops on a listed input with loads or an unlisted one
       without, and buffers scan_in ahead of stitching. No disconnected
       input was planted.
     - floorplan log and floorplan check, run g2
   * - DR-36
     - Run on the 1.1 layout, the floorplan check could fail on the missing
       buffers alone and leave the distance and capacitance limbs unshown.
     - minor
     - The check reports every limb for every group before it fails. On the
       1.1 layout all three fail (fill_data 87 um and 19.98 fF).
     - floorplan check on the 1.1 layout, record g1
   * - DR-37
     - The layout scripts gain 1.2 branches, and nothing held release 1.0
       unchanged before the release runs.
     - minor
     - The landing checks rebuild release 1.0 to its routed DEF and compare
       its checksum with the released layout's, and fail on a wrong one.
     - check-1.0 in the landing checks
   * - DR-38
     - BUFx4's input capacitance at SS is 0.53 fF, not the typical 0.56 fF.
     - minor
     - Corrected. The distance figure now rests on the largest wire per
       micron read from the 1.1 layout.
     - specification
   * - DR-39
     - With the 1.1 pins and the port buffers, global routing left one gcell
       edge over capacity in the waist of the L, among the ring slots'
       OA332 gates.
     - moderate
     - Release 1.2 places at a density of 0.60 with a routability target of
       85%, and keeps a free site beside each eight- and nine-input AND-OR
       gate.
     - route log, 0 edges over capacity, runs g1 and g2
   * - DR-40
     - The same layouts came out of global routing at +35 ps of setup at
       SS, 58 ps below release 1.0, on the filter pairs' adder rows.
     - moderate
     - Release 1.2 repairs setup to 80 ps after the tree and to 40 ps on
       global routes (80 ps there overflowed three gcell edges).
     - sign-off slack check, run g2
   * - DR-41
     - The first sign-off attempt of release 1.2 failed its structure check
       with 321 combinational loops and fighting drivers: each new output
       buffer drove a new net while the old net kept the port's name, and
       the netlist joins a port to the net of its name.
     - serious
     - The driver and internal loads move to a new net, and the port keeps
       its own.
     - sign-off structure check, run g2
   * - DR-42
     - In the layout after that fix, the registers below the branches that
       carried SRAM clock buffers came 48.6 ps after the earliest at SS
       (limit 40 ps), because each buffer sat in its SRAM's pin channel and
       its wire loaded the branch.
     - moderate
     - The SRAM clock buffer sits beside the branch buffer, and a branch
       takes at most two SRAMs. Release 1.0 keeps its own placement of them.
     - clock report, 38.3 ps at SS, run g2
   * - DR-43
     - A cand_ready taken from a flop alone would stay high for the two or
       three edges before the synchronized reset acts, which the reset runs
       check 10 ps after core_rst_n falls, and would be unknown before the
       first edge in the reset X check.
     - serious
     - Every handshake output keeps the AND with its raw reset port between
       the flop and the port buffer. Release 2.0 registers only the fill
       port, whose fill_ready is the slice's flop ANDed with core_rst_n.
     - reset_core and reset_both at 0.833 ns and the reset X check on the
       2.0 RTL and netlists
   * - DR-44
     - At the 1.0 GHz layout's figures the scan outputs would miss their
       500 ps budget at 833 ps by about 2 ps and the candidate inputs would
       sit at 0.
     - moderate
     - The trial's endpoint classes include every port group. After repair
       at 833 ps both met with margin, and the candidate inputs keep a
       measured margin instead of a register.
     - view check port groups at SS on the 2.0 layout
   * - DR-45
     - The locked unit runner builds rtl/ alone, so a 2.0 change under the
       gather, fill or bank port would never meet the benches that see a lost
       read, and the stall fault on make unit would prove nothing about 2.0.
     - moderate
     - make r20-unit builds the locked gather, fill, warp pair and error
       benches and the slice's own bench against the 2.0 sources. CI runs
       it, and the 2.0 stall fault runs it.
     - r20-unit in CI and the 2.0 configuration's faults check
   * - DR-46
     - A design description copied from the locked one keeps 1.0 GHz, so the
       bench and the power workload would run at 1.0 GHz against a mode
       signed off at 833 ps.
     - moderate
     - make r20-src writes core_clk at 0.833 ns and axi_clk at 1.666 ns, and
       the SDC sets 833 ps exactly, since the locked period is a ceiling.
     - sdc and power checks of the 2.0 sign-off
   * - DR-47
     - Release 1.2's VSS drop of 1.58% scaled by 1.2 is 1.90% before any
       growth in cells.
     - minor
     - The plan budgets the drop at 3.6 mW an SRAM and may add straps below
       M8 with the abstract unchanged.
     - IR check of the 2.0 sign-off
   * - DR-48
     - The chip must run axi_clk at 600 MHz, so that the AXI4-Lite master
       keeps its 900 ps within 1,666 ps, and supply 20% more fill bandwidth.
     - minor
     - The integration notes state both for the 1.2 GHz grade.
     - integration notes, section The 1.2 GHz grade
   * - DR-49
     - The plan dropped the AND-OR padding on the trial's netlist, but the
       first 2.0 layout, with the slice, overflowed one gcell edge after the
       tree at (90.1, 50.2) um, and the router read 121% at its tightest
       place with 17% of the die above 100%, so one blockage at the tightest
       place could not clear it.
     - serious
     - Upright placement channels cross the waist of the L from 32.4 to
       112.3 um, kept free of cells up to the fill.
     - route log, no overflow after the tree, run u1
   * - DR-50
     - In the slice fill_valid enabled both data entries and reached 259
       flops, and fill_valid into out_data[99] was +26.2 ps after the tree,
       below the repair margin and worse than the candidate port.
     - moderate
     - Each entry loads whenever it could take a beat, behind a clock gate
       whose enable comes from a flop, and fill_valid reaches three flops.
     - slice bench in r20-unit and the fill inputs' slack in the sign-off
   * - DR-51
     - With the slice a beat is taken into the skid entry while a write
       queue that it needs is full, so the interface rule that fill_ready
       falls only while such a queue is full no longer holds (970 of 970
       waiting cycles in the dense fill run).
     - moderate
     - The interface specification states the 2.0 port rule: the block takes
       up to two beats ahead of the queues.
     - fill port bench in r20-unit, which fails when fill_ready stays high
       on a full slice
   * - DR-52
     - The plan gave the chip no fill bandwidth at 1.2 GHz.
     - moderate
     - 12.0 GB/s on average, 19.2 GB/s in bursts and a 383 ns delivery
       window for a tile, in the plan and the integration notes.
     - document only
   * - DR-53
     - The timing budget table stayed at 1,000 ps, and the interface kept
       500 ps for the reset ports where the 2.0 constraints bound them to
       416 ps.
     - minor
     - An 833 ps column in the plan, and the 2.0 figure in the interface.
     - sdc check of the 2.0 sign-off
   * - DR-54
     - The plan counted 257 slice flops (259), and said that the stall holds
       the write queues, which take beats in stall cycles.
     - minor
     - Both sentences corrected.
     - none needed
   * - DR-55
     - The IR scaling left out the SLVT leakage, and its figures were not
       marked as estimates.
     - minor
     - Leakage added and the figures marked as estimates.
     - IR check of the 2.0 sign-off
   * - DR-56
     - The plan's reason for an ungated slice held only while fill_valid was
       in the enable.
     - minor
     - The entries are now clock gated from flop enables.
     - clock gating report on the 2.0 layout
   * - DR-57
     - The committed 2.0 configuration's stall fault still ran make unit.
     - minor
     - It runs make r20-unit on the rebuilt 2.0 sources.
     - faults check of the 2.0 sign-off
   * - DR-58
     - The first 2.0 sign-off failed LVS: 368 n-wells reached no tap,
       because fill stayed out of the waist channels.
     - serious
     - The finish stage removes the channels before fill.
     - lvs check of the 2.0 sign-off
   * - DR-59
     - The same run's views read res_ready into the result register's clock
       gate 6.15 ps more pessimistic than the block at SS, beyond the view
       check's 3 ps, where the flop paths of the group matched.
     - moderate
     - The repair gives every clock gate's enable 20 ps beyond its margin,
       so that flops set the port groups' slack.
     - view check at SS on the 2.0 layout
   * - DR-60
     - The first whole 2.0 sign-off from a clean checkout (run u2) read 2.83%
       of static drop on VSS against 2%, at a core_clk branch buffer and two
       SRAM clock buffers at the left end of the 5.9 um rows between R3's
       halo and the notch, 5.2 um of rail from the nearest M5 strap.
     - serious
     - A placement blockage keeps the first 2.16 um of those rows free up to
       the fill, which brought VSS to 2.05% (run u3). Blocking the rows whole
       overflowed global routing. The floorplan now copies the rows' M5 pair
       and its vias into that blockage, 3.024 um to the left.
     - IR check of the 2.0 sign-off, VSS 1.86% and VDD 1.73%, runs w1 and w2
   * - DR-61
     - After the supply pocket, global routing after the tree overflowed one
       gcell edge again, at (14.3, 68.4) um above the channels, and a band
       of channels over the whole waist left one edge after the repair.
     - moderate
     - Release 2.0's global routing leaves a twentieth of every layer to the
       detailed router instead of a tenth of the horizontal ones.
     - route log, no overflow and 0 router violations, run u3
   * - DR-62
     - axi_clk's delay buffers stopped with its mean arrival 2.7 ps after
       core_clk's at FF on placement estimates, and the routed tree came out
       about 10 ps later, so axi_clk arrived at 302.8 ps at SS against the
       clock plan's 300 ps (run u3).
     - minor
     - Release 2.0 stops the buffers once axi_clk is less than 12 ps ahead
       on the estimate, one buffer sooner.
     - clock report, 280.5 ps at SS, trees 11.2 and -2.9 ps apart, runs w1
       and w2
   * - DR-63
     - The port slice loads the beat offered in the edges between core_rst_n
       falling and the synchronized reset acting, because fill_ready is its
       flop ANDed with the raw reset at the port only, and the fill unit of
       release 1.2 does the same through its own ready. The port shows no
       transfer, and the words reach at most the slot that the reset drops.
     - minor
     - Left as it is. The fill port bench counts those beats (about four a
       run) and checks their words like any others.
     - fill port bench in r20-unit
   * - DR-64
     - The specification gave a source word's address as 128 s + (w div 2),
       but the bank port and the gather put the slot at address bit 6.
     - minor
     - The specification gives 64 s + (w div 2).
     - fill port bench in r20-unit, which checks every bank write's address
   * - DR-65
     - Three control mutants survive the 2.0 sign-off. The block walker's
       index mutant changes nothing, because the index wraps from 15 to 0
       anyway. The vertical filter's valid bit differs only after a
       synchronized reset shorter than two cycles, and a bank queue's slot
       tag only in a full queue held by a stall across a change of slot,
       which needs a lost read.
     - minor
     - The bank port and vertical filter unit benches test those two rules,
       and make r20-unit plants each mutant as a patch. The first is proved
       equivalent on its module by make r20-mutant-equiv, which also sees a
       wrong variant refused.
     - make r20-mutant-equiv (outside CI) proves the index mutant's netlist
       equal, from reset and both ways, to the 2.0 block walker and to its
       own source, and refuses a variant that holds the index at 15 with a
       difference at blk_j. r20-unit covers the other two. The sign-off's
       mutants figure stays at 17 of 20, since unit benches and proofs do
       not count there
   * - DR-66
     - The scan step deletes the revision byte's idle ties. With revision 0x02
       the low tie of bit 1 and the high ties of the other bits drive nothing,
       and the step removes every tie cell without a load.
     - major
     - The step keeps the wrapper's cells by name, and the spare check fails
       when a tie of a pair is missing.
     - spare check and its planted removed tie
   * - DR-67
     - A spare flop with a tied clock stops the flow. The unclocked-register
       check at the end of placement and the clock gating report fail on a
       register whose clock pin carries no clock.
     - major
     - Spare flops are clocked from their group's clock before the tree, with
       SE tied low, and are dont_touch only after the tree.
     - the flow's constraint check and the clock gating report on the 1.3
       layout
   * - DR-68
     - A later fix with a new flop would break scan, skew or slew. A plain
       spare flop cannot join a chain, and joining one to a leaf 30 um away
       adds about 5 fF and 7 to 10 ps of arrival against 1.7 ps of skew room in
       release 1.2.
     - major
     - Spare flops are scan flops on the tree, control groups hold a clock
       gate, the stitcher and the chain count skip spares, and the plan aims at
       about 32 ps of skew.
     - clock report and floorplan check on the 1.3 layout
   * - DR-69
     - The spare groups could not take the one fix this design has needed.
       Release 1.1's REJECTS counter took 32 flops, a gate, about 190 gates and
       35 buffers, while an even 30 um grid gives each group about 20 cells and
       no gate.
     - major
     - The specification states the fixes that the spares cover, sizes the
       control groups for an 8-bit counter with its enable, and keeps a
       register-wide change an all-layer ECO.
     - the spare table in the 1.3 run record
   * - DR-70
     - The decap figures asked for could not be produced. The kit's Liberty has
       no decap cell, and the whole cycle's charge against the decap gives a
       meaningless droop.
     - major
     - Leakage and capacitance come from the kit's transistor netlists as
       estimates, and the droop from the clock network's charge just after the
       edge, with the grid's share.
     - decap estimate in the integration notes
   * - DR-71
     - Decap cells would enter the SLVT share's denominator and the placed-cell
       count.
     - minor
     - Class CORE SPACER is skipped in every count, as the floorplan check
       does.
     - Vt report and final cell count on the 1.3 layout
   * - DR-72
     - Three routed-DEF checksum builds do not fit a 20-minute CI in series.
     - minor
     - CI runs them beside the 1.3 steps, each in its own build folder at 4
       threads.
     - CI
   * - DR-73
     - The spare check must judge only unused spares, or the first metal fix
       would fail it.
     - minor
     - The check reads a list of used spares and judges only the others.
     - spare check with a fault planted on a listed spare
   * - DR-74
     - A new bit in a gated register bank has no balanced clock. Moving a spare
       flop's CLK onto the bank's gated net adds up to 60 um of wire to that
       leaf, and the group's clock gate adds its delay after a balanced leaf,
       either of which can use the room between the planned skew and the 40 ps
       limit.
     - major
     - Release 1.4 ran it. Its counter's clock gate takes the net above the
       group's leaf buffer, so the gate's delay stands in for the buffer's,
       and the gated flops arrive at 288.0 ps at SS inside the window (skew
       31.4 ps against 31.1 ps in release 1.3). Hold was judged at FF after
       extraction.
     - the clock report and the sign-off's clocks and slack checks on the
       1.4 layout (run y2)
   * - DR-75
     - A datapath group holds one bit of logic (one XOR2, one AO22, two INV),
       so a two-bit correction in a filter pair needs a second group up to 50
       um away.
     - minor
     - The specification states that a datapath group covers one enabled bit or
       one XOR correction.
     - not covered by a trial ECO
   * - DR-76
     - The revision ties are proved only while the byte is 0x02. After a metal
       change the proof against release 1.1's RTL fails, and nothing tests the
       move itself.
     - minor
     - The integration notes say that a revision change needs the new value in
       the source for its proof. Release 1.4 moved bit 0 from its low tie to
       its high tie, and its netlist is proved against the 1.4 RTL, whose ID
       is 0x474D4503.
     - the sign-off's equivalence check and the registers run of release
       1.4 (run y2), and the fault revision_bit0_low
   * - DR-77
     - Spare sites ignore the congestion of the waist. The first 1.3 layout
       overflowed two vertical gcell edges there, and the flow cleared them by
       the layer reserves of release 2.0, which the plan did not name.
     - major
     - The settings and the specification name the change of layer reserves.
       Keeping groups out of crowded gcells is not done.
     - global route of the 1.3 layout; the open list
   * - DR-78
     - Decap leaves no site where a repair buffer goes. An all-layer ECO adds
       buffers beside the failing pins, in rows full of decap.
     - minor
     - Open. An ECO removes decap cells around the cells it adds and fills
       again. Not scripted.
     - not covered
   * - DR-79
     - Antenna on a long tie net. The tie nets span a group only, but a metal
       fix that moves a spare input to a signal 30 um away cannot add a diode.
     - minor
     - A metal-only fix repairs an antenna by moving the wire to a higher layer
       near the gate.
     - check_antennas and the sign-off antenna check on the 1.3 layout
   * - DR-80
     - The register file's spare flops were on the wrong clock. Its
       configuration registers run on axi_clk, and a register-map fix built
       from core_clk spares would cross clocks.
     - major
     - The register file's group is clocked from axi_clk.
     - spare check, which traces each spare flop to its group's clock port
   * - DR-81
     - A control group could not build the design's own 8-bit counter with its
       clear and enable: the increment alone took every logic spare.
     - major
     - Control groups hold 8 XOR2, 12 NOR2 and 8 INV beside the other kinds.
     - spare table in the 1.3 run record; no trial ECO
   * - DR-82
     - The plan's control group size did not match the script.
     - minor
     - The specification takes the figures of the 1.3 layout.
     - spare check's count by kind
   * - DR-83
     - All spares are RVT, so a fix on a tight path cannot trade Vt in metal.
     - minor
     - RVT is kept for leakage, and the specification gives that as the reason.
       A tight path needs an all-layer ECO.
     - not covered
   * - DR-84
     - The tree's skew on placement estimates did not hold after routing.
       Release 1.3's first sign-off read core_clk skew at 50.2 ps at SS
       where the tree builder had reported 25.9 ps: registers near the
       core_clk port came about 10 ps later than estimated and those of the
       right arm about 3 ps earlier. Bounding the builder's skew gave a tree
       no better and overflowed global routing.
     - major
     - A clock skew stage after routing swaps the threshold voltage of the
       clock buffers whose registers all lie outside a 32 ps window at SS,
       with guards on setup at SS and hold at FF.
     - the project's clock report in make signoff (run x3)
   * - DR-85
     - The skew stage works in the base layers. A threshold voltage swap
       changes the implant masks, so a later metal-only fix cannot use it,
       and the skew of a fixed layout can be mended in metal only by spare
       buffers.
     - minor
     - The specification and the integration notes say so, and the plan
       keeps the room under 40 ps for a new leaf.
     - not covered; argued
   * - DR-86
     - A spare clock gate on a balanced leaf breaks the skew limit. Release
       1.3's core_clk registers arrive from 267.2 to 298.3 ps at SS, and
       ICGx1 with eight SDFHx1 adds about 40 to 46 ps, which would put the
       gated flops at 307 to 320 ps and the skew at 40 to 53 ps.
     - major
     - The gate takes its clock from the net above the leaf buffer, measured
       on a trial ECO (run y1). The fallback, the enable as the incrementer's
       carry-in, was not needed.
     - the clock report and the clock gating report on the 1.4 layout (run
       y2): skew 31.4 ps at SS
   * - DR-87
     - Spare flops joined to a chain by metal break the scan shift run, which
       takes chain lengths from the stitching report that the ECO does not
       redo, and the floorplan check, whose chain trace stops at a spare flop.
     - major
     - The ECO writes a chain table traced from its netlist, the 1.4 scan
       shift run reads it, and the floorplan check counts the used spares as
       chain members.
     - the 1.4 scan shift run, the floorplan check and make r14-faulty_chain,
       which fails both on a used spare flop left out of its chain (run y2)
   * - DR-88
     - The register file's group fits the read path only if XOR2 does the OR,
       which leaves it nearly empty.
     - minor
     - The read path merges by XOR2 (word 0x00B read 0 before), and the
       integration notes list what each group has left.
     - the equivalence check and the registers and kept runs (run y2)
   * - DR-89
     - The router refuses to rewire a dont_touch cell or net, and the spare
       check's revision rule fails if the ties lose dont_touch.
     - minor
     - The stage lifts dont_touch on the spares and tie nets that it rewires
       and sets it again after routing.
     - the spare check on the 1.4 layout (run y2)
   * - DR-90
     - Once release 1.3's views move to views/1.3/, its configuration's rebuilt
       entries and its view target must point there, or release 1.3 is judged
       against release 1.4's views.
     - minor
     - Both point at views/1.3/.
     - make signoff-1.3 (run y4)
   * - DR-91
     - Nothing built the synthesized 1.4 netlist that the equivalence check
       reads, so a clean sign-off would fail the check or judge a stale file.
     - major
     - make signoff and make release build it (make r14-synth).
     - the equivalence check of run y2
   * - DR-92
     - The committed lists of used spares and rewired pins were missing, so
       the stage's list check, the spare check and the floorplan check failed.
     - major
     - make r14-record-eco writes them into eco/1.4/, where they are
       committed, and make r14-eco fails when the stage's lists differ.
     - make r14-eco in CI and in run y2
   * - DR-93
     - The register file group's AOI22 took its high inputs from the refine
       group's TIEHI, about 120 um away.
     - minor
     - Each group's AOI22 takes its own group's TIEHI.
     - eco/1.4/changes.txt
   * - DR-94
     - The new gated clock net was a signal net in the DEF.
     - minor
     - The stage marks it as a clock net.
     - the final DEF of run y2
   * - DR-95
     - Tapping the trunk net routes it again and moves the 29 registers of its
       leaves by about 5 ps at SS, and the stage reported only the counter's
       flops.
     - minor
     - The stage reports core_clk skew over every register at both corners,
       and the plan quotes the 1.4 window.
     - the clock report on the 1.4 layout (run y2)
   * - DR-96
     - The far buffers of the KEPT bits took both BUFx4 of the model unit's
       control group and every buffer of d08.
     - minor
     - The stage takes the counter's own group's buffers and at most one from
       each datapath group, so the other control groups and every datapath
       group keep repair buffers.
     - eco/1.4/used_spares.txt; the spare check's count by kind (run y2)
   * - DR-97
     - The plan said the block gained a chain of 958 flops, where chain 4 grows
       from 950 to 958, and the interface specification named only REJECTS
       as counting in the edges before the synchronized reset acts.
     - minor
     - Both texts are corrected. KEPT can count a trial kept in those edges,
       as the RTL does.
     - not covered by a test; the RTL and the netlist agree (equivalence
       check, run y2)
   * - DR-98
     - The scan stitcher sorted the flops by band first and by the key along
       the band last, and the stable sort let the key decide, so every chain
       ran through the bands column by column: 440.7 mm of flop-to-flop wire
       on release 1.3's placement, 39.66 um a hop in the worst chain.
     - major
     - The band sort is the outer one, in the stitcher and in release 1.1's
       ECO script, and the floorplan check bounds each chain's mean hop at
       half the band height plus two flop pitches.
     - the floorplan check and its column_chains fault (run z1, make
       signoff, CI)
   * - DR-99
     - The routing stage read only the func mode's first constraints file, so
       its hold repair took an SRAM input with 13 ps of slack as repaired,
       against the 15 ps margin beyond the clock's 8 ps.
     - major
     - The stage reads the whole list, and every timing stage after the tree
       stops unless the SRAM clock pins' hold uncertainty reads 23 ps.
     - the stages' own check and make faulty_constraints (run z1, make
       signoff, CI)
   * - DR-100
     - Balanced at FF alone, the delay buffers of release 1.4.1's first layout
       put the routed axi_clk tree 46.1 ps after core_clk's at SS, over the
       clock plan's 40 ps.
     - major
     - Release 1.3's recipe balances the mean of both corners' arrivals and
       stops 15 ps short, for the routed tree's later axi_clk.
     - the clock report (run z1: 8.8 ps at SS, -3.3 ps at FF)
