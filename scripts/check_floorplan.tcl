# Floorplan and scan check

# Read the settings
# The outline and the notch are the settings' figures, fixed at RTL freeze,
# and never the layout's own blockages or die. The floorplan script computes
# variables of the same names, so they are copied as soon as the settings
# are read.
source flow/setup.tcl
foreach name {die_width die_height notch_width notch_height core_margin} {
  if {![info exists $name]} {
    error "the layout settings give no $name"
  }
}
set outline_width $die_width
set outline_height $die_height
set outline_notch_width $notch_width
set outline_notch_height $notch_height
set outline_margin $core_margin
source flow/scan.tcl

# Read the layout
# LAYOUT_DB names a database of the layout flow, from the floorplan on.
set layout $::env(LAYOUT_DB)
puts "Floorplan check: reading $layout"
read_db $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Targets
set target_utilization 53.0
set target_aspect 1.3
set target_notch_width 0.40
set target_notch_height 0.35
set target_channel 10.0
set target_left_keepout 12.0
set target_halo 2.0
set target_top_layer M7
set target_supply_layer M9
set target_chains 16
set target_scan_hop_bands 0.5
set target_scan_hop_pitches 2.0
set left_ports {fill_* axi_* core_clk axi_clk core_rst_n axi_rst_n scan_*}
set bottom_ports {cand_* res_*}

# Record each check
set failed {}
proc judge {name passed detail} {
  global failed
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    dict set failed $name 1
  }
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc within {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}
proc box_um {x_min y_min x_max y_max} {
  return [format "(%.2f, %.2f) to (%.2f, %.2f)" [um $x_min] [um $y_min] [um $x_max] [um $y_max]]
}

# Place the declared notch
# Die coordinates start at the die's bottom-left corner, which the floorplan
# puts at the origin.
set notch_left [expr {round(($outline_width - $outline_notch_width) * $dbu)}]
set notch_bottom [expr {round(($outline_height - $outline_notch_height) * $dbu)}]
set notch_right [expr {round($outline_width * $dbu)}]
set notch_top [expr {round($outline_height * $dbu)}]

# Check the outline against the settings
# The die is the L itself, and the core is the L inset by the core margin
# from every edge, the notch edges included.
set margin [expr {round($outline_margin * $dbu)}]
set core_notch_left [expr {$notch_left - $margin}]
set core_notch_bottom [expr {$notch_bottom - $margin}]
set die_declared [list 0 0 $notch_right 0 $notch_right $notch_bottom $notch_left $notch_bottom $notch_left $notch_top 0 $notch_top]
set core_declared [list $margin $margin [expr {$notch_right - $margin}] $margin [expr {$notch_right - $margin}] $core_notch_bottom \
  $core_notch_left $core_notch_bottom $core_notch_left [expr {$notch_top - $margin}] $margin [expr {$notch_top - $margin}]]
proc corner_set {points} {
  return [lsort -unique [lmap point $points { join $point , }]]
}
proc corner_list {flat} {
  return [lsort -unique [lmap {x y} $flat { join [list $x $y] , }]]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_top [$core yMax]
set die_found [corner_set [[$block getDieAreaPolygon] getPoints]]
set core_found [corner_set [[$block getCoreAreaPolygon] getPoints]]
set aspect [expr {$outline_width / $outline_height}]
set outline_faults {}
if {$die_found ne [corner_list $die_declared]} {
  lappend outline_faults "die corners $die_found, declared [corner_list $die_declared]"
}
# The database keeps the core as its bounding box, so the rows show the L.
set core_box [list $margin $margin [expr {$notch_right - $margin}] $margin \
  [expr {$notch_right - $margin}] [expr {$notch_top - $margin}] $margin [expr {$notch_top - $margin}]]
if {$core_found ne [corner_list $core_declared] && $core_found ne [corner_list $core_box]} {
  lappend outline_faults "core corners $core_found, declared [corner_list $core_declared]"
}
set band_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $core_notch_left && [$box yMax] > $core_notch_bottom} {
    incr band_rows
  }
}
if {$band_rows} {
  lappend outline_faults "$band_rows rows reach into the core margin along the notch"
}
if {![llength $outline_faults]} {
  set detail [format "L die %.2f x %.2f um less the notch, core %.2f um inside every edge, aspect %.3f" \
    $outline_width $outline_height $outline_margin $aspect]
} else {
  set detail [join $outline_faults "; "]
}
judge outline [expr {![llength $outline_faults] && [within $aspect $target_aspect 0.05]}] $detail
set width_share [expr {$outline_notch_width / $outline_width}]
set height_share [expr {$outline_notch_height / $outline_height}]
judge notch [expr {[within $width_share $target_notch_width 0.03] && [within $height_share $target_notch_height 0.03]}] \
  [format "top right, %.2f x %.2f um, %.1f%% x %.1f%% of the die, %s um" $outline_notch_width $outline_notch_height \
    [expr {100 * $width_share}] [expr {100 * $height_share}] [box_um $notch_left $notch_bottom $notch_right $notch_top]]

