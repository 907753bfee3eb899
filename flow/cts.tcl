# Clock tree and timing repair

source flow/setup.tcl
source flow/spares.tcl

# Read placement
read_db $build/place/place.odb
read_mode_constraints func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check constraints before the tree
# Once the port budgets count from a register of the tree, the router counts
# input ports that drive nothing (unused AXI address and data bits) as open
# endpoints, so the check runs on the constraints as placement read them.
check_constraints

# Open the pin channels
# The channels between facing SRAMs carry a partial blockage that the placer
# takes as full, so they hold no logic yet. Made soft, they take the SRAM
# clock buffers and the hold buffers of the SRAM inputs, which belong beside
# the pins. A soft blockage has no density, since DEF allows only one of the
# two.
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    $blockage setSoft
    $blockage setMaxDensity 0
  }
}

# Estimate clock wires on M5
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a branch of their own, clocked well
# before or after the registers. Each SRAM joins the register tree once it is
# built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_pins $pin
  }
}

# Build the trees
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# Find the ungated leaf buffers of a clock
# A leaf buffer drives registers and reaches the port through tree buffers
# alone, so a sink fed from its branch is never gated.
proc ungated_leaf_buffers {port} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        incr registers
      }
    }
    if {$registers && $driver ne ""} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Hang each SRAM on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, in the pin
# channel, fed from the branch one level above the nearest register leaf, so
# that it takes the place of a leaf buffer and is clocked as the registers
# around it are, with at most srams_per_branch SRAMs on one branch.
set leaf_buffers [ungated_leaf_buffers core_clk]
set srams_on_feed {}
foreach pin $sram_pins {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set candidates {}
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    lappend candidates [list [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}] $buffer]
  }
  set feed ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set nearest [lindex $candidate 1]
    set branch [[$nearest findITerm A] getNet]
    foreach iterm [$branch getITerms] {
      if {[$iterm isOutputSignal]} {
        set branch_buffer [$iterm getInst]
        set feed [[$branch_buffer findITerm A] getNet]
      }
    }
    if {![dict exists $srams_on_feed [$feed getName]] || [dict get $srams_on_feed [$feed getName]] < $srams_per_branch} {
      break
    }
  }
  dict incr srams_on_feed [$feed getName]
  $pin connect $feed

  # Place the buffer in the channel that the pins face
  # In release 1.2 it sits beside the branch buffer instead, so that the wire
  # to the SRAM hangs on its own output and not on the branch above the
  # leaves, which it made the latest of the tree.
  set box [$sram getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x > $center} {
    set buffer_x [expr {double([$box xMax]) / $dbu + $macro_halo + 0.5}]
  } else {
    set buffer_x [expr {double([$box xMin]) / $dbu - $macro_halo - 1.0}]
  }
  set buffer_y [expr {min(double($y) / $dbu, double([[$block getCoreArea] yMax]) / $dbu - 1.0)}]
  if {$sram_buffer_at_branch} {
    lassign [$branch_buffer getLocation] branch_x branch_y
    set buffer_x [expr {double($branch_x) / $dbu + 0.5}]
    set buffer_y [expr {double($branch_y) / $dbu}]
  }
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$sram getName]/clk] \
    -location [list $buffer_x $buffer_y] -buffer_name clkbuf_sram -net_name clknet_sram
  puts [format "Clock tree: %s clocked from %s, one level above %s" [$sram getName] [$feed getName] [$nearest getName]]
}

# Balance axi_clk to core_clk
# The two trees share no buffer, so every crossing sees their whole
# difference. Delay buffers at the axi_clk root bring its mean register
# arrival to that of core_clk at the balance corners.
estimate_parasitics -placement
set ::clock_tree_built 1
set core_arrival 0.0
foreach corner $balance_corners {
  set core_arrival [expr {$core_arrival + [mean_clock_arrival core_clk $corner] / [llength $balance_corners]}]
}
# The delay buffers go beside the clock pin, or beside its port buffer,
# whose loads they then take over.
if {$port_buffers} {
  set axi_box [[$block findInst [port_buffer_name axi_clk]] getBBox]
  set delay_location [list [expr {double([$axi_box xMax]) / $dbu + 0.5}] [expr {double([$axi_box yMin]) / $dbu}]]
} else {
  set axi_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
  set delay_location [list [expr {double([$axi_box xMax]) / $dbu + 1.0}] [expr {double([$axi_box yMin]) / $dbu}]]
  set axi_target [list -net [get_nets -of_objects [get_ports axi_clk]]]
}
set delays 0
while {1} {
  set gap $core_arrival
  foreach corner $balance_corners {
    set gap [expr {$gap - [mean_clock_arrival axi_clk $corner] / [llength $balance_corners]}]
  }
  if {$gap < $balance_tolerance} break
  if {$port_buffers} {
    set axi_net [[[$block findInst [port_buffer_name axi_clk]] findITerm Y] getNet]
    set loads {}
    foreach iterm [$axi_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set axi_target [list -load_pins [get_pins $loads]]
  }
  insert_buffer -buffer_cell $clock_delay_buffer {*}$axi_target \
    -location $delay_location -buffer_name clkbuf_axi_delay -net_name clknet_axi_delay
  estimate_parasitics -placement
  incr delays
}
puts [format "Clock tree: %d delay buffers on axi_clk, %.1f ps from core_clk over the %s corners" $delays $gap [join $balance_corners " and "]]

# Repair clock nets and legalize
repair_clock_nets
detailed_placement
if {$metal_fixes} {
  hold_spares
}

# Time ports from the tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
read_mode_constraints func
set_propagated_clock [all_clocks]
check_sram_hold_uncertainty "Clock tree"
estimate_parasitics -placement

# Report the trees
foreach corner $corner_names {
  foreach clock {core_clk axi_clk} {
    puts [format "Clock tree: %s at the %s corner, mean register arrival %.1f ps" $clock $corner \
      [mean_clock_arrival $clock $corner]]
  }
  report_clock_skew -corner $corner
  report_clock_latency -corner $corner
}

# Repair slew, load and fanout
# Under its case analysis scan_en would keep its loads unbuffered, so the
# case is lifted while its buffer tree is repaired.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# Repair setup and hold
add_gate_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# Check placement and grid
check_placement
check_supplies

# Report timing at each corner
estimate_parasitics -placement
foreach corner $corner_names {
  puts [format "Clock tree: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_design_area

# Save
write_db $build/cts/cts.odb
write_def $build/cts/cts.def
