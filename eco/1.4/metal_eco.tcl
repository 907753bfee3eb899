# Release 1.4 metal-only ECO

source flow/setup.tcl
source flow/scan.tcl

# Read release 1.3's final layout
set start_db $::env(START_DB)
puts "ECO: reading $start_db"
read_db $start_db
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/eco $build/final

# Record the start cells and nets
set start_cells {}
set cells_by_name {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_cells $name [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus]]
  dict set cells_by_name [string map {\\ ""} $name] $inst
}
set start_pins {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set start_pins [$net getName] [lsort $pins]
}
puts "ECO: start block has [dict size $start_cells] cells and [dict size $start_pins] nets"

# Look cells and pins up
# Names are compared without the escapes that the database keeps before
# brackets.
proc cell {name} {
  global cells_by_name
  if {![dict exists $cells_by_name $name]} {
    error "no cell $name in the block"
  }
  return [dict get $cells_by_name $name]
}

proc cells_matching {pattern} {
  global cells_by_name
  set found {}
  dict for {name inst} $cells_by_name {
    if {[string match $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "pin [$inst getName]/$name is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst x y} {
  lassign [centre $inst] cx cy
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# Take a port's net behind its port buffer
proc port_net {name} {
  global block
  set buffer [$block findInst [port_buffer_name $name]]
  if {$buffer eq "NULL"} {
    error "port $name has no port buffer"
  }
  return [pin_net $buffer Y]
}

# Hand out the spare cells of a group
# Cells of a kind are taken in index order, and each one is listed.
set used_spares {}
proc spare {group kind} {
  global used_spares
  for {set index 0} {$index < 64} {incr index} {
    set name "spare_${group}_${kind}_$index"
    if {[lsearch -exact $used_spares $name] >= 0} continue
    set inst [cell $name]
    lappend used_spares $name
    $inst setDoNotTouch 0
    return $inst
  }
  error "group $group has no $kind left"
}

# Rewire a pin and log the change
# A pin leaving a tie net frees that net for the edit, and the net is held
# again after routing.
set changes {}
set released_nets {}
proc wire {inst pin_name net} {
  global changes released_nets
  set iterm [pin $inst $pin_name]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend released_nets $old
    }
    $iterm disconnect
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend released_nets $net
  }
  $iterm connect $net
  lappend changes [format "%-40s %-40s %s" "[$inst getName]/$pin_name" $old_name [$net getName]]
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the block"
  }
  return [odb::dbNet_create $block $name]
}

# Drive a new net from a spare's output
proc output {inst pin_name name} {
  set net [new_net $name]
  wire $inst $pin_name $net
  return $net
}

# Find the copy of a net nearest a point
# The copies are the nets behind buffers and inverters from the source, with
# their polarity. The nearest one of the wanted polarity is taken, measured
# from its driver.
proc nearest_copy {source polarity x y} {
  set best ""
  set best_distance 0
  set todo [list [list $source 0]]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$inverted == $polarity} {
      set gap [distance [driver $net] $x $y]
      if {$best eq "" || $gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend todo [list [pin_net $inst Y] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend todo [list [pin_net $inst Y] [expr {!$inverted}]]
      }
    }
  }
  if {$best eq ""} {
    error "no copy of [$source getName] of polarity $polarity"
  }
  puts "ECO: [$source getName] taken from [$best getName], [um $best_distance] um from the group"
  return $best
}

