# Release 1.1 functional ECO

source flow/setup.tcl
source flow/scan.tcl
source $::env(PATCH_CELLS)

# Read the routed 1.0 block
read_db $::env(START_DB)
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Record every start cell
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient]]
}
set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
puts "ECO: start block has [dict size $start_cells] cells and [dict size $start_pins] nets"

# Escape brackets as the block's own names are
proc escaped {name} {
  return [string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the block"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pin $name/$pin is not connected"
  }
  return $net
}

# Take a port's net behind its port buffer
# Each input port drives one buffer and each output port is driven by one, so
# new loads join the buffered side and the port's own load stays as it was.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      if {[$bterm getIoType] eq "INPUT"} {
        return [[$inst findITerm Y] getNet]
      }
      return [[$inst findITerm A] getNet]
    }
  }
  error "port $name has no port buffer of its own"
}

# Clock and scan enable of the new counter
# The new clock gate hangs on the leaf net of counter 3's gate and the new
# flops take the scan enable of counter 3's flops, so that the new branch
# matches its neighbour's insertion delay.
set twin_gate [find_inst {u_regs.g_counter[3].u_gate.u_cell}]
set gate_clock [[$twin_gate findITerm CLK] getNet]
set flop_scan_enable [pin_net {u_regs.g_counter[3].low[0]$_DFF_P_} SE]
set gate_scan_enable [[$twin_gate findITerm SE] getNet]

# Resolve the nets of the start block
# Every pin: and port: net is looked up before any pin moves.
proc resolve {spec cell pin} {
  global gate_clock flop_scan_enable gate_scan_enable patch_registers
  set kind [lindex [split $spec :] 0]
  set name [string range $spec [expr {[string length $kind] + 1}] end]
  switch $kind {
    new {
      return [list new $name]
    }
    pin {
      set slash [string last / $name]
      set inst_name [string range $name 0 [expr {$slash - 1}]]
      set pin_name [string range $name [expr {$slash + 1}] end]
      if {$inst_name in $patch_registers} {
        return [list later $inst_name $pin_name]
      }
      return [list net [pin_net $inst_name $pin_name]]
    }
    port {
      if {$name eq "core_clk"} {
        return [list net $gate_clock]
      }
      if {$name eq "scan_en"} {
        if {[string match ICG* [dict get $::cell_masters [escaped $cell]]]} {
          return [list net $gate_scan_enable]
        }
        return [list net $flop_scan_enable]
      }
      return [list net [port_net $name]]
    }
  }
  error "bad net $spec on $cell/$pin"
}

set cell_masters {}
foreach entry $patch_cells {
  lassign $entry name master
  if {[string match ICG* $master]} {
    set master [[$twin_gate getMaster] getName]
  }
  dict set cell_masters [escaped $name] $master
}
set resolved {}
foreach entry $patch_pins {
  lassign $entry cell pin spec
  lappend resolved [list $cell $pin [resolve $spec $cell $pin]]
}
set moves {}
foreach entry $patch_moves {
  lassign $entry cell pin spec
  find_inst $cell
  lappend moves [list $cell $pin [resolve $spec $cell $pin]]
}

# Route the edits incrementally
global_route -start_incremental

# Make the nets and cells
foreach name $patch_nets {
  set name [escaped $name]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the block"
  }
  odb::dbNet_create $block $name
}
dict for {name master} $cell_masters {
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name is already in the block"
  }
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no master $master"
  }
  odb::dbInst_create $block $cell_master $name
}
puts "ECO: [dict size $cell_masters] cells and [llength $patch_nets] nets made"

