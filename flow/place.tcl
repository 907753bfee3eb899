# Placement

source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl

# Read floorplan
read_db $build/floorplan/floorplan.odb
read_mode_constraints func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place globally for timing
global_placement -timing_driven -routability_driven -density $place_density \
  -routability_target_rc_metric $routability_target

# Insert the spare cells
if {$metal_fixes} {
  place_revision_ties
  insert_spares
}

# Stitch the scan chains
stitch_scan_chains $scan_chains $scan_band_height $synchronizer_first_stage

# Buffer the ports
# Release 1.2's port buffers are in place since the floorplan.
if {!$port_buffers} {
  buffer_ports
}

# Repair slew, load and fanout
# scan_en is held by case analysis, and its buffer tree is repaired too.
estimate_parasitics -placement
repair_design_all_ports

# Legalize
detailed_placement

# Repair setup on legal places
repair_timing -setup
detailed_placement
global_connect

# Check placement, grid and constraints
check_placement
check_supplies
check_constraints

# Report timing at each corner
estimate_parasitics -placement
foreach corner $corner_names {
  puts [format "Placement: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_design_area

# Count cells by threshold voltage
set vt_counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match TAPCELL* $name] && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr vt_counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $vt_counts]]
puts [format "Placement: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  {*}[lmap vt {L R SL} { expr {100.0 * [dict get $vt_counts $vt] / $cells} }]]

# Save
write_db $build/place/place.odb
write_def $build/place/place.def
