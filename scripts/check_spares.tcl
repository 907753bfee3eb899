# Spare cell check

# Read the settings
source flow/setup.tcl
set stage [expr {[info exists ::env(SPARES_STAGE)] ? $::env(SPARES_STAGE) : "final"}]
if {$stage ni {placed final}} {
  error "unknown stage '$stage', not placed or final"
}

# Read the used spares
# A later fix lists the spares that it has taken, one name a line.
set used_file $::env(USED_SPARES)
puts "Spares: reading the used spares from $used_file"
set channel [open $used_file]
set used {}
foreach line [split [read $channel] "\n"] {
  set name [string trim [regsub {#.*$} $line ""]]
  if {$name ne ""} {
    dict set used $name 1
  }
}
close $channel

# Read the layout
set layout $::env(LAYOUT_DB)
puts "Spares: reading $layout ($stage)"
if {![file readable $layout]} {
  error "cannot read $layout"
}
read_db $layout
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$layout holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Record each check
set failed {}
proc judge {name passed detail} {
  global failed
  puts [format "%-4s %-17s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    dict set failed $name 1
  }
}

# Find a cell's centre
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Convert to microns
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Show the first few names of a list
proc examples {names} {
  if {![llength $names]} {
    return ""
  }
  set shown ": [join [lrange $names 0 3] {, }]"
  if {[llength $names] > 4} {
    append shown ", ..."
  }
  return $shown
}

# Sort the cells
# Taps, fill and decap cells carry no logic and macros are not cells, so
# they stay out of the logic cell count.
set spares {}
set unknown {}
set logic_cells 0
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match $spare_pattern $name]} {
    if {![regexp {^spare_([^_]+)_([^_]+)_([0-9]+)$} $name -> group kind index] || ![dict exists $spare_masters $kind]} {
      lappend unknown $name
      continue
    }
    dict set spares $name [list $inst $group $kind]
    continue
  }
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr logic_cells
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend registers $inst
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] spare cells of unknown kind[examples $unknown]"
}
if {![dict size $spares]} {
  error "$layout holds no spare cell"
}
set missing [lmap name [dict keys $used] { expr {[dict exists $spares $name] ? [continue] : $name} }]
if {[llength $missing]} {
  error "[llength $missing] used spares are not in the layout[examples $missing]"
}

# Count the spares by kind
set counts [dict map {kind master} $spare_masters { list 0 0 }]
dict for {name spare} $spares {
  lassign $spare inst group kind
  lassign [dict get $counts $kind] all taken
  dict set counts $kind [list [incr all] [expr {$taken + [dict exists $used $name]}]]
}
dict for {kind count} $counts {
  lassign $count all taken
  puts [format "Spares: %-6s %4d cells, %d used (%s)" $kind $all $taken [dict get $spare_masters $kind]]
}
puts [format "Spares: total  %4d cells, %d used, %.2f%% of %d logic cells" [dict size $spares] [dict size $used] \
  [expr {100.0 * [dict size $spares] / max($logic_cells, 1)}] $logic_cells]
dict for {name flag} $used {
  puts "Spares: used $name ([[[lindex [dict get $spares $name] 0] getMaster] getName])"
}