# Check utilization over the L
# The L core is the die less the notch, inset by the core margin along every
# edge. The outline comes from the synthesized area; the placed figure counts
# every cell and macro now in the core, fill and taps aside.
set l_area [expr {($outline_width - 2 * $outline_margin) * ($outline_height - 2 * $outline_margin) \
  - $outline_notch_width * $outline_notch_height}]
set cell_property [odb::dbDoubleProperty_find $block synthesized_cell_area]
set macro_property [odb::dbDoubleProperty_find $block synthesized_macro_area]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  judge utilization 0 "the database holds no synthesized area"
} else {
  set start [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) / $l_area}]
  set used 0.0
  foreach inst [$block getInsts] {
    set class [[$inst getMaster] getType]
    if {[$inst isPlaced] && $class ni {CORE_SPACER CORE_WELLTAP}} {
      set used [expr {$used + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
    }
  }
  judge utilization [within $start $target_utilization 1.0] \
    [format "%.1f%% of the L (%.0f um2) at synthesis, %.1f%% placed" $start $l_area [expr {100.0 * $used / $l_area}]]
}

# Count the shapes in the notch
# A shape counts when its interior overlaps the notch, and one that only
# touches an edge does not. Its reach is how far it goes past the nearer of
# the notch's inner edges. Placement blockages and obstructions mark the
# notch and are not counted.
set found {}
proc count_shape {kind x_min y_min x_max y_max} {
  global notch_left notch_bottom notch_right notch_top found
  if {$x_min >= $notch_right || $x_max <= $notch_left || $y_min >= $notch_top || $y_max <= $notch_bottom} {
    return
  }
  set reach [expr {min(min($x_max, $notch_right) - $notch_left, min($y_max, $notch_top) - $notch_bottom)}]
  if {[dict exists $found $kind]} {
    lassign [dict get $found $kind] count deepest
    dict set found $kind [list [incr count] [expr {max($deepest, $reach)}]]
  } else {
    dict set found $kind [list 1 $reach]
  }
}
proc count_box {kind box} {
  count_shape $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Count cells, macros and rows
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    count_box [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$inst getBBox]
  }
}
foreach row [$block getRows] {
  count_box row [$row getBBox]
}

# Count pin shapes
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      count_box "pin [[$box getTechLayer] getName]" $box
    }
  }
}

# Count special wires and vias
# A via is counted by the shapes it has on each of its layers.
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          count_box "special via [[$shape getTechLayer] getName]" $shape
        }
      } else {
        count_box "special wire [[$box getTechLayer] getName]" $box
      }
    }
  }
}