# Nets of the refine sequencer
# A trial is kept when the best model loads while trying, since the best
# model's other load, the base check, happens only while not trying.
set refine_group refine
set group_gate [cell spare_${refine_group}_gate_0]
lassign [centre $group_gate] group_x group_y
set best_enable [pin_net [cell {u_refine.u_best_gate.u_cell}] ENA]
set trying_flops [cells_matching {u_refine.trying$*}]
if {[llength $trying_flops] != 1} {
  error "found [llength $trying_flops] flops of u_refine.trying"
}
set not_trying [pin_net [lindex $trying_flops 0] QN]
set reset_flops [cells_matching {u_core_reset.second_stage$*}]
if {[llength $reset_flops] != 1} {
  error "found [llength $reset_flops] flops of u_core_reset.second_stage"
}
set core_reset [nearest_copy [pin_net [lindex $reset_flops 0] QN] 0 $group_x $group_y]
set gate_test_enable [pin_net [cell {u_refine.u_best_gate.u_cell}] SE]

# Scan enable of the nearest functional core_clk flop
set nearest ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] || [string match spare_* [$inst getName]]} continue
  if {[clock_port [pin_net $inst CLK]] ne "core_clk"} continue
  set gap [distance $inst $group_x $group_y]
  if {$nearest eq "" || $gap < $nearest_distance} {
    set nearest $inst
    set nearest_distance $gap
  }
}
set flop_scan_enable [pin_net $nearest SE]
puts "ECO: nearest core_clk flop [$nearest getName], [um $nearest_distance] um from the group"

# Clock of the new gate
# The gate takes the net that feeds the group's leaf buffer, so that its own
# delay stands in for the leaf buffer's.
set eco_gate_tap above
set leaf_net [pin_net $group_gate CLK]
set leaf_buffer [driver $leaf_net]
if {$leaf_buffer eq "" || ![regexp {^(BUF|CKINV|INV)} [[$leaf_buffer getMaster] getName]]} {
  error "the group's leaf net [$leaf_net getName] has no buffer"
}
set gate_clock [expr {$eco_gate_tap eq "above" ? [pin_net $leaf_buffer A] : $leaf_net}]
puts "ECO: clock gate on [$gate_clock getName] ($eco_gate_tap the leaf buffer [$leaf_buffer getName])"

# Build the KEPT counter
# The flops give QN alone. A bit toggles when every lower bit is set, and
# the next value is cleared while the core reset is asserted. An AOI22 with
# one input of each pair high stands in for a NOR2.
global_route -start_incremental
proc high {group} {
  global highs
  if {![info exists highs($group)]} {
    set highs($group) [output [spare $group tiehi] H eco_${group}_high]
  }
  return $highs($group)
}
set flops {}
set kept_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [spare $refine_group sdff]
  lappend flops $flop
  lappend kept_n [output $flop QN "eco_kept_n\[$bit\]"]
}
proc nor {group a b name} {
  if {[catch {spare $group nor2} inst]} {
    set inst [spare $group aoi22]
    wire $inst A1 $a
    wire $inst A2 [high $group]
    wire $inst B1 $b
    wire $inst B2 [high $group]
    return [output $inst Y $name]
  }
  wire $inst A $a
  wire $inst B $b
  return [output $inst Y $name]
}
proc gate2 {group kind a b name} {
  set inst [spare $group $kind]
  wire $inst A $a
  wire $inst B $b
  return [output $inst Y $name]
}
proc inverter {group a name} {
  set inst [spare $group inv]
  wire $inst A $a
  return [output $inst Y $name]
}

# Count enable
set trying [inverter $refine_group $not_trying eco_trying]
set enable_gate [spare $refine_group mux2]
wire $enable_gate A1 $best_enable
wire $enable_gate A2 $trying
wire $enable_gate B1 $core_reset
wire $enable_gate B2 [high $refine_group]
set count_enable [output $enable_gate Y eco_kept_enable]
set gate [spare $refine_group gate]
wire $gate CLK $gate_clock
wire $gate ENA $count_enable
wire $gate SE $gate_test_enable
set kept_clock [output $gate GCLK eco_kept_clock]
$kept_clock setSigType CLOCK

