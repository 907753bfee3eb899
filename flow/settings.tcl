# Layout settings

# Design
set top $::env(DESIGN_TOP)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

# Release variant
# Release 1.0 leaves LAYOUT_VARIANT empty. Release 1.2 buffers every port at
# its pin and adds the SRAM hold margin. Release 2.0, the 1.2 GHz grade, is
# laid out as release 1.2 is, at a core_clk period of 833 ps. Release 1.3 is
# release 1.2's layout with spare cells, the revision byte's tie cells and
# decap cells.
set layout_variant [expr {[info exists ::env(LAYOUT_VARIANT)] ? $::env(LAYOUT_VARIANT) : ""}]
if {$layout_variant ni {"" 1.2 1.3 2.0}} {
  error "unknown layout variant '$layout_variant'"
}
set relayout [expr {$layout_variant in {1.2 1.3 2.0}}]
set metal_fixes [expr {$layout_variant eq "1.3"}]
set port_buffers $relayout

# Constraints by mode
# The SRAM hold margin is a file of its own, read after the mode's file.
set mode_constraints {func constraints/func.sdc shift constraints/shift.sdc}
if {$layout_variant eq "2.0"} {
  set mode_constraints {func constraints/func_1200.sdc shift constraints/shift_1200.sdc}
}
if {$relayout} {
  dict append mode_constraints func " constraints/sram_hold.sdc"
  dict append mode_constraints shift " constraints/sram_hold.sdc"
}

# SRAM clock pins' hold uncertainty
# Every stage that repairs or reports timing reads it back, so a stage that
# reads only part of the mode's list fails. It is the clock's 8 ps, plus the
# SRAM hold margin's 15 ps where the list holds that file.
set sram_hold_uncertainty [expr {$relayout ? 23.0 : 8.0}]

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { subst {$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef} }]
set macro_lef $platform/lef/fakeram_256x64.lef
set macro_lib $platform/lib/NLDM/fakeram_256x64.lib
set site asap7sc7p5t

# Cells left out
# As in synthesis: DFFHQx4 has no scan twin, only scan flops and the RTL's
# clock gates are kept, and the weakest drives crowd the routes.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*}

# Timing corners
# Flops come from the LVT library alone, as in synthesis.
set corner_names {slow fast}
set corner_tags {slow SS fast FF}

# Floorplan
# The outline was fixed at RTL freeze from the synthesized area, at 53%
# utilization over the L. The notch takes the top-right corner of the die.
set die_width 190.08
set die_height 146.88
set notch_width 75.60
set notch_height 51.84
set core_margin 2.16

# Macros
set macro_halo 2.16
set bank_channel 10.0
set left_keepout 12.0
set bank_pair_gap 4.32

# Pins
# Release 1.2 takes every pin from release 1.1's abstract, and releases 2.0
# and 1.3 from release 1.2's, which is the same file.
set pin_layer_left M4
set pin_layer_bottom M5
set frozen_abstract [expr {$layout_variant in {2.0 1.3} ? "views/1.2/ashtarak_gme.lef" : "views/1.1/ashtarak_gme.lef"}]

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.288
set m7_spacing 0.192
set m7_pitch 10.8
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 21.6
set sram_strap_width 0.12
set sram_strap_pitch 2.16

# Taps
set tap_distance 25

# Port buffers
# Each port's buffer sits in the rows next to its pin, within the distance
# that keeps the pin at 3.0 fF.
set port_buffer_cell BUFx4_ASAP7_75t_L
set port_buffer_distance 5.0
set port_buffer_row_search 6
set unread_inputs {axi_awaddr[0] axi_awaddr[1] axi_araddr[0] axi_araddr[1]
  axi_wdata[26] axi_wdata[27] axi_wdata[28] axi_wdata[29] axi_wdata[30] axi_wdata[31]}