# Count signal wires and vias
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      count_box "signal wire [[$shape getTechLayer] getName]" $shape
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    if {$via eq "NULL"} {
      error "a via of [$net getName] names no via definition"
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      count_shape "signal via [[$box getTechLayer] getName]" \
        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

# Report the shapes by kind and layer
set layers [concat {{}} [lmap layer [$tech getLayers] { $layer getName }]]
set lines {}
set total 0
set deepest 0
foreach kind {cell macro row pin {special wire} {special via} {signal wire} {signal via}} {
  foreach layer $layers {
    set key [string trim "$kind $layer"]
    if {![dict exists $found $key]} continue
    lassign [dict get $found $key] count reach
    lappend lines [format "%-17s %6d %s, up to %.3f um deep" $key $count [expr {$count == 1 ? "shape" : "shapes"}] [um $reach]]
    incr total $count
    set deepest [expr {max($deepest, $reach)}]
  }
}
if {[llength $lines] != [dict size $found]} {
  error "shapes of unlisted kinds in the notch: [dict keys $found]"
}
if {$total} {
  judge notch_empty 0 [format "%d shapes overlap the notch, up to %.3f um deep" $total [um $deepest]]
  foreach line $lines {
    judge notch_empty 0 $line
  }
} else {
  judge notch_empty 1 "no cell, macro, row, pin, special or signal shape overlaps the notch"
}

# Check the notch is blocked
# Either the die leaves the notch out, or every routing layer has one
# obstruction over the whole notch.
proc clears_notch {points} {
  global notch_left notch_bottom notch_right notch_top
  if {[lindex $points 0] ne [lindex $points end]} {
    lappend points [lindex $points 0]
  }
  set x [expr {($notch_left + $notch_right) / 2.0}]
  set y [expr {($notch_bottom + $notch_top) / 2.0}]
  set inside 0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1} {
      if {$x0 > $notch_left && $x0 < $notch_right && max($y0, $y1) > $notch_bottom && min($y0, $y1) < $notch_top} {
        return 0
      }
      if {$x0 > $x && ($y0 > $y) != ($y1 > $y)} {
        set inside [expr {!$inside}]
      }
    } elseif {$y0 == $y1} {
      if {$y0 > $notch_bottom && $y0 < $notch_top && max($x0, $x1) > $notch_left && min($x0, $x1) < $notch_right} {
        return 0
      }
    } else {
      error "the outline has a slanted edge from ($x0, $y0) to ($x1, $y1)"
    }
  }
  return [expr {!$inside}]
}
proc describe_outline {name points} {
  set corners [llength [lsort -unique $points]]
  set verdict [expr {[clears_notch $points] ? "leaves out" : "covers"}]
  return "$name polygon of $corners corners $verdict the notch"
}
set die_points [[$block getDieAreaPolygon] getPoints]
set outlines "[describe_outline die $die_points], [describe_outline core [[$block getCoreAreaPolygon] getPoints]]"
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set shortfall ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    set gap [expr {max(0, [$box xMin] - $notch_left, [$box yMin] - $notch_bottom, $notch_right - [$box xMax], $notch_top - [$box yMax])}]
    if {$shortfall eq "" || $gap < $shortfall} {
      set shortfall $gap
    }
  }
  if {$shortfall eq ""} {
    dict lappend open_layers "no obstruction" [$layer getName]
  } elseif {$shortfall > 0} {
    dict lappend open_layers [format "obstruction %.3f um short of the notch" [um $shortfall]] [$layer getName]
  }
}
if {[clears_notch $die_points]} {
  judge notch_blocked 1 $outlines
} elseif {![dict size $open_layers]} {
  judge notch_blocked 1 "every routing layer has an obstruction over the whole notch ($outlines)"
} else {
  judge notch_blocked 0 $outlines
  dict for {shortfall names} $open_layers {
    judge notch_blocked 0 "$names: $shortfall"
  }
}

# Find the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set banks [$inst getName] $inst
  }
}
set reference [lsort -dictionary [lsearch -all -inline [dict keys $banks] *ref_bank*]]
set source [lsort -dictionary [lsearch -all -inline [dict keys $banks] *src_bank*]]
judge macro_count [expr {[dict size $banks] == 6 && [llength $reference] == 4 && [llength $source] == 2}] \
  "[llength $reference] reference and [llength $source] source banks of [dict size $banks] macros"

# Check orientation and channels
# Each pair faces its channel: the left bank mirrored, the right one not.
set faults {}
set channels {}
foreach {left right} [concat $reference $source] {
  if {$left eq "" || $right eq ""} continue
  set left_inst [dict get $banks $left]
  set right_inst [dict get $banks $right]
  if {[$left_inst getOrient] ne "MY" || [$right_inst getOrient] ne "R0"} {
    lappend faults "$left [$left_inst getOrient], $right [$right_inst getOrient]"
  }
  set channel [um [expr {[[$right_inst getBBox] xMin] - [[$left_inst getBBox] xMax]}]]
  lappend channels [format %.2f $channel]
  if {![within $channel $target_channel 0.5]} {
    lappend faults "channel $channel um"
  }
}
judge macro_orientation [expr {![llength $faults]}] "channels $channels um [join $faults {; }]"