# Carries and next values
set carry(1) [inverter $refine_group [lindex $kept_n 0] "eco_kept_carry\[1\]"]
set carry(2) [nor $refine_group [lindex $kept_n 0] [lindex $kept_n 1] "eco_kept_carry\[2\]"]
for {set bit 2} {$bit < 7} {incr bit} {
  set carry_n [inverter $refine_group $carry($bit) "eco_kept_carry_n\[$bit\]"]
  set carry([expr {$bit + 1}]) [nor $refine_group $carry_n [lindex $kept_n $bit] "eco_kept_carry\[[expr {$bit + 1}]\]"]
}
set next(0) [nor $refine_group $core_reset $carry(1) "eco_kept_next\[0\]"]
for {set bit 1} {$bit < 8} {incr bit} {
  set toggle_n [gate2 $refine_group xor2 [lindex $kept_n $bit] $carry($bit) "eco_kept_toggle_n\[$bit\]"]
  set next($bit) [nor $refine_group $core_reset $toggle_n "eco_kept_next\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [lindex $flops $bit]
  wire $flop CLK $kept_clock
  wire $flop D $next($bit)
  wire $flop SE $flop_scan_enable
}

# Stitch the counter into a chain
# The flops go in ahead of the nearest core_clk flop, in bit order.
set previous [pin_net $nearest SI]
foreach flop $flops {
  wire $flop SI $previous
  set previous [pin_net $flop QN]
}
wire $nearest SI $previous
puts "ECO: counter stitched ahead of [$nearest getName]"

# Decode word 0x00B of the read address
# The register word is axi_araddr[11:2], and bits 0, 1 and 3 are set.
set read_group regs
for {set bit 0} {$bit < 10} {incr bit} {
  set word($bit) [port_net "axi_araddr\[[expr {$bit + 2}]\]"]
}
set low_pair_n [gate2 $read_group nand2 $word(0) $word(1) eco_kept_word_a]
set clear_2_4 [nor $read_group $word(2) $word(4) eco_kept_word_b]
set clear_5_6 [nor $read_group $word(5) $word(6) eco_kept_word_c]
set clear_7_8 [nor $read_group $word(7) $word(8) eco_kept_word_d]
set low_set [nor $read_group $word(9) $low_pair_n eco_kept_word_e]
set middle_n [gate2 $read_group nand2 $word(3) $clear_2_4 eco_kept_word_f]
set high_clear_n [gate2 $read_group nand2 $clear_5_6 $clear_7_8 eco_kept_word_g]
set middle_set [nor $read_group $middle_n $high_clear_n eco_kept_word_h]
set selected_n [gate2 $read_group nand2 $middle_set $low_set eco_kept_selected_n]

# Drive a far load through a spare buffer
# A count bit's QN reaches the register file's group about 120 um away, too
# far for an SDFHx1 within the slew limit, so the far load hangs on a buffer
# of its own. The buffer is an unused one of the counter's own group, or the
# first taken from a datapath group, so that the other control groups and
# every datapath group keep repair buffers. Of these, the one on the shortest
# way from the flop to the load is taken, the nearer to the flop and then the
# larger among equals.
proc far_copy {inst pin_name name load own_group} {
  global used_spares cells_by_name
  lassign [centre $inst] x y
  lassign [centre $load] load_x load_y
  set best ""
  dict for {cell_name candidate} $cells_by_name {
    if {![regexp {^spare_(.+)_buf([24])_[0-9]+$} $cell_name -> group size]} continue
    if {[lsearch -exact $used_spares $cell_name] >= 0} continue
    if {$group ne $own_group && (![regexp {^d[0-9]+$} $group] || [llength [lsearch -all -regexp $used_spares "^spare_${group}_buf"]])} continue
    set near [distance $candidate $x $y]
    set key [list [expr {$near + [distance $candidate $load_x $load_y]}] $near [expr {-$size}] $cell_name]
    if {$best eq "" || [compare_keys $key $best] < 0} {
      set best $key
    }
  }
  if {$best eq ""} {
    error "no spare buffer left for $name"
  }
  set buffer_name [lindex $best 3]
  lappend used_spares $buffer_name
  set buffer [cell $buffer_name]
  $buffer setDoNotTouch 0
  wire $buffer A [pin_net $inst $pin_name]
  puts "ECO: $name driven by $buffer_name, [um [lindex $best 1]] um from [$inst getName] and [um [lindex $best 0]] um on the way to [$load getName]"
  return [output $buffer Y $name]
}

proc compare_keys {a b} {
  foreach x [lrange $a 0 2] y [lrange $b 0 2] {
    if {$x != $y} {
      return [expr {$x < $y ? -1 : 1}]
    }
  }
  return [string compare [lindex $a 3] [lindex $b 3]]
}

# Merge KEPT into the read data
# Word 0x00B reads zero today, so an XOR2 can take the place of an OR gate.
# The read data bit is the input of the read data flop's hold mux that no
# other bit of the 32 shares and that is not the flop's own output.
set mux_drivers {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flops_found [cells_matching "u_axi.axi_rdata\\\[$bit\\\]\$*"]
  if {[llength $flops_found] != 1} {
    error "found [llength $flops_found] read data flops for bit $bit"
  }
  dict set mux_drivers $bit [driver [pin_net [lindex $flops_found 0] D]]
}
set shared {}
dict for {bit mux} $mux_drivers {
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend shared [[$iterm getNet] getName] $bit
    }
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  set mux [dict get $mux_drivers $bit]
  set own_output [pin_net [cell [port_buffer_name "axi_rdata\[$bit\]"]] A]
  set data ""
  set data_pins {}
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $own_output} continue
    if {[llength [lsort -unique [dict get $shared [$net getName]]]] > 1} continue
    if {$data ne "" && $net ne $data} {
      error "read data bit $bit: [$mux getName] has two data inputs, [$data getName] and [$net getName]"
    }
    set data $net
    lappend data_pins [[$iterm getMTerm] getName]
  }
  if {$data eq ""} {
    error "read data bit $bit: no data input on [$mux getName]"
  }
  set kept_far [far_copy [lindex $flops $bit] QN "eco_kept_n_far\[$bit\]" [cell spare_${read_group}_gate_0] $refine_group]
  set kept_read [nor $read_group $kept_far $selected_n "eco_kept_read\[$bit\]"]
  set merged [gate2 $read_group xor2 $data $kept_read "eco_read_data\[$bit\]"]
  foreach pin_name $data_pins {
    wire $mux $pin_name $merged
  }
  puts "ECO: read data bit $bit merged at [$mux getName] pins $data_pins"
}

