# Placed netlist for the equivalence check

# Read the placed block
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# Drop the removed outputs
# The RTL ties these ports low while the layout drives them from the scan
# chains, so the check compares the design without them. A port buffer's net
# is dont_touch and is released first.
set removed 0
foreach port $::env(REMOVED_OUTPUTS) {
  foreach bterm [$block getBTerms] {
    if {[regexp "^${port}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
if {!$removed} {
  error "no port matches $::env(REMOVED_OUTPUTS)"
}

# List physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
        [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

# Write the logic alone
write_verilog -remove_cells $physical $::env(NETLIST)
puts "Equivalence netlist: $removed ports removed, [llength $physical] physical-only cell types left out"