# Find the group centres
# A group's centre is the mean of its unused cells' centres, because a fix
# may move or resize the cells that it takes.
set sums {}
dict for {name spare} $spares {
  lassign $spare inst group kind
  if {![dict exists $sums $group]} {
    dict set sums $group {0.0 0.0 0 0.0 0.0 0}
  }
  lassign [centre $inst] x y
  lassign [dict get $sums $group] free_x free_y free_count all_x all_y all_count
  if {[dict exists $used $name]} {
    dict set sums $group [list $free_x $free_y $free_count [expr {$all_x + $x}] [expr {$all_y + $y}] [incr all_count]]
  } else {
    dict set sums $group [list [expr {$free_x + $x}] [expr {$free_y + $y}] [incr free_count] [expr {$all_x + $x}] [expr {$all_y + $y}] [incr all_count]]
  }
}
set centres {}
dict for {group sum} $sums {
  lassign $sum free_x free_y free_count all_x all_y all_count
  if {$free_count} {
    dict set centres $group [list [expr {$free_x / $free_count}] [expr {$free_y / $free_count}]]
  } else {
    dict set centres $group [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
  }
}
set control_groups [lmap {group pattern} $spare_control_units { expr {[dict exists $centres $group] ? $group : [continue]} }]
puts [format "Spares: %d groups, %d at control units (%s) and %d in the datapath" [dict size $centres] \
  [llength $control_groups] [join $control_groups " "] [expr {[dict size $centres] - [llength $control_groups]}]]

# Measure each register's distance to the nearest group
set worst_register {0.0 ""}
set distance_sum 0.0
set far_registers {}
foreach inst $registers {
  lassign [centre $inst] x y
  set nearest ""
  dict for {group point} $centres {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set nearest [um $nearest]
  set distance_sum [expr {$distance_sum + $nearest}]
  if {$nearest > [lindex $worst_register 0]} {
    set worst_register [list $nearest [$inst getName]]
  }
  if {$nearest > $spare_max_distance} {
    lappend far_registers [$inst getName]
  }
}
if {![llength $registers]} {
  error "$layout holds no register"
}
set mean_distance [expr {$distance_sum / [llength $registers]}]
puts [format "Spares: %d registers, nearest group centre worst %.2f um (%s), mean %.2f um" \
  [llength $registers] {*}$worst_register $mean_distance]

# Tell whether a pin sits on a spare tie net
# The net must be driven by a spare tie cell alone, with no port on it.
proc tie_fault {iterm} {
  global spares spare_masters
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "$pin floats"
  }
  set drivers [lmap port [$net getBTerms] { $port getName }]
  set tie_driven 0
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set driver [$other getInst]
    set driver_name [$driver getName]
    if {[dict exists $spares $driver_name] && [lindex [dict get $spares $driver_name] 2] eq "tie" \
      && [[$driver getMaster] getName] eq [dict get $spare_masters tie]} {
      set tie_driven 1
    }
    lappend drivers $driver_name
  }
  if {!$tie_driven || [llength $drivers] != 1} {
    return "$pin on [$net getName] driven by [expr {[llength $drivers] ? [join $drivers { and }] : "nothing"}]"
  }
  return ""
}

# Trace a clock net back to its port
# Only buffers and inverters may lie on the way to the port.
proc clock_fault {iterm wanted} {
  set pin "[[$iterm getInst] getName]/CLK"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "$pin floats"
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getName] ne $wanted} {
        return "$pin reaches the port [$port getName], not $wanted"
      }
      return ""
    }
    set drivers [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }]
    if {[llength $drivers] != 1} {
      return "$pin: [$net getName] has [llength $drivers] drivers"
    }
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return "$pin passes [$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return "$pin: [$driver getName]/A floats"
    }
  }
  return "$pin: no port within 64 stages"
}

# Check the unused spares
set free 0
set input_count 0
set input_faults {}
set clock_count 0
set clock_faults {}
set scan_count 0
set scan_faults {}
set worst_spare {0.0 ""}
set radius_faults {}
set loose {}
dict for {name spare} $spares {
  if {[dict exists $used $name]} continue
  lassign $spare inst group kind
  incr free

  # Check the inputs
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} continue
    incr input_count
    set fault [tie_fault $iterm]
    if {$fault ne ""} {
      lappend input_faults $fault
    }
  }

  # Check the clock pin
  # A group is clocked from core_clk unless the settings name another clock.
  if {$kind in {sdff gate}} {
    set wanted [expr {[dict exists $spare_group_clocks $group] ? [dict get $spare_group_clocks $group] : "core_clk"}]
    incr clock_count
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      lappend clock_faults "$name has no CLK pin"
    } else {
      set fault [clock_fault $clock_pin $wanted]
      if {$fault ne ""} {
        lappend clock_faults $fault
      }
    }
  }

  # Check the scan pins
  if {$kind eq "sdff"} {
    incr scan_count
    set scan_in [$inst findITerm SI]
    set scan_out [$inst findITerm QN]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      lappend scan_faults "$name has no SI or QN pin"
    } else {
      set fault [tie_fault $scan_in]
      if {$fault ne ""} {
        lappend scan_faults $fault
      }
      set net [$scan_out getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend scan_faults "$name/QN drives [$net getName]"
      }
    }
  }

  # Measure the distance to the group centre
  if {![$inst isPlaced]} {
    lappend radius_faults [list "$name (not placed)" Inf]
    continue
  }
  lassign [centre $inst] x y
  lassign [dict get $centres $group] centre_x centre_y
  set distance [um [expr {hypot($x - $centre_x, $y - $centre_y)}]]
  if {$distance > [lindex $worst_spare 0]} {
    set worst_spare [list $distance $name]
  }
  if {$distance > $spare_group_radius} {
    lappend radius_faults [list $name $distance]
  }
  if {![$inst isDoNotTouch]} {
    lappend loose $name
  }
}
puts "Spares: judging $free unused spares"