# Routing layers
# M1 carries the cell pins and rails, so signal routes start on M2.
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
# Cells in congested areas are swollen until the routes there need at most
# nine tenths of the tracks. The filter pairs fill the waist of the L, and at
# the placer's default of the full share global routing overflowed there.
# Release 1.2, with its port buffers and the REJECTS counter, overflowed one
# gcell edge in the waist at nine tenths and a density of 0.62, and routes
# clean at 85% and 0.60. Release 1.3, with its spare groups, takes 0.58 (see
# the layer reserves below).
set place_density [expr {$layout_variant eq "1.3" ? 0.58 : $relayout ? 0.60 : 0.62}]
set routability_target [expr {$relayout ? 0.85 : 0.9}]

# Crowded places
# Each box, in um, is crossed by upright placement channels of the width and
# pitch below, kept free of cells up to the fill, so that the placer spreads
# the cells there and the routes across the box find free tracks over the
# channels. Release 2.0's layouts overflowed gcell edges after the tree at
# (91.2, 61.6), (90.1, 50.2) and (41 to 52, 50 to 54) um, in the waist of the
# L where the window rows to pair 1 and the source banks' wires to the left
# arm cross, and the router put its tightest places in the same band, down to
# 38 um. The band stops one channel short of the source banks' row ends, whose
# end caps a channel must not cover.
set crowded_areas {}
if {$layout_variant in {2.0 1.3}} {
  set crowded_areas {{32.4 36.72 110.16 68.04}}
}
set crowded_channel_width 0.54
set crowded_channel_pitch 5.4

# Weak supply pockets
# Each box, in um, is kept free of cells up to the fill. The rows between
# reference bank R3's halo and the notch are 5.9 um long, and their nearest
# M5 straps fall in the halo on one side, so a cell at their left end sat
# 5.2 um of M1 and M2 rail from its strap. In release 2.0's first sign-off a
# clock buffer there read 2.83% of drop on VSS (limit 2%). The box ends beside
# the rows' end caps.
set supply_pockets {}
if {$layout_variant eq "2.0"} {
  set supply_pockets {{106.434 95.04 108.594 144.72}}
}

# Added straps
# Each box, in um, gets a copy of every M5 strap in it, with the vias that
# join it to the rails and to M6, moved along the rows by the shift, in um,
# which must keep the vias on the M3 and M5 tracks' grid. In release 2.0's
# first sign-off with the pocket, the cells in the rows beside the notch read
# up to 2.4 mV more than those beside the rows' one M5 pair, at their right
# end. The copy puts a second pair in the pocket, so that no cell there lies
# farther than 1.5 um from a strap.
set added_straps {}
if {$layout_variant eq "2.0"} {
  set added_straps {{106.434 95.04 112.32 144.72 -3.024}}
}

# Spare cells
# Release 1.3 places groups of unused cells for metal-only fixes after
# global placement. A group at each control unit's registers takes an 8-bit
# counter with its enable (eight flops, a clock gate, four XOR2 and the gates
# around them), and smaller groups cover the rest of the L, until every
# register lies within the cover radius of a group's site. An 8-bit
# increment with a clear and an enable takes 8 XOR2, 12 NOR2 and 8 INV
# beside the other gates, since the flops give QN alone. The register file's
# group is clocked from axi_clk, as its registers are. The radius leaves
# 4 um of the plan's 30 um for legalization and the group's own extent.
set spare_pattern spare_*
set spare_group_clocks {regs axi_clk}
set spare_control_units {
  model u_model.* refine u_refine.* regs u_regs.* fill u_fill.* result u_result.*
}
set spare_masters {
  sdff SDFHx1_ASAP7_75t_L gate ICGx1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R inv INVx1_ASAP7_75t_R
  buf2 BUFx2_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R mux2 AO22x1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R
  tie TIELOx1_ASAP7_75t_R
}
set spare_control_kinds {sdff 8 gate 1 xor2 8 nand2 4 nor2 12 inv 8 buf2 2 buf4 2 aoi22 2 oai22 2 mux2 2 tiehi 1}
set spare_datapath_kinds {sdff 1 xor2 1 nand2 2 nor2 2 inv 2 buf2 1 buf4 1 aoi22 1 oai22 1 mux2 1 tiehi 1}
set spare_cover_radius 26.0
set spare_max_distance 30.0
set spare_group_radius 8.0
set spare_candidate_pitch 2.7
set spare_block_width 2.7
set spare_tie_loads 24
set spare_keepout [expr {$macro_halo + 1.35 + 0.27}]
set spare_edge_margin 6.5

