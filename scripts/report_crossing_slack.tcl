# Clock crossing slack

# Read the layout
# LAYOUT_DB names a database or DEF of the layout flow; SPEF_FILE, if given,
# holds its extracted parasitics. Without them wires are estimated from the
# placement. EXTRA_SKEW_PS adds that much more skew between the clock pins.
source flow/setup.tcl
set layout $::env(LAYOUT_DB)
puts "Crossing slack: reading $layout"
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
source $platform/setRC.tcl

# Time the clock trees where they exist
set tree_built [clock_tree_found core_clk]

# Read the constraints for the stage
# After the tree the port budgets count from the mean clock arrival, which the
# constraints take from the tree only when they are told it is built.
if {$tree_built} {
  set ::clock_tree_built 1
}
read_mode_constraints func
if {$tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "Crossing slack: no clock tree yet, so both clocks are ideal"
}
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# Report the worst slack of the crossings
# Each entry is corner, from clock, to clock and check, with slack, startpoint
# and endpoint.
set crossings {core_clk axi_clk axi_clk core_clk}

proc crossing_slacks {} {
  global corner_names crossings
  set found {}
  foreach corner $corner_names {
    foreach {from to} $crossings {
      foreach {check kind} {setup max hold min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind -corner $corner \
                    -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          error "no $check path from $from to $to at the $corner corner"
        }
        set end [lindex $ends 0]
        lappend found [list $corner $from $to $check [get_property $end slack] \
                         [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  return $found
}

# Set the uncertainty of every crossing
# The constraints give each clock 30 ps of setup and 8 ps of hold
# uncertainty, and each crossing 20 ps more for the pin arrival difference.
set setup_uncertainty 30
set hold_uncertainty 8
set port_skew 20

proc set_crossing_skew {skew} {
  global crossings setup_uncertainty hold_uncertainty
  foreach {from to} $crossings {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $skew}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $skew}] -from [get_clocks $from] -to [get_clocks $to]
  }
}

# Time the constraints as read, then with the skew set here
set as_read [crossing_slacks]
set extra 0
if {[info exists ::env(EXTRA_SKEW_PS)]} {
  set extra $::env(EXTRA_SKEW_PS)
  puts "Crossing slack: $extra ps of extra skew between the clock pins"
}
set_crossing_skew [expr {$port_skew + $extra}]
set with_skew [crossing_slacks]
set_crossing_skew 0
set without_skew [crossing_slacks]

# Check that the constraints hold the skew assumed here
foreach read $as_read with $with_skew {
  if {abs([lindex $read 4] - $extra - [lindex $with 4]) > 0.01} {
    error "the constraints do not give the [lindex $read 1] to [lindex $read 2] [lindex $read 3] path $port_skew ps of skew"
  }
}

# Print by corner and crossing
puts [format "Crossing slack: %-5s %-20s %-5s %11s %11s  %s" corner crossing check "skew 0" "skew [expr {$port_skew + $extra}]" "worst path with skew"]
set failed 0
foreach with $with_skew without $without_skew {
  lassign $with corner from to check slack start end
  puts [format "Crossing slack: %-5s %-20s %-5s %8.1f ps %8.1f ps  %s -> %s" $corner "$from -> $to" $check \
          [lindex $without 4] $slack $start $end]
  if {$slack < 0} {
    set failed 1
  }
}
if {$failed} {
  error "a crossing between core_clk and axi_clk misses with [expr {$port_skew + $extra}] ps of skew"
}
puts "Crossing slack: every crossing meets with [expr {$port_skew + $extra}] ps of skew"
