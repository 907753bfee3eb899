# Floorplan

source flow/setup.tcl
source flow/scan.tcl

# Read netlist
read_verilog $build/synth/synth.v
link_design $top
read_mode_constraints func
source $platform/setRC.tcl
check_constraints

# Measure the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Lay out the L
# Die and core are both L-shaped polygons. The core keeps its margin from the
# notch edges as from the outer edges, so rows, rails and straps end outside
# the notch and the grid builder and router see the notch as outside the die.
set grid 2.16
set notch_left [expr {$die_width - $notch_width}]
set notch_bottom [expr {$die_height - $notch_height}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_notch_left [expr {$notch_left - $core_margin}]
set core_notch_bottom [expr {$notch_bottom - $core_margin}]
set die_outline [list 0 0 $die_width 0 $die_width $notch_bottom $notch_left $notch_bottom $notch_left $die_height 0 $die_height]
set core_outline [list $core_margin $core_margin $core_right $core_margin $core_right $core_notch_bottom \
  $core_notch_left $core_notch_bottom $core_notch_left $core_top $core_margin $core_top]
set l_area [expr {($core_right - $core_margin) * ($core_top - $core_margin) - ($core_right - $core_notch_left) * ($core_top - $core_notch_bottom)}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um less the notch %.2f x %.2f um, core L %.1f um2, utilization %.1f%% over the L" \
  $cell_area $macro_area $die_width $die_height $notch_width $notch_height $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# Record the sizing for the floorplan check
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
odb::dbDoubleProperty_create $block synthesized_macro_area $macro_area

# Make die, core and rows
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
source $platform/openRoad/make_tracks.tcl

# Block the notch
# The notch lies outside the die, and is also blocked for placement and on
# every routing layer, so that no step puts anything there.
set notch_box [database_units [list $notch_left $notch_bottom $die_width $die_height]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}$notch_box
}

source flow/macros.tcl

# Cut channels into the crowded places
foreach area $crowded_areas {
  lassign $area x1 y1 x2 y2
  set channels 0
  for {set x [expr {$x1 + $crowded_channel_pitch / 2}]} {$x + $crowded_channel_width <= $x2} {set x [expr {$x + $crowded_channel_pitch}]} {
    odb::dbBlockage_create $block {*}[database_units [list $x $y1 [expr {$x + $crowded_channel_width}] $y2]]
    incr channels
  }
  puts [format "Floorplan: %d channels of %.2f um across the crowded place %s" $channels $crowded_channel_width $area]
}

# Keep the weak supply pockets free
foreach area $supply_pockets {
  odb::dbBlockage_create $block {*}[database_units $area]
  puts [format "Floorplan: supply pocket %s kept free" $area]
}

if {$relayout} {
  source flow/abstract_pins.tcl
} else {
  source flow/pins.tcl
}

# Swap in scan flops
swap_scan_flops

# Place taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Buffer the ports at their pins
if {$port_buffers} {
  source flow/port_buffers.tcl
}

source flow/pdn.tcl

# Check the grid
check_supplies

# Save
write_db $build/floorplan/floorplan.odb
write_def $build/floorplan/floorplan.def