# Revision ties
# The scan step removes tie cells left without a load, which would take the
# idle tie of every revision bit, so it keeps these by name.
set kept_ties {*u_revision.*}

# Pin-dense cells
# The AND-OR gates with eight or nine inputs crowd M2 with pins. In release
# 1.2 the ring slots' OA332 gates left an M2 gcell edge over capacity at
# global route, so there they keep one free site on each side. Release 2.0's
# trial at 833 ps overflowed one edge with the padding and none without it,
# so it pads nothing.
set padded_cells {}
if {$layout_variant in {1.2 1.3}} {
  set padded_cells {*332x*_ASAP7_75t_* *333x*_ASAP7_75t_*}
}

# Scan chains
# A chain may not end on the first stage of a reset synchronizer.
set scan_chains 16
set scan_band_height 10.8
set synchronizer_first_stage *first_stage*

# Clock tree
# Clock wires are estimated as M5, where the tree runs, and not with the
# kit's default clock wire, which has nearly three times M5's resistance.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 20
set clock_max_slew 55
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_buffer_at_branch $relayout
# A branch takes at most two SRAMs, because in release 1.2 a third SRAM's
# buffer and wire on one branch made its leaves the latest of the tree.
set srams_per_branch 2
set clock_delay_buffer BUFx2_ASAP7_75t_L
# Delay buffers go in while axi_clk's mean register arrival, averaged over
# the balance corners, is at least the tolerance, in ps, ahead of core_clk's.
# In release 2.0's first sign-off the loop stopped with axi_clk 2.7 ps late on
# placement estimates, and the routed tree had it 9.6 ps late at FF and at
# 302.8 ps at SS, over the clock plan's 300 ps, so release 2.0 stops one
# buffer sooner. Each delay buffer adds about 18 ps at SS and 10 ps at FF. In
# release 1.4.1's first layout the loop balanced FF alone, and the routed
# axi_clk tree came 46.1 ps after core_clk's at SS, over the clock plan's
# 40 ps, and 10 to 17 ps later against core_clk than its estimate. Release
# 1.3's recipe therefore balances the mean of both corners and stops 15 ps
# short.
set balance_corners fast
set balance_tolerance 4
if {$layout_variant eq "2.0"} {
  set balance_tolerance 12
}
if {$layout_variant eq "1.3"} {
  set balance_corners {slow fast}
  set balance_tolerance 15
}

# Clock skew ECO
# Release 1.3 trims core_clk's skew on the routed layout's extracted
# parasitics (flow/clock_skew.tcl). In run x2 the tree came out of the builder
# at 25.9 ps on placement estimates and was routed at 50.2 ps at SS, over the
# clock plan's 40 ps: the registers near the core_clk port, on the left edge,
# came about 10 ps later than their estimates, and those on the right arm
# about 3 ps earlier. Bounding the builder's skew at 32 ps built a
# tree of 27.2 ps with a routing reserve of 22.7 ps, no better, and global
# routing overflowed. The stage swaps the threshold voltage of clock buffers
# to bring every register into a window of skew_target at skew_corner, and
# undoes a swap that takes setup at SS below skew_setup_guard or hold at FF
# below skew_hold_guard (or below the slack before, where that is lower). The
# hold guard comes on top of the 8 ps of hold uncertainty; in run x2 the
# flow's FF hold (+7.5 ps) was within 0.1 ps of the sign-off's.
set skew_eco [expr {$layout_variant eq "1.3"}]
set skew_corner slow
set skew_target 32
set skew_rounds 6
set skew_setup_guard 30
set skew_hold_guard 2

