g1: release 1.2 layout trials
=============================

Release 1.2 was brought up in one build folder, and in copies of it for
trials side by side, from the working tree that became commits 836ff98,
2ed8c97 and c7cce42, with four layout threads for every stage but two routing
trials at eight. Each trial ran the flow's targets with the
variant set (``make r12-route`` or ``make r12-views``) from release 1.1's
sources. Release 1.0 was rebuilt beside it by the same scripts with the
variant empty, and its routed DEF came out byte for byte as release 1.0's
(the checksum that ``make check-1.0`` now compares).

Pins. The first floorplan placed the pins with the pin placer, as release
1.0 does. On release 1.1's netlist it put 561 of the 757 signal pins in other
places than release 1.0's routed DEF holds them. Release 1.2 now takes every
pin's layer and rectangle from the committed 1.1 abstract, and the floorplan
log reads ``755 pins placed as in views/1.1/ashtarak_gme.lef`` (the two
supply pins are drawn by the grid).

Congestion. With the port buffers and the 90% routability target, global
routing after the clock tree left one M2 gcell edge over capacity at (74.1,
38.2) um, among the ring slots' flops and OA332 gates in the waist of the L,
at 120% of what detailed routing can fill. Padding the AND-OR gates with eight
or nine inputs by one site moved the overflow to one vertical edge at (84.4,
46.7) um. An 85% target alone left 0 edges after the tree and 2 after the
repair. Both together left 0 and 0, and detailed routing ended with 0
violations.

Setup. With the 1.1 pins in place, the flow's 10 ps repair margin left setup
at +35.4 ps at SS on global routes and +48.7 ps in the final report, against
+93.2 and +103.2 ps for release 1.0. The worst path ran from
g_pair[0].u_pair.horizontal[1].u_filter.loaded_index[1] through a ripple of
full adders to row_term[11], launched at 282.6 ps of clock and captured at
234.6 ps. Repairing to 80 ps gave +72.0 ps after the tree, +90.7 ps on global
routes and +105.9 ps in the final report, with hold at FF +5.9 ps in the final
report (release 1.0: +5.5 ps). The clock tree is one level deeper than in
release 1.0 behind the core_clk port buffer, and its mean register arrival at
SS rose from 227.5 to 252.7 ps, with the same skew (31.8 ps at SS).

Output nets. A first whole sign-off of trial 5's layout stopped in its
structure check, with 321 combinational loops and as many nets with fighting
drivers, one for each output buffer that the floorplan added. The new buffer
drove a new net while the old net, still named after the port, kept the
driver, and the netlist joins a port to the net of its name. The driver and
the internal loads now move to a new net instead. That changed the net
names, and with them the placement, and global routing after the tree
overflowed one gcell edge again, at (84.4, 49.0) um. A routability target of
80% made it four edges. A density of 0.60 in place of 0.62 left none, and
the same run ended at +115.7 ps of setup.

Clock skew. That layout failed the clock report: the core_clk registers at
SS spread from 252.2 to 300.8 ps (48.6 ps, limit 40 ps). The latest ones hung
under the branches that fed SRAM clock buffers, three SRAMs on one branch
(clknet_leaf_52) in this layout and one far from its SRAM in the next
(clknet_6_2_0, from (27.8, 75.3) um to u_ref_bank_0's channel). Each buffer
sat in its SRAM's pin channel, so its wire loaded the branch. A limit of two
SRAMs a branch alone left 47.1 ps. With each buffer placed beside its branch
buffer as well, the skew was 36.4 ps. Global-route repair to 10 ps then gave
+56.6 ps in the final report, to 60 ps +98.5 ps and to 40 ps +105.4 ps, with
a skew of 38.3 ps at SS, and release 1.2 keeps 40 ps.

Bring-up faults. The first trials stopped where a script changed a cell or
net that the port buffers hold as dont_touch: the stitcher joining a scan_out
buffer to its chain, the axi_clk delay buffers inserted after the port
buffer's output, and the equivalence netlist removing the scan_out ports.
The stitcher now releases the buffer for the one connection, the delay
buffers are inserted ahead of the port buffer's loads, and the equivalence
netlist releases the port's net before it drops the port.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow after tree / repair
     - Setup at SS (global / final)
     - Hold at FF (global / final)
   * - 1
     - pins placed, port buffers, 90%
     - 1 / not reached
     - not reached
     - not reached
   * - 2
     - AND-OR gates padded
     - 1 / not reached
     - not reached
     - not reached
   * - 3a
     - 85%, no padding
     - 0 / 2
     - not reached
     - not reached
   * - 3b
     - 85% and padding
     - 0 / 0
     - +72.6 / not finished
     - +7.8 / not finished
   * - 4
     - pins from the 1.1 abstract
     - 0 / 0
     - +35.4 / +48.7
     - +8.1 / +8.0
   * - 5
     - repair to 80 ps
     - 0 / 0
     - +90.7 / +105.9
     - +6.4 / +5.9
   * - 6
     - output ports keep their nets
     - 1 / not reached
     - not reached
     - not reached
   * - 7
     - density 0.60
     - 0 / 0
     - +104.3 / +115.7 (skew 48.6)
     - +8.5 / +8.8
   * - 8
     - two SRAMs a branch, 10 ps on global routes
     - 0 / 0
     - +76.3 / +89.8 (skew 47.1)
     - +8.5 / +8.1
   * - 9
     - SRAM clock buffers beside the branch
     - 0 / 0
     - +36.6 / +56.6 (skew 36.4)
     - +6.6 / +6.6
   * - 10
     - 40 ps on global routes
     - 0 / 0
     - +83.1 / +105.4 (skew 38.3)
     - +7.6 / +7.3

Checks seen failing. Each new check was run once on an input that it must
reject:

- The floorplan check with the variant set on release 1.1's final layout
  fails all three limbs, for example::

    FAIL port_buffers           fill_inputs   0 of 130 ports buffered with BUFx4_ASAP7_75t_L, 130 faults: ...
    FAIL port_distance          fill_inputs   worst 87.46 um (fill_data[126]), limit 6.0 um
    FAIL pin_capacitance        fill_inputs   largest 19.66 fF at SS (fill_data[124]), 19.98 fF at FF (fill_data[124]), extracted, limit 3.0 fF
    FAIL pin_capacitance        scan_inputs   largest 9.81 fF at SS (scan_en), 10.48 fF at FF (scan_en), extracted, limit 3.0 fF

  That run still used the first distance limit of 6.0 um. The limit is now
  5.0 um, which release 1.1's AXI inputs (5.63 um) also exceed.
- The view check on release 1.1's views fails the fill inputs' hold as
  optimistic, +2.14 ps at SS and +1.97 ps at FF. Its two faulty view sets
  still fail under the one-sided rule on both releases: the view with the
  clock drivers counted into its arcs by +1.21 to +1.47 ps on release 1.2,
  which the old 3 ps rule would have passed, and the view written with both
  corners loaded on its least period (910.17 ps against 541.17 ps).
- The SRAM hold script on release 1.1's layout reads +10.2 ps at FF with
  8 ps of uncertainty (u_gather.read_address[43] into
  u_src_bank_1.u_macro/addr_in[3]) and fails. Without the margin file it also
  fails because the constraints hold the inputs to 0 ps beyond 8 ps.
- The abstract check fails against a copy of the 1.1 abstract with core_clk's
  rectangle moved by 96 nm.
- ``make check-1.0`` fails against a checksum with its first two bytes
  changed.

These trials judge the layout by the flow's own reports. The sign-off of
release 1.2 is run g2.
