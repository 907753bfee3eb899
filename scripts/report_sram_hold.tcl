# SRAM input hold

# Read the layout
source flow/setup.tcl
set layout $::env(LAYOUT_DB)
puts "SRAM hold: reading $layout"
read_db $layout
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Targets
# The SRAM's inputs must keep 15 ps of hold slack at FF beyond the clock's
# 8 ps hold uncertainty.
set clock_uncertainty 8.0
set target 15.0
set judged_corner fast

# Find the SRAM inputs
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
if {[llength $srams] != 6} {
  error "found [llength $srams] SRAMs, not 6"
}
set sram_clocks [get_pins -of_objects $srams -filter "name == clk"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
puts "SRAM hold: [llength $sram_inputs] inputs of [llength $srams] SRAMs"

# Report the worst hold path into the inputs
proc worst_hold {corner} {
  global sram_inputs
  set paths [find_timing_paths -to $sram_inputs -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no hold path into an SRAM input at the $corner corner"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Time with the constraints' margin, then with the clock's uncertainty alone
set timed {}
foreach corner $corner_names {
  dict set timed $corner [worst_hold $corner]
}
set_clock_uncertainty -hold $clock_uncertainty $sram_clocks
set failures 0
foreach corner $corner_names {
  lassign [dict get $timed $corner] margin_slack
  lassign [worst_hold $corner] slack start end
  puts [format "SRAM hold: %-5s %7.1f ps with %.0f ps uncertainty, %7.1f ps as constrained, %s -> %s" \
    $corner $slack $clock_uncertainty $margin_slack $start $end]
  if {$slack - $margin_slack < $target - 0.05} {
    puts [format "FAIL %s corner: the constraints hold the SRAM inputs to %.1f ps beyond the clock's uncertainty, not %.1f" \
      $corner [expr {$slack - $margin_slack}] $target]
    incr failures
  }
  if {$corner eq $judged_corner} {
    set passed [expr {$slack >= $target}]
    puts [format "%s %s corner: worst SRAM input hold %.1f ps, target %.1f ps" [expr {$passed ? "PASS" : "FAIL"}] $corner $slack $target]
    if {!$passed} {
      incr failures
    }
  }
}
if {$failures} {
  error "$failures SRAM hold checks failed"
}
