# Clock skew ECO on the routed layout
#
# Release 1.3 trims core_clk's skew at SS on the extracted parasitics of the
# routed layout, where the tree builder's placement estimates no longer hold.
# A clock buffer whose registers all come late is made faster (RVT to LVT,
# LVT to SLVT), and one whose registers all come early slower (SLVT to LVT,
# LVT to RVT). The flavours of a cell differ only in their implant layers, so
# neither the placement nor a wire changes, and the extracted parasitics stay
# valid. The stage writes the swaps as a list, which finish applies to the
# routed database before it saves the final layout.

source flow/setup.tcl

# Read the routed layout and extract it
read_db $build/route/route.odb
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
check_sram_hold_uncertainty Skew
source $platform/setRC.tcl
file mkdir $build/skew
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/skew/route.spef
foreach corner $corner_names {
  read_spef -corner $corner $build/skew/route.spef
}
set block [ord::get_db_block]

# A register's latency, as the project's clock report takes it
# The mean of the early and late arrival of the rising edge at the clock pin.
proc latency {pin} {
  global skew_corner
  with_output_to_variable text {report_arrival -scene $skew_corner $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of the rising core_clk edge at $pin: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Walk the tree up from each register
# A register's ancestors are the buffers and clock gates between its clock
# pin and the port buffer, the nearest first.
proc clock_driver {inst} {
  set master [[$inst getMaster] getName]
  set input [expr {[regexp {^(BUF|INV)} $master] ? "A" : "CLK"}]
  set net [[$inst findITerm $input] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set registers {}
set ancestors {}
set cones {}
set root [port_buffer_name core_clk]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match SDFH* [get_property $cell ref_name]]} continue
  set name [get_full_name $cell]
  set pin_name [get_full_name $pin]
  lappend registers $pin_name
  set chain {}
  set driver [clock_driver [$block findInst $name]]
  while {$driver ne "" && [$driver getName] ne $root} {
    lappend chain [$driver getName]
    dict lappend cones [$driver getName] $pin_name
    set driver [clock_driver $driver]
  }
  dict set ancestors $pin_name $chain
}

# Threshold voltage flavours of the clock buffers
# The tree uses BUFx4, BUFx6f, BUFx8 and BUFx12f, each in three flavours with
# one layout. Port buffers, clock gates and cells under dont_touch keep their
# masters.
set faster {R L L SL}
set slower {SL L L R}
proc swap_master {name direction} {
  global block faster slower
  set inst [$block findInst $name]
  if {[$inst isDoNotTouch]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9]+f?_ASAP7_75t_)(L|R|SL)$} $master -> base flavour]} {
    return ""
  }
  set ladder [expr {$direction eq "faster" ? $faster : $slower}]
  if {![dict exists $ladder $flavour]} {
    return ""
  }
  return $base[dict get $ladder $flavour]
}

# Choose the window
# The window of the target's width that holds the most registers, the
# earliest of equals, is what the others are brought into.
set latencies {}
foreach pin $registers {
  dict set latencies $pin [latency $pin]
}
set sorted [lsort -real [dict values $latencies]]
set count [llength $sorted]
set best_inside 0
set low_target 0
set last 0
for {set first 0} {$first < $count} {incr first} {
  set start [lindex $sorted $first]
  while {$last < $count && [lindex $sorted $last] <= $start + $skew_target} {
    incr last
  }
  if {$last - $first > $best_inside} {
    set best_inside [expr {$last - $first}]
    set low_target $start
  }
}
set high_target [expr {$low_target + $skew_target}]
set skew_before [expr {[lindex $sorted end] - [lindex $sorted 0]}]
puts [format "Skew: before, %.1f ps at %s (%.1f to %.1f ps), %d registers, %d outside the window %.1f to %.1f ps" \
  $skew_before $skew_corner [lindex $sorted 0] [lindex $sorted end] $count [expr {$count - $best_inside}] \
  $low_target $high_target]

proc excess {latency} {
  global low_target high_target
  return [expr {max(0.0, $latency - $high_target) + max(0.0, $low_target - $latency)}]
}

# Timing guards
# A swap that takes setup at SS or hold at FF below its guard, or below the
# slack before the stage where that is lower, is undone.
set setup_floor [expr {min($skew_setup_guard, [worst_slack -max -corner slow])}]
set hold_floor [expr {min($skew_hold_guard, [worst_slack -min -corner fast])}]
foreach corner $corner_names {
  puts [format "Skew: before, %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Swap buffers, a round at a time
# Each register outside the window, the furthest first, tries its ancestors
# from the nearest up. A swap stands only if it lowers the cone's total
# excess over the window, moves no register of the cone further out, and
# keeps the timing guards.
set swaps {}
for {set round 1} {$round <= $skew_rounds} {incr round} {
  set outside {}
  dict for {pin value} $latencies {
    set over [excess $value]
    if {$over > 0} {
      lappend outside [list $over $pin]
    }
  }
  if {![llength $outside]} break
  set tried {}
  set made 0
  foreach entry [lsort -real -decreasing -index 0 $outside] {
    set pin [lindex $entry 1]
    if {[excess [dict get $latencies $pin]] == 0} continue
    set direction [expr {[dict get $latencies $pin] > $high_target ? "faster" : "slower"}]
    foreach name [dict get $ancestors $pin] {
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set new_master [swap_master $name $direction]
      if {$new_master eq ""} continue
      set old_master [[[$block findInst $name] getMaster] getName]
      set cone [dict get $cones $name]
      set before 0.0
      set after 0.0
      set worse 0
      set moved {}
      replace_cell $name $new_master
      foreach member $cone {
        set old [excess [dict get $latencies $member]]
        set value [latency $member]
        set new [excess $value]
        set before [expr {$before + $old}]
        set after [expr {$after + $new}]
        if {$new > $old + 0.05} {
          set worse 1
        }
        dict set moved $member $value
      }
      if {!$worse && $after < $before - 0.1 && [worst_slack -max -corner slow] >= $setup_floor \
        && [worst_slack -min -corner fast] >= $hold_floor} {
        set latencies [dict merge $latencies $moved]
        dict set swaps $name $new_master
        incr made
        break
      }
      replace_cell $name $old_master
    }
  }
  puts "Skew: round $round, $made buffers swapped"
  if {!$made} break
}

# Report and write the swaps
set sorted [lsort -real [dict values $latencies]]
set skew_after [expr {[lindex $sorted end] - [lindex $sorted 0]}]
set inside 0
foreach value $sorted {
  if {[excess $value] == 0} {
    incr inside
  }
}
set counts {}
dict for {name master} $swaps {
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
  dict incr counts $flavour
}
puts [format "Skew: after, %.1f ps at %s (%.1f to %.1f ps), %d registers outside the window, %d buffers swapped (%s)" \
  $skew_after $skew_corner [lindex $sorted 0] [lindex $sorted end] [expr {$count - $inside}] [dict size $swaps] \
  [join [lmap {flavour number} $counts {format "%d to %s" $number $flavour}] ", "]]
foreach corner $corner_names {
  puts [format "Skew: after, %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set channel [open $build/skew/clock_swaps.txt w]
puts $channel "# Written by the clock skew stage (flow/clock_skew.tcl): instance and new master"
dict for {name master} $swaps {
  puts $channel "$name $master"
}
close $channel
