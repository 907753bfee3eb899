# Timing ECO on the routed layout

source flow/setup.tcl

# Read the final layout and its parasitics
read_db $build/final/final.odb
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
foreach corner $corner_names {
  read_spef -corner $corner $build/final/final.spef
}
foreach corner $corner_names {
  puts [format "ECO: before, %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Record every cell's place and master
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on extracted parasitics
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

# Drop the wires of nets whose pins moved
# The router keeps a net's old wires unless they are taken away, so every
# net on a new, moved or resized cell is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

# Route the changes in detail
file mkdir $build/eco
file delete $build/eco/drc.rpt
detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
set violations 0
if {[file exists $build/eco/drc.rpt]} {
  set report [open $build/eco/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "ECO: detailed route with $violations violations"

# Fill and save
filler_placement $fill_cells
global_connect
check_placement
write_db $build/eco/eco.odb
write_def $build/eco/eco.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $build/eco/eco.v

# Report timing on new parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/eco.spef
foreach corner $corner_names {
  read_spef -corner $corner $build/eco/eco.spef
}
foreach corner $corner_names {
  puts [format "ECO: after, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
if {$violations} {
  error "the ECO's detailed route left $violations violations"
}