# Check macro places
set faults {}
foreach name $reference {
  set box [[dict get $banks $name] getBBox]
  if {abs([$box yMax] - $core_top) > $dbu} {
    lappend faults "$name is not at the top of the left arm"
  }
  if {[um [$box xMin]] < $target_left_keepout || [$box xMax] > $core_notch_left} {
    lappend faults "$name leaves the arm or the left strip"
  }
}
foreach name $source {
  set box [[dict get $banks $name] getBBox]
  if {abs([$box yMax] - $core_notch_bottom) > $dbu || [$box xMin] < $core_notch_left - $dbu} {
    lappend faults "$name is not under the notch"
  }
}
set names [dict keys $banks]
for {set i 0} {$i < [llength $names]} {incr i} {
  set box [[dict get $banks [lindex $names $i]] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[lindex $names $i] leaves the core"
  }
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set other [[dict get $banks [lindex $names $j]] getBBox]
    if {[$box xMax] > [$other xMin] && [$other xMax] > [$box xMin] && [$box yMax] > [$other yMin] && [$other yMax] > [$box yMin]} {
      lappend faults "[lindex $names $i] overlaps [lindex $names $j]"
    }
  }
}
judge macro_places [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] : "reference banks on the top of the left arm, source banks under the notch"}]

# Check keep-outs
set halo [expr {round($target_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict for {name bank} $banks {
    set keepout [$bank getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo \
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
judge keepouts [expr {![llength $intruders]}] \
  [format "%d cells within %.1f um of a macro %s" [llength $intruders] $target_halo [lrange $intruders 0 2]]

# Check pin sides
set faults {}
set placed_pins 0
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$sig in {POWER GROUND}} {
        dict incr supply_pins $name
        if {$layer ne $target_supply_layer} {
          lappend faults "$name on $layer"
        }
        continue
      }
      incr placed_pins
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $target_top_layer] getRoutingLevel]} {
        lappend faults "$name on $layer"
      }
      if {[$box xMin] <= [$die xMin]} {
        set side left
      } elseif {[$box yMin] <= [$die yMin]} {
        set side bottom
      } else {
        set side other
      }
      set wanted other
      foreach pattern $left_ports {
        if {[string match $pattern $name]} { set wanted left }
      }
      foreach pattern $bottom_ports {
        if {[string match $pattern $name]} { set wanted bottom }
      }
      if {$side ne $wanted || $side eq "other"} {
        lappend faults "$name on the $side edge"
      }
      if {$name eq "core_clk" && ![within [um [$box yCenter]] [expr {$outline_height / 2}] [expr {0.1 * $outline_height}]]} {
        lappend faults "core_clk at y [um [$box yCenter]] um, not near mid-height"
      }
    }
  }
}
judge pin_sides [expr {![llength $faults] && $placed_pins > 0 && [dict size $supply_pins] == 2}] \
  [format "%d signal pins, supply pins %s on %s, %s" $placed_pins $supply_pins $target_supply_layer \
    [expr {[llength $faults] ? [lrange $faults 0 4] : "left and bottom edges only"}]]

# Check routing layers
# The limit file's top layer for routing must match the flow's.
set limits [open signoff/ashtarak_gme.limits.toml]
set text [read $limits]
close $limits
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $text -> limit_layer]} {
  set limit_layer missing
}
set flow_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
judge routing_layers [expr {$flow_top eq $target_top_layer && $limit_layer eq $target_top_layer}] \
  "signal routing up to $flow_top, limit $limit_layer, target $target_top_layer"

