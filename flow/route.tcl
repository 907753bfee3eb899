# Routing

source flow/setup.tcl

# Read clock tree
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_constraints [lindex [dict get $mode_constraints func] 0]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Count the entries of a route report
proc count_violations {file} {
  set count 0
  if {[file exists $file]} {
    set report [open $file]
    foreach line [split [read $report] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $report
  }
  return $count
}

# Route globally
# The stage stops if any gcell edge is over its adjusted capacity.
proc route_globally {when} {
  global build route_iterations
  file delete $build/route/congestion.rpt
  global_route -congestion_report_file $build/route/congestion.rpt -congestion_iterations $route_iterations -verbose
  set overflow [count_violations $build/route/congestion.rpt]
  puts "Route: global route $when, $overflow gcell edges over capacity"
  if {$overflow} {
    error "global routing $when overflows on $overflow gcell edges"
  }
}
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
route_globally "after the tree"

# Repair slew, load and fanout on global routes
# Under its case analysis scan_en would keep its loads unbuffered, so the
# case is lifted while its buffer tree is repaired.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# Repair timing on global routes
add_gate_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement

# Route globally again
# Repair adds about a thousand hold buffers, after which an incremental route
# left a few gcells of the model unit over capacity, so the whole design is
# routed again.
route_globally "after repair"
global_connect

# Report timing on global routes
estimate_parasitics -global_routing
foreach corner $corner_names {
  puts [format "Route: global, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Route in detail
file delete $build/route/drc.rpt
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1

# Count the router's violations
set violations [count_violations $build/route/drc.rpt]
puts "Route: detailed route with $violations violations"

# Check antennas
check_antennas -report_file $build/route/antenna.rpt

# Save
write_db $build/route/route.odb
write_def $build/route/route.def
if {$violations} {
  error "detailed routing left $violations violations"
}
