# Spare cells

# Tell whether a point may take a spare group
# A group stays inside the rows, clear of the macros' halos and the hard
# blockages by the keep-out, and out of the bands along the pin edges where
# the port buffers sit. A group may stand between two placement channels of
# a crowded place, but not in a pin channel between facing SRAMs, whose
# partial blockage legalization takes as full.
proc spare_site_allowed {x y} {
  global spare_keepout spare_edge_margin spare_keepout_boxes spare_block_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($spare_keepout * $dbu)}]
  set row_margin [expr {round(($spare_block_width / 2 + 0.27) * $dbu)}]
  set edge [expr {round($spare_edge_margin * $dbu)}]
  set die [$block getDieArea]
  if {$x < [$die xMin] + $edge || $y < [$die yMin] + $edge} {
    return 0
  }
  if {![info exists spare_keepout_boxes]} {
    set spare_keepout_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin]
      }
    }
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set box [$blockage getBBox]
      set keep [expr {[$box dx] < $dbu ? $row_margin : $margin}]
      lappend spare_keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keep]
    }
  }
  set in_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] + $row_margin && $x <= [$box xMax] - $row_margin && $y >= [$box yMin] && $y < [$box yMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach box $spare_keepout_boxes {
    lassign $box x1 y1 x2 y2 keep
    if {$x > $x1 - $keep && $x < $x2 + $keep && $y > $y1 - $keep && $y < $y2 + $keep} {
      return 0
    }
  }
  return 1
}

# Find the allowed point nearest a wanted one
proc spare_nearest_site {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round(0.54 * $dbu)}]
  for {set ring 0} {$ring < 80} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {[spare_site_allowed $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  error "no site for a spare group near [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um"
}

# List the registers with their places
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lassign [$inst getLocation] x y
      lappend registers [list [$inst getName] $x $y]
    }
  }
  return $registers
}