# Connect the patch
proc connect_pin {cell pin net} {
  set iterm [[find_inst $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell $cell has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
proc net_of {target} {
  switch [lindex $target 0] {
    new { return [[ord::get_db_block] findNet [escaped [lindex $target 1]]] }
    net { return [lindex $target 1] }
    later { return [pin_net [lindex $target 1] [lindex $target 2]] }
  }
}
foreach pass {first later} {
  foreach entry $resolved {
    lassign $entry cell pin target
    if {($pass eq "later") != ([lindex $target 0] eq "later")} continue
    connect_pin $cell $pin [net_of $target]
  }
}
foreach entry $moves {
  lassign $entry cell pin target
  connect_pin $cell $pin [net_of $target]
}
foreach name $patch_registers {
  set inst [find_inst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    connect_pin $name SE $flop_scan_enable
  }
}
puts "ECO: [llength $resolved] pins connected, [llength $moves] pins moved"

# Join the supplies
global_connect

# Buffer the gated clock as counter 3's is
# Counter 3's gate drives one leaf buffer for each half of the counter.
set gated_clock [[[find_inst {u_regs.g_counter[4].u_gate.u_cell}] findITerm GCLK] getNet]
foreach half {low high} {
  set kind [expr {$half eq "low" ? "DFF_P" : "DFFE_PP"}]
  set twin_net [pin_net "u_regs.g_counter\[3\].${half}\[0\]\$_${kind}_" CLK]
  set twin_buffer ""
  foreach iterm [$twin_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set twin_buffer [$iterm getInst]
    }
  }
  if {$twin_buffer eq ""} {
    error "counter 3's $half half has no leaf buffer"
  }
  set leaf_net [odb::dbNet_create $block "clknet_eco_rejects_$half"]
  $leaf_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [$twin_buffer getMaster] "clkbuf_eco_rejects_$half"]
  [$buffer findITerm A] connect $gated_clock
  [$buffer findITerm Y] connect $leaf_net
  dict set cell_masters "clkbuf_eco_rejects_$half" [[$twin_buffer getMaster] getName]
  foreach name $patch_registers {
    if {[string match "*.${half}\\\[*" $name]} {
      connect_pin $name CLK $leaf_net
    }
  }
}
$gated_clock setSigType CLOCK
global_connect

# Place the new cells near their twins
# The new counter is built as counter 3 is, so each new flop, the clock gate
# and the leaf buffers start at their twin's place in counter 3. Every other
# new cell starts at the mean of the cells it connects to, over a few rounds.
# Start cells are locked while the new ones are legalized into free sites,
# then set back as they were.
set positions {}
set fixed {}
foreach name [dict keys $cell_masters] {
  set twin [string map {{g_counter\[4\]} {g_counter\[3\]}} $name]
  if {[regexp {^clkbuf_eco_rejects_(low|high)$} $name -> half]} {
    set twin [[[[find_inst "u_regs.g_counter\[3\].${half}\[0\]\$_[expr {$half eq "low" ? "DFF_P" : "DFFE_PP"}]_"] findITerm CLK] getNet] getName]
    set twin_inst ""
    foreach iterm [[$block findNet $twin] getITerms] {
      if {[$iterm isOutputSignal]} {
        set twin_inst [$iterm getInst]
      }
    }
    dict set positions $name [$twin_inst getLocation]
    dict set fixed $name 1
  } elseif {$twin ne $name && [$block findInst $twin] ne "NULL"} {
    dict set positions $name [[$block findInst $twin] getLocation]
    dict set fixed $name 1
  } elseif {[string match eco_read_patch.* $name]} {
    dict set positions $name [[find_inst {u_axi.axi_rdata[16]$_DFFE_PP_}] getLocation]
  } else {
    dict set positions $name [[find_inst {u_regs.g_counter[3].u_gate.u_cell}] getLocation]
  }
}
puts "ECO: [dict size $fixed] new cells start at their twin's place"
for {set round 0} {$round < 20} {incr round} {
  set next $positions
  foreach name [dict keys $cell_masters] {
    if {[dict exists $fixed $name]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[find_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} continue
        if {[dict exists $positions $other_name]} {
          lassign [dict get $positions $other_name] x y
        } else {
          lassign [[$other getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
  set positions $next
}
dict for {name location} $positions {
  set inst [find_inst $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
  }
}
check_placement

# Count what moved
set moved 0
set displacement 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    if {[$inst getLocation] ne [lindex [dict get $start_cells $name] 0]} {
      incr moved
    }
  } else {
    lassign [dict get $positions $name] x y
    lassign [$inst getLocation] new_x new_y
    set displacement [expr {max($displacement, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
  }
}
puts [format "ECO: %d new cells placed, largest legalizing move %.1f um, %d start cells moved" \
  [dict size $cell_masters] $displacement $moved]
if {$moved} {
  error "$moved start cells moved"
}

# Stitch the new flops into the nearest chains
# Each half goes in ahead of the core_clk flop nearest to it, in the order of
# a walk along the rows.
foreach half {low high} {
  set flops {}
  set sum_x 0
  set sum_y 0
  foreach name $patch_registers {
    if {![string match "*.${half}\\\[*" $name]} continue
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set band [expr {$y / round($scan_band_height * $dbu)}]
    lappend flops [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $flops]}]
  set center_y [expr {$sum_y / [llength $flops]}]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]

  set nearest ""
  set best 0
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne "core_clk"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set previous [[$nearest findITerm SI] getNet]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  connect_pin [$nearest getName] SI $previous
  puts [format "ECO: %s half stitched ahead of %s, %.1f um from the half's centre" $half [$nearest getName] [expr {$best / double($dbu)}]]
}

# Report every chain
# A chain is followed from its scan_in port through SI pins, across any
# buffer or inverter on the way, to the buffer of its scan_out port.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        foreach bterm [$output getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            lappend found [list out [$bterm getName]]
          }
        }
        lappend nets $output
      }
    }
  }
  return $found
}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set first ""
  set last ""
  set end ""
  while {$end eq ""} {
    set steps [next_in_chain $net]
    set flops [lsearch -all -inline -index 0 $steps flop]
    set outs [lsearch -all -inline -index 0 $steps out]
    if {[llength $outs] == 1 && [llength $flops] == 0} {
      set end [lindex $outs 0 1]
      break
    }
    if {[llength $flops] != 1} {
      set loads [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] }]
      error "scan chain $chain forks or stops after $length flops, at [$net getName]: $steps; pins $loads"
    }
    set inst [lindex $flops 0 1]
    if {$first eq ""} {
      set first $inst
      set clock [clock_port [[$inst findITerm CLK] getNet]]
    }
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    error "scan chain $chain ends on $end"
  }
  puts "Scan chain $chain: $clock, $length flops, from [$first getName] to [$last getName]"
  incr chained $length
}
puts "ECO: $chained flops in $scan_chains chains"

