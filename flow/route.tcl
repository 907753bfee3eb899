# Routing

source flow/setup.tcl

# Read clock tree
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
check_sram_hold_uncertainty Route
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

# Fill the free sites with decap cells
# Temporary blockages keep the sites beside the spare groups and the clock
# trunk buffers for plain fill, which finish adds. Gaps narrower than the
# smallest decap, or of an odd number of sites, which no decap fits, take
# fill cells here.
if {$metal_fixes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      set grown [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] sign {-1 -1 1 1} {
        expr {$value + $sign * round($spare_free_margin * $dbu)}
      }]
      if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x1 y1 x2 y2
        set grown [list [expr {min($x1, [lindex $grown 0])}] [expr {min($y1, [lindex $grown 1])}] \
          [expr {max($x2, [lindex $grown 2])}] [expr {max($y2, [lindex $grown 3])}]]
      }
      dict set boxes $group $grown
    }
  }
  set trunks 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    set drives_buffer 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set drives_buffer 1
      }
    }
    if {!$drives_buffer} continue
    set box [$inst getBBox]
    dict set boxes trunk_$trunks [list [expr {[$box xMin] - round($trunk_free_margin * $dbu)}] [$box yMin] \
      [expr {[$box xMax] + round($trunk_free_margin * $dbu)}] [$box yMax]]
    incr trunks
  }
  set kept {}
  dict for {name box} $boxes {
    lappend kept [odb::dbBlockage_create $block {*}$box]
  }
  filler_placement [concat $decap_cells $fill_cells]
  foreach blockage $kept {
    odb::dbBlockage_destroy $blockage
  }
  set decaps 0
  set decap_area 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $decap_cells [[$inst getMaster] getName]] >= 0} {
      incr decaps
      incr decap_area [[$inst getMaster] getWidth]
    }
  }
  global_connect
  puts [format "Route: %d decap cells over %.1f um of rows, sites kept free beside %d spare groups and %d clock trunk buffers" \
    $decaps [expr {double($decap_area) / $dbu}] [expr {[dict size $boxes] - $trunks}] $trunks]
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