# Trace the scan chains
# A chain runs from scan_in through SI and QN of each flop, over buffers and
# inverters, to scan_out. Each step finds the ports and scan flops that a
# net reaches.
proc scan_loads {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $found
}
# Count the spare flops that a metal fix has taken as chain members
set used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set channel [open $::env(USED_SPARES)]
  foreach line [split [read $channel] "\n"] {
    set name [string trim [regsub {#.*$} $line ""]]
    if {$name ne ""} {
      dict set used_spares $name 1
    }
  }
  close $channel
  puts "Floorplan check: [dict size $used_spares] used spares read from $::env(USED_SPARES)"
}
set flops {}
set placed 0
foreach inst [$block getInsts] {
  set spare [expr {[string match $spare_pattern [$inst getName]] && ![dict exists $used_spares [$inst getName]]}]
  if {[string match SDFH* [[$inst getMaster] getName]] && !$spare} {
    dict set flops [$inst getName] 0
    set placed [expr {$placed || [$inst isPlaced]}]
  }
}
set faults {}
set lengths {}
set hops {}
set stitched 0
for {set index 0} {$index < $target_chains} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "scan_in\[$index\] is missing"
    continue
  }
  set loads [scan_loads [$scan_in getNet]]
  set length 0
  set clocks {}
  set last ""
  set distance 0
  set previous ""
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set flop [lindex $loads 0 1]
    set name [$flop getName]
    set box [$flop getBBox]
    if {$previous ne ""} {
      set distance [expr {$distance + abs([$box xCenter] - [lindex $previous 0]) + abs([$box yCenter] - [lindex $previous 1])}]
    }
    set previous [list [$box xCenter] [$box yCenter]]
    if {![dict exists $flops $name]} {
      lappend faults "chain $index meets the unused spare $name"
      break
    }
    if {[dict get $flops $name]} {
      lappend faults "chain $index meets $name twice"
      break
    }
    dict set flops $name 1
    incr length
    dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
    set last $name
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {$loads ne [list [list port "scan_out\[$index\]"]]} {
    lappend faults "chain $index stops after $length flops at $last: [lmap load $loads { expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]} }]"
  }
  if {$length > 0} {
    incr stitched
  }
  if {[dict size $clocks] > 1} {
    lappend faults "chain $index mixes clocks [dict keys $clocks]"
  }
  if {[string match *first_stage* $last]} {
    lappend faults "chain $index ends on the synchronizer stage $last"
  }
  lappend lengths "[dict keys $clocks]:$length"
  if {$length > 1} {
    lappend hops [list $index [um $distance] [expr {[um $distance] / ($length - 1)}]]
  }
}
set loose [llength [lsearch -all [dict values $flops] 0]]
if {!$stitched && !$placed} {
  puts "NOTE scan_chains            not stitched yet: the database is from before placement"
} else {
  judge scan_chains [expr {![llength $faults] && !$loose}] \
    [format "%d flops, %d outside a chain, lengths %s %s" [dict size $flops] $loose $lengths [lrange $faults 0 3]]
}

# Check the scan wire
# Each chain's flop-to-flop distance, taken between cell centres, is held
# to a mean hop of half the stitching band's height plus two flop pitches.
# The pitch is the side of the core area, macros aside, that each chain
# flop has to itself.
if {$stitched} {
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
    }
  }
  set flop_pitch [expr {sqrt(($l_area - $macro_area) / [dict size $flops])}]
  set hop_bound [expr {$target_scan_hop_bands * $scan_band_height + $target_scan_hop_pitches * $flop_pitch}]
  set total 0.0
  set worst {}
  foreach entry $hops {
    lassign $entry index distance mean
    set total [expr {$total + $distance}]
    if {![llength $worst] || $mean > [lindex $worst 2]} {
      set worst $entry
    }
    puts [format "Scan wire: chain %2d, %8.1f um, %5.2f um a hop" $index $distance $mean]
  }
  judge scan_wire [expr {[llength $worst] && [lindex $worst 2] <= $hop_bound}] \
    [format "%.1f mm in all, worst chain %s at %.2f um a hop, bound %.2f um (band %.1f um, flop pitch %.2f um)" \
      [expr {$total / 1000.0}] [lindex $worst 0] [lindex $worst 2] $hop_bound $scan_band_height $flop_pitch]
}