# Route the new nets globally
global_route -end_incremental
estimate_parasitics -global_routing
proc report_slack {when} {
  foreach corner $::corner_names {
    puts [format "ECO: %s, %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $when $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_slack "global route"

# Size the new leaf buffers to the tree
# The new leaf nets carry more wire than counter 3's, so the twins' masters
# leave the new flops late, at the top of the tree's spread. Each new leaf
# buffer takes the clock buffer whose flops' mean latency at SS comes nearest
# to the mean latency of every core_clk flop.
proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene slow $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no core_clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}
set tree_latency [mean_latency [all_registers -rise_clock core_clk -edge_triggered -clock_pins]]
foreach half {low high} {
  set buffer [find_inst clkbuf_eco_rejects_$half]
  set best ""
  foreach master $clock_buffers {
    $buffer swapMaster [$db findMaster $master]
    estimate_parasitics -global_routing
    set latency [mean_latency [get_pins "u_regs.g_counter\\\[4\\\].$half*/CLK"]]
    puts [format "ECO: %s half with %s, mean latency %.1f ps at SS, tree's %.1f ps" $half $master $latency $tree_latency]
    if {$best eq "" || abs($latency - $tree_latency) < $best_gap} {
      set best $master
      set best_gap [expr {abs($latency - $tree_latency)}]
    }
  }
  $buffer swapMaster [$db findMaster $best]
  dict set cell_masters clkbuf_eco_rejects_$half $best
  puts "ECO: $half half's leaf buffer is $best"
}
estimate_parasitics -global_routing

# Repair the new paths
# Start cells, and nets that reach no new cell, are held as they are, so the
# repair can only size and restructure the new cells and buffer the nets that
# reach them. A start net that also feeds a new cell stays free, so a buffer
# put on it can take some of its start loads too.
# The margin asks the new counter's carry chain for the slack that the
# flow's repair gave counter 3 in release 1.0 (+280 ps), so that the new
# paths stay clear of the block's worst one (+109 ps at sign-off) after
# extraction, which read 46 ps less than the global routes on a first try.
set patch_setup_margin 150
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set reaches_patch 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      set reaches_patch 1
      break
    }
  }
  if {!$reaches_patch} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $patch_setup_margin

# Repair hold on the new paths
# REJECTS reaches the AXI read data flops through two gates, and the first
# sign-off of release 1.1 read +5.3 ps of hold there at FF, below release
# 1.0's worst path (+7.3 ps). The 10 ps margin buffers the read data nets,
# and on the few start nets that feed new cells it can buffer start loads.
set patch_hold_margin 10
repair_timing -hold -hold_margin $patch_hold_margin
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "repaired"

# Report the new paths on their own
# The new flops, the new gate and the read data flops end every path that
# the patch adds or changes.
set patch_ends [get_pins {u_regs.g_counter\[4\].*/D u_regs.g_counter\[4\].u_gate.u_cell/ENA u_axi.axi_rdata\[*\]*/D}]
puts "ECO: [llength $patch_ends] ends of new paths"
foreach corner $corner_names {
  foreach check {max min} {
    set worst ""
    foreach path [find_timing_paths -to $patch_ends -path_delay $check -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts [format "ECO: new paths, %s corner, %s slack %.1f ps, from %s to %s" $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

# Check that no start cell moved or changed
set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] location master
  if {[$inst getLocation] ne $location} {
    incr moved
    puts "ECO: start cell $name ([[$inst getMaster] getName]) moved from $location to [$inst getLocation]"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
puts "ECO: $added cells added, $removed removed, $moved moved, $resized resized"
if {$moved || $resized || $removed} {
  error "the ECO changed start cells"
}

# Check the new flops' scan pins
foreach name $patch_registers {
  set inst [find_inst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach pin {SE SI CLK D QN} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "new flop $name has no net on $pin"
    }
  }
}

# Drop the wires of nets whose pins changed
# A net that gained or lost a pin, or that reaches a new cell, is routed
# again whole, so that no old wire ends on a pin that has left it.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $start_pins $name] || [dict get $start_pins $name] != [llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {![dict exists $start_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $rerouted nets to route"

# Route in detail
file mkdir $build/route
file delete $build/route/drc.rpt
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -verbose 1
set violations 0
if {[file exists $build/route/drc.rpt]} {
  set report [open $build/route/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "ECO: detailed route with $violations violations"
check_antennas -report_file $build/route/antenna.rpt

# Save
write_db $build/route/route.odb
write_def $build/route/route.def
if {$violations} {
  error "the ECO's detailed route left $violations violations"
}