# Choose the group sites
# Each control unit gets a group at its registers' centroid. Further groups
# go, one at a time, to the candidate that reaches most of the registers
# still farther than the cover radius from every group.
proc spare_group_sites {} {
  global spare_control_units spare_cover_radius spare_candidate_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [spare_registers]
  set sites {}
  foreach {group pattern} $spare_control_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach register $registers {
      if {[string match $pattern [lindex $register 0]]} {
        set sum_x [expr {$sum_x + [lindex $register 1]}]
        set sum_y [expr {$sum_y + [lindex $register 2]}]
        incr count
      }
    }
    if {!$count} {
      error "no register matches the control unit $group ($pattern)"
    }
    dict set sites $group [list control {*}[spare_nearest_site [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]]
  }

  # Bin the registers
  # A register that global placement left in a blockage, a pin channel or a
  # macro's halo, or within 1 um of a blockage, moves out in legalization, so
  # it is not counted here.
  global macro_halo
  set bin [expr {round(2.7 * $dbu)}]
  set bins {}
  set channels {}
  set grow [expr {round($macro_halo * $dbu)}]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [[$blockage getBBox] dx] >= $dbu} {
      set box [$blockage getBBox]
      lappend channels [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend channels [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  foreach register $registers {
    lassign $register name x y
    set inside 0
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set inside 1
      }
    }
    if {$inside} continue
    set key [list [expr {[lindex $register 1] / $bin}] [expr {[lindex $register 2] / $bin}]]
    dict incr bins $key
  }
  set radius [expr {round($spare_cover_radius * $dbu)}]
  proc spare_covered {bx by bin sites radius} {
    set x [expr {$bx * $bin + $bin / 2}]
    set y [expr {$by * $bin + $bin / 2}]
    dict for {group site} $sites {
      if {hypot($x - [lindex $site 1], $y - [lindex $site 2]) <= $radius} {
        return 1
      }
    }
    return 0
  }
  set open {}
  dict for {key count} $bins {
    if {![spare_covered {*}$key $bin $sites $radius]} {
      dict set open $key $count
    }
  }

  # Collect the candidates
  set die [$block getDieArea]
  set pitch [expr {round($spare_candidate_pitch * $dbu)}]
  set candidates {}
  for {set x [expr {[$die xMin] + $pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
    for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
      if {[spare_site_allowed $x $y]} {
        lappend candidates [list $x $y]
      }
    }
  }

  # Add groups until every register is covered
  set index 0
  while {[dict size $open]} {
    set best ""
    set best_count 0
    foreach candidate $candidates {
      lassign $candidate x y
      set count 0
      dict for {key weight} $open {
        lassign $key bx by
        if {hypot($bx * $bin + $bin / 2 - $x, $by * $bin + $bin / 2 - $y) <= $radius} {
          incr count $weight
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    if {$best eq ""} {
      set places [lmap key [lrange [dict keys $open] 0 9] {
        format "(%.1f %.1f)" [expr {([lindex $key 0] + 0.5) * $bin / double($dbu)}] [expr {([lindex $key 1] + 0.5) * $bin / double($dbu)}]
      }]
      error "[dict size $open] register bins lie beyond every allowed group site, such as $places um"
    }
    set group [format "d%02d" $index]
    dict set sites $group [list datapath {*}$best]
    incr index
    set still {}
    dict for {key weight} $open {
      if {![spare_covered {*}$key $bin [dict create $group [dict get $sites $group]] $radius]} {
        dict set still $key $weight
      }
    }
    set open $still
  }
  return $sites
}

# Insert the spare cells
# Each group is laid out as a block of rows at its site, and detailed
# placement makes it legal. Every input but a clock pin is tied low, a tie
# cell taking at most spare_tie_loads pins. The flops and the clock gate hang
# on the group's clock ahead of any gate, so that the tree gives them ungated
# leaves.
proc insert_spares {} {
  global spare_masters spare_control_kinds spare_datapath_kinds spare_tie_loads spare_block_width spare_group_clocks
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set clock_nets {}
  foreach clock {core_clk axi_clk} {
    set net [[$block findBTerm $clock] getNet]
    set port_buffer [$block findInst [port_buffer_name $clock]]
    if {$port_buffer ne "NULL"} {
      set net [[$port_buffer findITerm Y] getNet]
    }
    dict set clock_nets $clock $net
  }
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set orients {}
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set width [expr {round($spare_block_width * $dbu)}]

  set sites [spare_group_sites]
  set total 0
  dict for {group site} $sites {
    lassign $site class site_x site_y
    set kinds [expr {$class eq "control" ? $spare_control_kinds : $spare_datapath_kinds}]
    set clock [expr {[dict exists $spare_group_clocks $group] ? [dict get $spare_group_clocks $group] : "core_clk"}]
    set clock_net [dict get $clock_nets $clock]

    # Create the cells
    set cells {}
    foreach {kind count} $kinds {
      set master [$db findMaster [dict get $spare_masters $kind]]
      if {$master eq "NULL"} {
        error "no master [dict get $spare_masters $kind] for spare $kind"
      }
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
      }
    }

    # Tie the inputs
    set pins {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          lappend pins $iterm
        }
      }
    }
    set tie_master [$db findMaster [dict get $spare_masters tie]]
    for {set first 0; set index 0} {$first < [llength $pins]} {incr first $spare_tie_loads; incr index} {
      set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$index"]
      set net [odb::dbNet_create $block "spare_${group}_tie_$index"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_loads - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend cells $tie
    }

    # Lay the group out in rows
    set row_y [expr {$site_y - $site_y % $row_height}]
    set x0 [expr {$site_x - $width / 2}]
    set x0 [expr {$x0 - $x0 % $site_width}]
    set x $x0
    set y $row_y
    foreach inst $cells {
      set cell_width [[$inst getMaster] getWidth]
      if {$x + $cell_width > $x0 + $width} {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      if {[dict exists $orients $y]} {
        $inst setOrient [dict get $orients $y]
      }
      $inst setPlacementStatus PLACED
      incr x $cell_width
    }

    # Hold the logic cells
    # Flops and the clock gate stay free until the tree is built.
    foreach inst $cells {
      if {![regexp {_(sdff|gate)_[0-9]+$} [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    puts [format "Spares: group %s (%s, %s) at %.2f %.2f um, %d cells" $group $class $clock \
      [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}] [llength $cells]]
    incr total [llength $cells]
  }
  puts "Spares: [dict size $sites] groups, $total cells"
}

# Hold the clocked spares once the tree is built
proc hold_spares {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "Clock tree: $count spare cells held"
}

# Place each revision bit's ties side by side
# Global placement leaves the idle tie of a bit wherever it likes, since it
# drives nothing, so it goes beside the tie that drives the read logic.
proc place_revision_ties {} {
  global kept_ties
  set block [ord::get_db_block]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match $kept_ties [$inst getName]] && [regexp {g_bit\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
      dict lappend ties $bit $inst
    }
  }
  if {[dict size $ties] != 8} {
    error "found the ties of [dict size $ties] revision bits, not 8"
  }
  dict for {bit pair} $ties {
    if {[llength $pair] != 2} {
      error "revision bit $bit has [llength $pair] tie cells"
    }
    set driving ""
    set idle ""
    foreach inst $pair {
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        set driving $inst
      } else {
        set idle $inst
      }
    }
    if {$driving eq "" || $idle eq ""} {
      error "revision bit $bit has no tie that drives the read logic and one that is idle"
    }
    lassign [$driving getLocation] x y
    $idle setLocation [expr {$x + [[$driving getMaster] getWidth]}] $y
    $idle setOrient [$driving getOrient]
    $idle setPlacementStatus PLACED
    $driving setDoNotTouch 1
    $idle setDoNotTouch 1
  }
  puts "Spares: the ties of 8 revision bits placed in pairs"
}