# Check the port buffers
# Release 1.2 buffers every port that the logic uses at its pin. Ports are
# grouped as in the view check, with the clocks in a group of their own.
if {$port_buffers} {
  set target_pin_capacitance 3.0
  set port_groups {
    clocks        input  {core_clk axi_clk}
    resets        input  {*_rst_n}
    fill_inputs   input  {fill_*}
    fill_outputs  output {fill_*}
    cand_inputs   input  {cand_*}
    cand_outputs  output {cand_*}
    res_inputs    input  {res_*}
    res_outputs   output {res_*}
    axi_inputs    input  {axi_*}
    axi_outputs   output {axi_*}
    scan_inputs   input  {scan_*}
    scan_outputs  output {scan_*}
  }

  # Read the port nets' parasitics
  # The final block has its extracted SPEF, and a placed block gets the
  # placement estimate.
  set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
  if {$spef ne ""} {
    puts "Floorplan check: reading $spef at corners $corner_names"
    foreach corner $corner_names {
      read_spef -corner $corner $spef
    }
    set parasitics extracted
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics estimated
  }

  # Sort the ports into groups
  set members {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    set found ""
    foreach {group wanted patterns} $port_groups {
      foreach pattern $patterns {
        if {$found eq "" && $direction eq $wanted && [string match $pattern $name]} {
          set found $group
        }
      }
    }
    if {$found eq ""} {
      error "port $name ($direction) is in no group"
    }
    dict lappend members $found $bterm
  }

  # Check each port's buffer and measure its pin
  # A port without a proper buffer is measured to the nearest cell pin on its
  # net, so the figures still show how far its first cell sits.
  proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  proc port_distance {bterm iterms} {
    lassign [box_centre [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
    set nearest ""
    foreach iterm $iterms {
      lassign [box_centre [$iterm getBBox]] x y
      set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    return $nearest
  }
  proc buffer_faults {bterm} {
    global port_buffer_cell
    set net [$bterm getNet]
    set wanted_pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] != 1} {
      return "shares its net with another port"
    }
    if {[llength $iterms] != 1} {
      return "net has [llength $iterms] cell pins"
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$cell ne $port_buffer_cell || $pin ne $wanted_pin} {
      return "net reaches $cell/$pin of [$inst getName]"
    }
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "[$inst getName] is not dont_touch"
    }
    if {![$net isDoNotTouch]} {
      lappend faults "net [$net getName] is not dont_touch"
    }
    return [join $faults ", "]
  }
  set slow_corner [sta::find_corner [lindex $corner_names 0]]
  set fast_corner [sta::find_corner [lindex $corner_names 1]]
  foreach {group direction patterns} $port_groups {
    if {![dict exists $members $group]} continue
    set bterms [dict get $members $group]
    set buffered 0
    set unread {}
    set faults {}
    set worst_distance ""
    set worst_slow ""
    set worst_fast ""
    foreach bterm $bterms {
      set name [$bterm getName]
      set net [$bterm getNet]
      if {$net eq "NULL" || ![llength [$net getITerms]]} {
        if {[$bterm getIoType] eq "INPUT" && $name in $unread_inputs} {
          lappend unread $name
        } elseif {[$bterm getIoType] eq "INPUT"} {
          lappend faults "$name drives nothing and is not an unread input"
        } else {
          lappend faults "$name is undriven"
        }
        continue
      }
      set fault [buffer_faults $bterm]
      if {$fault eq ""} {
        incr buffered
      } else {
        lappend faults "$name: $fault"
      }
      set distance [port_distance $bterm [$net getITerms]]
      if {$worst_distance eq "" || $distance > [lindex $worst_distance 0]} {
        set worst_distance [list $distance $name]
      }

      # Add the wire and the loads at each corner
      if {[$bterm getIoType] eq "INPUT"} {
        set sta_net [get_nets -of_objects [get_ports $name]]
        set slow [expr {1e15 * [$sta_net capacitance $slow_corner max]}]
        set fast [expr {1e15 * [$sta_net capacitance $fast_corner max]}]
        if {$worst_slow eq "" || $slow > [lindex $worst_slow 0]} {
          set worst_slow [list $slow $name]
        }
        if {$worst_fast eq "" || $fast > [lindex $worst_fast 0]} {
          set worst_fast [list $fast $name]
        }
      }
    }

    # Judge the group
    set count [llength $bterms]
    set detail [format "%-13s %d of %d ports buffered with %s" $group $buffered $count $port_buffer_cell]
    if {[llength $unread]} {
      append detail ", [llength $unread] unread inputs pass ([join $unread { }])"
    }
    if {[llength $faults]} {
      append detail ", [llength $faults] faults: [join [lrange $faults 0 2] {; }]"
    }
    judge port_buffers [expr {![llength $faults]}] $detail
    if {$worst_distance ne ""} {
      lassign $worst_distance distance name
      judge port_distance [expr {$distance <= $port_buffer_distance}] \
        [format "%-13s worst %.2f um (%s), limit %.1f um" $group $distance $name $port_buffer_distance]
    }
    if {$worst_slow ne ""} {
      judge pin_capacitance [expr {[lindex $worst_slow 0] <= $target_pin_capacitance && [lindex $worst_fast 0] <= $target_pin_capacitance}] \
        [format "%-13s largest %.2f fF at SS (%s), %.2f fF at FF (%s), %s, limit %.1f fF" $group \
          {*}$worst_slow {*}$worst_fast $parasitics $target_pin_capacitance]
    }
  }
}

# Verdict
if {[dict size $failed]} {
  error "[dict size $failed] floorplan checks failed: [dict keys $failed]"
}
puts "Floorplan check: all passed"