# Judge the spare rules
judge tie_inputs [expr {![llength $input_faults] && $input_count}] \
  "$input_count inputs, [llength $input_faults] not on a spare tie net[examples $input_faults]"
judge clock_pins [expr {![llength $clock_faults] && $clock_count}] \
  "$clock_count clock pins, [llength $clock_faults] not traced to their group's clock port over buffers and inverters[examples $clock_faults]"
judge scan_chains [expr {![llength $scan_faults]}] \
  "$scan_count spare flops, [llength $scan_faults] with SI off a tie net or QN driving a load[examples $scan_faults]"
judge group_radius [expr {![llength $radius_faults]}] \
  [format "worst %.2f um (%s), limit %.1f um, %d farther%s" {*}$worst_spare $spare_group_radius [llength $radius_faults] \
    [examples [lmap fault [lsort -real -decreasing -index 1 $radius_faults] { format "%s at %.2f um" {*}$fault }]]]
judge register_distance [expr {![llength $far_registers]}] \
  [format "worst %.2f um (%s), limit %.1f um, %d registers farther%s" {*}$worst_register $spare_max_distance \
    [llength $far_registers] [examples $far_registers]]
if {$stage eq "placed"} {
  puts "NOTE dont_touch        skipped: spare flops and the clock gate are held from the clock tree on"
} else {
  judge dont_touch [expr {![llength $loose]}] "$free unused spares, [llength $loose] not dont_touch[examples $loose]"
}

# Find the revision ties
set ties {}
foreach inst [$block getInsts] {
  if {[string match $kept_ties [$inst getName]] && [regexp {g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit level]} {
    dict set ties $bit $level $inst
  }
}

# Check each revision bit's pair
set faults {}
set widest 0.0
for {set bit 0} {$bit < 8} {incr bit} {
  set driving 0
  foreach level {high low} {
    if {![dict exists $ties $bit $level]} {
      lappend faults "bit $bit has no $level tie"
      continue
    }
    set inst [dict get $ties $bit $level]
    if {![$inst isPlaced]} {
      lappend faults "bit $bit $level is not placed"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "bit $bit $level is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        incr driving
      }
    }
  }
  if {[dict exists $ties $bit high] && [dict exists $ties $bit low]} {
    lassign [centre [dict get $ties $bit high]] high_x high_y
    lassign [centre [dict get $ties $bit low]] low_x low_y
    set gap [um [expr {hypot($high_x - $low_x, $high_y - $low_y)}]]
    set widest [expr {max($widest, $gap)}]
    if {$gap > 2.0} {
      lappend faults [format "bit %d ties %.2f um apart" $bit $gap]
    }
  }
  if {$driving != 1} {
    lappend faults "bit $bit has $driving ties driving a load"
  }
}
judge revision_ties [expr {![llength $faults]}] \
  [format "%d tie cells over 8 bits, pairs up to %.2f um apart, limit 2.0 um%s" \
    [tcl::mathop::+ 0 {*}[lmap bit [dict keys $ties] { dict size [dict get $ties $bit] }]] $widest [examples $faults]]

# Verdict
if {[dict size $failed]} {
  error "[dict size $failed] spare checks failed: [dict keys $failed]"
}
puts "Spares: all checks passed"
