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

Not run: a trial ECO that uses a spare group (DR-74, DR-78), and a count of
the free sites kept beside the groups and trunk buffers.