# Move the revision's bit 0 to its high tie
set revision_high [cell {u_regs.u_revision.g_bit[0].u_high}]
set revision_low [cell {u_regs.u_revision.g_bit[0].u_low}]
set low_net [pin_net $revision_low L]
set high_iterm [pin $revision_high H]
set high_net [$high_iterm getNet]
if {$high_net eq "NULL"} {
  set high_net [output $revision_high H eco_revision_high]
}
foreach iterm [$low_net getITerms] {
  if {[$iterm getInst] eq $revision_low} continue
  wire [$iterm getInst] [[$iterm getMTerm] getName] $high_net
}
foreach inst [list $revision_high $revision_low] {
  $inst setDoNotTouch 1
}
puts "ECO: revision bit 0 moved from [$revision_low getName] to [$revision_high getName]"

# Check that every used spare is wired
# No input of a used cell may stay on a spare tie net.
foreach name $used_spares {
  set inst [cell $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_tie_* [$net getName]]} {
      error "used spare $name keeps [[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
puts "ECO: [llength $used_spares] spare cells used, [llength $changes] pins rewired"

# Trace every chain
# A chain is followed from its scan_in port through SI pins, across any
# buffer or inverter, to its scan_out port. The table has the stitching
# report's lines.
proc chain_loads {net} {
  set found {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list out [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin_name eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend todo [pin_net $inst Y]
      }
    }
  }
  return $found
}
set table [open $build/eco/scan_chains.txt w]
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set first ""
  set last ""
  while 1 {
    set loads [chain_loads $net]
    if {$loads eq [list [list out "scan_out\[$chain\]"]]} break
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "flop"} {
      error "scan chain $chain forks or stops after $length flops at [$net getName]: $loads"
    }
    set inst [lindex $loads 0 1]
    if {$first eq ""} {
      set first $inst
      set clock [clock_port [pin_net $inst CLK]]
    }
    set last $inst
    incr length
    set net [pin_net $inst QN]
  }
  set line "Scan chain $chain: $clock, $length flops, from [$first getName] to [$last getName]"
  puts $table $line
  puts $line
  incr chained $length
}
close $table
puts "ECO: $chained flops in $scan_chains chains"

