x1: release 1.3 layouts with spare cells and decap cells
========================================================

Release 1.3's sources (release 1.1's with the revision ties) were
synthesized once (49,920 cells, all 16 ties kept) and laid out with the
variant 1.3 in several trials, each in a folder of its own with four
threads, and judged at global route before any went further. The flow stops
at global route on any gcell edge over its adjusted capacity.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change
     - Result
   * - A
     - 25 groups, 520 spare cells, release 1.2's settings
     - Two vertical edges one track over after the tree, at (52.1, 53.9) and
       (24.8, 59.0) um, in the waist
   * - B, C, D
     - A with M3's reserve at 0 (B), placement density 0.58 (C), release
       2.0's twentieth on every layer (D)
     - B and D routed globally with no overflow, C overflowed one edge after
       repair. B and D stopped at the decap fill, which needs a decap cell of
       every Vt (no LVT decap was listed)
   * - E
     - The review's fixes (DR-80, DR-81): control groups of 57 cells with 8
       XOR2, 12 NOR2 and 8 INV, the register file's group on axi_clk, 605
       spare cells; decap of all three Vt with fill for odd gaps; D's reserves
     - Two vertical edges over after the tree at (57.3, 53.6) um. With M3 at
       0 as well, two after repair at (60.7, 54.2) um
   * - F
     - E with release 2.0's placement channels across the waist
     - No overflow, 0 router violations, 33,229 decap cells. The spare check
       failed: group d12, sited in the pin channel between the source banks,
       was split by legalization to both sides of the banks (31.1 um from its
       centre, limit 8 um)
   * - G
     - F with spare sites kept out of the pin channels and registers inside
       blockages or halos left out of the cover (21 groups, 541 cells)
     - One vertical edge over after the tree at (68.1, 48.7) um. With M3 at 0,
       two horizontal edges after repair
   * - H1 to H4
     - G with four settings side by side: D's reserves (H1), M3, M5 and M7
       at 0 (H2), placement density 0.58 with D's reserves (H3), M2 and M3 at
       0 (H4)
     - H1 overflowed one edge after the tree. H2, H3 and H4 routed with no
       overflow and 0 violations. After extraction H2 and H4 missed the SRAM
       input hold margin at u_ref_bank_2's wd_in[53] by 1.1 and 1.5 ps at FF,
       and H3 met it (FF hold +7.5 ps, SS setup +66.6 ps)

H3 was taken (commit d8bc8e1): 22 groups and 557 spare cells, 33,893 decap
cells over 19,830 um of rows, and the spare check passing with the worst
register 26.50 um from its nearest group. The waist's routing margin stays
thin. Every 1.3 placement put its tightest gcells in the band from x = 50 to
70 um at y = 47 to 60 um, where release 2.0 needed its channels, and the
overflow moved with the placement from one trial to the next by one track.

The first sign-off attempt on H3 stopped at the netlist reader, which refused
a tie net named as its tie cell (``spare_d00_tie_0``). Finish now renames
the 59 spare tie nets (commit 723da88), and the layout, timing and views
stayed as they were.

Core_clk skew
-------------

Run x2's sign-off left core_clk skew at 50.2 ps at SS (255.6 to 305.8 ps)
against 40 ps. On H3's layout the tree builder had reported 25.9 ps on
placement estimates. Comparing each register's latency on placement
estimates after the tree (cts.odb) with the extracted final layout showed a
spread by place, not by branch: the registers near the core_clk port on the
left edge (x below 25 um) came 9 to 12 ps later than estimated, and those of
the right arm (x above 125 um) 2 to 5 ps earlier. The latest 47 registers
were the register file's counter bank 3 behind its clock gate
(u_regs.g_counter[3], 300 to 306 ps), whose gate output net was routed at
5.6 fF against 3.3 fF estimated, and the filter pair 0's horizontal filter 1;
the earliest were four BUFx12f leaves by the filter pairs' counters near
(130, 30) um at 255.6 to 257 ps.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Trial
     - Change
     - Result
   * - I
     - H3 with the tree builder's skew bounded at 32 ps (-max_skew), which
       keeps a reserve for routing inside the bound
     - The tree came out at 27.2 ps with 22.7 ps of routing reserve, no
       better than H3's 25.9 ps, and global routing overflowed two gcell
       edges after the tree (one vertical edge on M3). Not taken
   * - J
     - H3's routed layout with a clock skew stage (flow/clock_skew.tcl):
       extract, measure each register as the clock report does, and swap the
       threshold voltage of the leaf buffers whose registers all lie outside
       a 32 ps window at SS, with guards on setup at SS (30 ps) and hold at
       FF (2 ps)
     - 10 buffers swapped in one round (6 to RVT: five BUFx12f leaves at
       the early end and one BUFx6f; 4 to SLVT: the two BUFx4 leaves of
       counter bank 3 and two of the horizontal filter). Skew 31.1 ps at SS
       (267.2 to 298.3 ps) and 18.6 ps at FF; in the flow's timing, setup at
       SS stayed +66.6 ps and hold at FF went from +7.5 to +5.8 ps. No wire
       moved

J was taken (commit f6b2bc6). The flavours of a buffer share one layout but
for the implant layers, so the stage changes no placement or route, and the
rebuilt layout of commit 658c9b4 reproduced H3's routed DEF.

Not run: a trial ECO that uses a spare group (DR-74, DR-78), and a count of
the free sites kept beside the groups and trunk buffers.
