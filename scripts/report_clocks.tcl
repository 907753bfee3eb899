# Clock tree report

# Read the layout
# LAYOUT_DB names a database of the layout flow from the clock tree on, and
# SPEF_FILE, if given, its extracted parasitics; otherwise wires are
# estimated from the placement.
source flow/setup.tcl
set layout $::env(LAYOUT_DB)
puts "Clocks: reading $layout"
read_db $layout
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  puts "Clocks: reading $::env(SPEF_FILE)"
  read_spef $::env(SPEF_FILE)
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Targets
set insertion_limit 300.0
set skew_limit 40.0
set clocks {core_clk axi_clk}

# Measure the latency of each register
# A register's latency is the mean of its early and late arrival of the
# rising clock edge, which leaves the derates out. Clock gates and SRAMs are
# no registers of the tree.
proc register_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no arrival of the rising $clock edge at [get_full_name $pin]: $text"
    }
    lappend latencies [expr {($early + $late) / 2.0}]
  }
  if {![llength $latencies]} {
    error "$clock reaches no register"
  }
  return $latencies
}

# Report each tree and the gap between them
set failures 0
proc judge {passed line} {
  global failures
  puts [format "%-4s %s" [expr {$passed ? "PASS" : "FAIL"}] $line]
  if {!$passed} {
    incr failures
  }
}
foreach corner $corner_names {
  set means {}
  foreach clock $clocks {
    set latencies [register_latencies $clock $corner]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    dict set means $clock $mean
    judge [expr {$mean <= $insertion_limit}] [format "%-8s %-5s insertion %6.1f ps (limit %.0f), %d registers" \
      $clock $corner $mean $insertion_limit [llength $latencies]]
    judge [expr {$high - $low <= $skew_limit}] [format "%-8s %-5s skew %6.1f ps (limit %.0f), latency %.1f to %.1f ps" \
      $clock $corner [expr {$high - $low}] $skew_limit $low $high]
  }
  set gap [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]
  judge [expr {abs($gap) <= $skew_limit}] [format "trees    %-5s axi_clk - core_clk %6.1f ps (limit %.0f)" $corner $gap $skew_limit]
}

# Report the SRAM clocks
# Each SRAM hangs on the register tree through a buffer of its own; its
# arrival is shown, not judged.
foreach corner $corner_names {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts [format "NOTE     %-5s %s at %.1f ps" $corner [get_full_name $pin] [expr {($early + $late) / 2.0}]]
    } else {
      judge 0 "$corner [get_full_name $pin] has no core_clk arrival"
    }
  }
}

if {$failures} {
  error "$failures clock figures are off target"
}
puts "Clocks: all figures on target"