# Drop the wires of nets whose pins changed
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {[dict exists $start_pins $name] && [lsort $pins] eq [dict get $start_pins $name]} continue
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $rerouted] nets to route"
global_route -end_incremental

# Route in detail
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

# Hold the used spares and the nets they were freed from
foreach name $used_spares {
  [cell $name] setDoNotTouch 1
}
foreach net $released_nets {
  $net setDoNotTouch 1
}

# Check that only wires changed
set differ {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend differ "$name added"
    continue
  }
  if {[list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $start_cells $name]} {
    lappend differ "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend differ "[expr {[dict size $start_cells] - [llength [$block getInsts]] + [llength [lsearch -all $differ {* added}]]}] cells removed"
}
if {[llength $differ]} {
  error "the ECO changed cells: [lrange $differ 0 9]"
}
puts "ECO: every cell kept its master, place and orientation"

# Check placement, grid and wiring
global_connect
check_placement
check_supplies
check_antennas -report_file $build/final/antenna.rpt

# Write the used spares and the netlist changes
set channel [open $build/eco/used_spares.txt w]
puts $channel "# Written by the release 1.4 ECO stage and copied here by make r14-record-eco: spare cells used"
foreach name [lsort $used_spares] {
  puts $channel $name
}
close $channel
set channel [open $build/eco/changes.txt w]
puts $channel "# Written by the release 1.4 ECO stage and copied here by make r14-record-eco: pins rewired"
puts $channel [format "# %-38s %-40s %s" pin "old net" "new net"]
foreach line $changes {
  puts $channel $line
}
close $channel

# Write the layout
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells TAPCELL_ASAP7_75t_L] $build/final/final.v
write_sdc $build/final/final.sdc

# Extract parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/final.spef
foreach corner $corner_names {
  read_spef -corner $corner $build/final/final.spef
}

# Report timing at each corner
foreach corner $corner_names {
  puts [format "Final: %s corner, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Report the new paths
set new_ends [concat [get_pins -of_objects [get_cells $used_spares] -filter "direction == input"] [get_pins {u_axi.axi_rdata*/D}]]
foreach corner $corner_names {
  foreach check {max min} {
    set worst ""
    foreach path [find_timing_paths -to $new_ends -path_delay $check -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts [format "Final: new paths, %s corner, %s slack %.1f ps, from %s to %s" $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

# Report the counter's clock
foreach flop $flops {
  with_output_to_variable text {report_arrival -scene slow [get_pins "[$flop getName]/CLK"]}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [$flop getName]/CLK"
  }
  puts [format "Final: %s clock arrives at %.1f ps at SS" [$flop getName] [expr {($early + $late) / 2.0}]]
}
# Report core_clk skew over every register
# The registers are the SDFH flops, as the project's clock report takes them.
foreach corner $corner_names {
  set arrivals {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no core_clk arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "Final: core_clk at %s, %d registers from %.1f to %.1f ps, skew %.1f ps" $corner [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$violations} {
  error "the ECO's detailed route left $violations violations"
}
