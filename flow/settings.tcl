# Layout settings

# Design
set top $::env(DESIGN_TOP)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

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
set pin_layer_left M4
set pin_layer_bottom M5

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

# Routing layers
# M1 carries the cell pins and rails, so signal routes start on M2.
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
# Cells in congested areas are swollen until the routes there need at most
# nine tenths of the tracks. The filter pairs fill the waist of the L, and at
# the placer's default of the full share global routing overflowed there.
set place_density 0.62
set routability_target 0.9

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
set clock_delay_buffer BUFx2_ASAP7_75t_L
set balance_corner fast
set balance_tolerance 4

# Timing repair
# Every SRAM input asks 50 ps of hold in its own view; the margin comes on
# top of that and of every other hold check.
set setup_margin 10
set hold_margin 10
set route_hold_margin 5
set slew_margin 10

# Routing
# Global routing keeps a share of each layer's tracks free for the detailed
# router: a tenth on the horizontal layers and a twentieth on the vertical
# ones, which carry twice their wire in the filter pairs and the model unit.
# With the kit's usual quarter thousands of gcells there overflow.
set route_adjustments {M2 0.10 M3 0.05 M4 0.10 M5 0.05 M6 0.10 M7 0.05}
set route_iterations 100
set route_bottom_layer M2
set route_top_layer M7

# Fill
# A gap takes fill of the threshold voltage of the cells beside it.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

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