# Timing repair
# Every SRAM input asks 50 ps of hold in its own view; the margin comes on
# top of that and of every other hold check. In release 1.2 the filter
# pairs' adder rows came out of global routing at +35 ps with a 10 ps setup
# margin, against +93 ps in release 1.0, so its repair after the tree works
# to 80 ps. On global routes it works to 40 ps: at 80 ps it resized 7,558
# cells there and overflowed three gcell edges, and at 10 ps the final
# report read +56.6 ps.
set setup_margin [expr {$relayout ? 80 : 10}]
set route_setup_margin [expr {$relayout ? 40 : 10}]
# Release 2.0's clock gates sit early in the tree, and its timing view read
# the worst of them, res_ready into the result register's gate, 6.8 ps more
# pessimistic than the block. Its repair gives every clock gate's enable 20 ps
# beyond the setup margin, so that a flop and not a gate sets each port
# group's slack.
set gate_setup_margin [expr {$layout_variant eq "2.0" ? 20 : 0}]
set hold_margin 10
set route_hold_margin 5
set slew_margin 10

# Routing
# Global routing keeps a share of each layer's tracks free for the detailed
# router: a tenth on the horizontal layers and a twentieth on the vertical
# ones, which carry twice their wire in the filter pairs and the model unit.
# With the kit's usual quarter thousands of gcells there overflow.
set route_adjustments {M2 0.10 M3 0.05 M4 0.10 M5 0.05 M6 0.10 M7 0.05}
# Releases 2.0 and 1.3 keep a twentieth on every layer. Release 2.0's global routes met the
# horizontal layers' tenth one gcell edge short after the tree at (91.2,
# 61.6), (105.5, 56.4) and (14.3, 68.4) um, from one layout to the next, and
# a wider band of channels did not clear them, while detailed routing has
# ended with 0 violations on every 2.0 layout.
# Release 1.3's first layout, with the spare groups, overflowed two vertical
# gcell edges by one track after the tree at (52.1, 53.9) and (24.8, 59.0) um,
# in the waist. With 2.0's twentieth on every layer it routed clean, as it did
# with M3 alone at zero, and a placement density of 0.58 still overflowed.
# With the larger control groups, 2.0's twentieth left two vertical edges at
# (57.3, 53.6) um one track short, and with M3 at zero as well two at
# (60.7, 54.2) um after repair, all in the band where release 2.0 needed its
# placement channels. Release 1.3 takes the channels and 2.0's twentieth on
# every layer, which still left one vertical edge at (68.1, 48.7) um one
# track short at a placement density of 0.60; at 0.58 (place_density) it
# routed clean.
if {$layout_variant in {2.0 1.3}} {
  set route_adjustments {M2 0.05 M3 0.05 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
}

set route_iterations 100
set route_bottom_layer M2
set route_top_layer M7

# Fill
# A gap takes fill of the threshold voltage of the cells beside it.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Decap cells
# Release 1.3 fills the free sites with decap cells before detailed routing,
# of the threshold voltage of the cells beside them, as fill.
# Each spare group's box, grown by the margin, and the row of every trunk
# buffer of the clock trees, for the margin on either side, keep plain fill,
# which a metal-only change can take out for a cell.
set decap_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
}
set spare_free_margin 2.16
set trunk_free_margin 2.16

# Views
# Each timing view is written in a session with its own corner alone,
# because with both corners loaded the fast view takes the slow corner's
# clock-to-output. The abstract is written once, with the slow view.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner_names [list $::env(VIEW_CORNER)]
  set corner_tags [list $::env(VIEW_CORNER) [dict get $corner_tags $::env(VIEW_CORNER)]]
}
set abstract_corner slow
set supply_pin_layer M9
set supply_pins {VDD POWER VSS GROUND}

# ECO
# A timing ECO on the routed layout repairs with extracted parasitics, so it
# keeps only small margins.
set eco_setup_margin 5
set eco_hold_margin 3
