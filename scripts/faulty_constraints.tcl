# Faulty constraint reading

# Read the clock tree database with the first file alone
# A stage that reads only the func mode's first file misses the SRAM hold
# margin, and the SRAM hold uncertainty check must stop it on that margin.
source flow/setup.tcl
set layout $::env(LAYOUT_DB)
set first [lindex [dict get $mode_constraints func] 0]
puts "Faulty constraints: reading $layout with $first alone"
read_db $layout
set ::clock_tree_built 1
read_constraints $first
set_propagated_clock [all_clocks]

# Run the check
if {![catch {check_sram_hold_uncertainty "Faulty constraints"} message]} {
  puts "FAIL faulty constraints: the check passes with $first alone"
  error "the SRAM hold uncertainty check passes with $first alone"
}
if {![string match "*times the SRAM inputs' hold with*" $message]} {
  puts "FAIL faulty constraints: the check stops for another reason: $message"
  error "the SRAM hold uncertainty check stops for another reason"
}
puts "PASS faulty constraints: the check stops the stage ($message)"
