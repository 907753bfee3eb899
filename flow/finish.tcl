# Fill, extraction and final timing

source flow/setup.tcl

# Read routes
read_db $build/route/route.odb
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
check_sram_hold_uncertainty Final
source $platform/setRC.tcl

# Take the clock skew stage's swaps
# Each line names a clock buffer and the master of another threshold voltage
# that the stage chose on the extracted routes; the flavours share one
# layout, so no wire changes.
set block [ord::get_db_block]
if {$skew_eco} {
  set channel [open $build/skew/clock_swaps.txt]
  set swapped 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 2} {
      error "clock_swaps.txt: unparsed line: $line"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "clock_swaps.txt: no instance $name or master $master_name"
    }
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} old_base
    regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_base
    if {$old_base ne $new_base || ![string match BUF* $old_base]} {
      error "clock_swaps.txt: $name is [[$inst getMaster] getName], not a flavour of $master_name"
    }
    $inst swapMaster $master
    incr swapped
  }
  close $channel
  puts "Final: $swapped clock buffers take the skew stage's threshold voltage"
}

# Open the channels of the crowded places and the supply pockets
# Fill must close every row, or the n-well between two channels reaches no
# tap.
foreach area [concat $crowded_areas $supply_pockets] {
  lassign [database_units $area] x1 y1 x2 y2
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# Fill the rows
filler_placement $fill_cells
global_connect

# Name the spare tie nets apart from their cells
# Each tie net was made under its tie cell's name, which a Verilog reader
# refuses within one module, so the net takes a suffix.
if {$metal_fixes} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match $spare_pattern $name] && [$block findInst $name] ne "NULL"} {
      $net rename "${name}_net"
      incr renamed
    }
  }
  puts "Final: $renamed spare tie nets renamed"
}

# Check placement, grid and wiring
check_placement
check_supplies
check_antennas -report_file $build/final/antenna.rpt

# Write the layout
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cells TAPCELL_ASAP7_75t_L] $build/final/final.v
write_sdc $build/final/final.sdc

# Extract parasitics
# The kit has one set of extraction rules, so both corners read one SPEF.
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
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Count cells
# Taps, fill and decap cells are left out of the cell count.
set cells 0
set fills 0
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_cells $master] >= 0} {
    incr fills
  } elseif {[lsearch -exact $decap_cells $master] >= 0} {
    incr decaps
  } elseif {![string match TAPCELL* $master]} {
    incr cells
  }
}
puts "Final: $cells cells, $fills fill cells, $decaps decap cells"
