# Stall and enable slack

# Read the layout
# LAYOUT_DB names a database or DEF of the layout flow; SPEF_FILE, if given,
# holds its extracted parasitics. Without them wires are estimated from the
# placement.
source flow/setup.tcl
set layout $::env(LAYOUT_DB)
puts "Stall slack: reading $layout"
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
source $platform/setRC.tcl

# Time the clock tree where there is one
# Before the tree the core_clk port drives the registers themselves, and
# hold is not judged.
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
}
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# Find the stall registers
# The stall is one register a region, hold[0] to hold[7] of the stall unit.
set stall [get_cells -quiet u_stall.hold*]
if {![llength $stall]} {
  error "no stall register u_stall.hold* in $layout"
}
set stall_clocks [get_pins -of_objects $stall -filter "name == CLK"]
set stall_inputs [get_pins -of_objects $stall -filter "name == D"]
puts "Stall slack: [llength $stall] stall registers"

# Report the worst slack of a set of paths
proc worst {kind corner args} {
  set ends [find_timing_paths {*}$args -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $kind path $args at the $corner corner"
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Report by corner
# Enable paths leave the stall registers for every pipeline enable and clock
# gate; stall paths end at the stall registers.
set failed 0
foreach corner $corner_names {
  foreach {label direction pins} [list enable -from $stall_clocks stall -to $stall_inputs] {
    foreach {check kind} {setup max hold min} {
      lassign [worst $kind $corner $direction $pins] slack from to
      puts [format "Stall slack: %-6s %-5s %-5s %8.1f ps  %s -> %s" $corner $label $check $slack $from $to]
      if {$slack < 0 && ($check eq "setup" || $tree_built)} {
        set failed 1
      }
    }
  }
}
if {$failed} {
  error "a stall or enable path misses"
}
