# Port buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
if {$buffer_master eq "NULL"} {
  error "no port buffer cell $port_buffer_cell"
}
set buffer_width [$buffer_master getWidth]

# Collect the rows and what already sits in them
# Taps and macros are placed by now. Each row keeps a sorted list of taken
# spans, and a span counts when the cell overlaps the row at all.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] {}]
}
set rows [lsort -integer -index 0 $rows]
proc take_span {row_index x_min x_max} {
  global rows
  set row [lindex $rows $row_index]
  lset rows $row_index 6 [lsort -integer -index 0 [linsert [lindex $row 6] end [list $x_min $x_max]]]
}
proc rows_under {y_min y_max} {
  global rows
  set found {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_bottom row_top
    if {$row_bottom < $y_max && $row_top > $y_min} {
      lappend found $index
    }
  }
  return $found
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  foreach index [rows_under [$box yMin] [$box yMax]] {
    take_span $index [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach index [rows_under [$box yMin] [$box yMax]] {
    take_span $index [$box xMin] [$box xMax]
  }
}

# Find the free site of a row nearest to a wanted x
# Candidates are the wanted site and the sites just clear of each taken span
# on either side.
proc free_site {row_index wanted_x} {
  global rows buffer_width
  lassign [lindex $rows $row_index] bottom top row_min row_max site_width orient spans
  set snap_down [list apply {{x row_min site_width} { expr {$row_min + (($x - $row_min) / $site_width) * $site_width} }}]
  set snap_up [list apply {{x row_min site_width} { expr {$row_min + (($x - $row_min + $site_width - 1) / $site_width) * $site_width} }}]
  set candidates [list [{*}$snap_down $wanted_x $row_min $site_width] $row_min]
  foreach span $spans {
    lassign $span span_min span_max
    lappend candidates [{*}$snap_up $span_max $row_min $site_width] [{*}$snap_down [expr {$span_min - $buffer_width}] $row_min $site_width]
  }
  set best ""
  foreach x $candidates {
    if {$x < $row_min || $x + $buffer_width > $row_max} continue
    set clear 1
    foreach span $spans {
      lassign $span span_min span_max
      if {$span_min < $x + $buffer_width && $span_max > $x} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($x - $wanted_x) < abs($best - $wanted_x))} {
      set best $x
    }
  }
  return $best
}

# Place a buffer in the rows next to a pin
# The row under the pin comes first, then its neighbours, and the site with
# the shortest distance from the pin wins.
proc place_port_buffer {inst pin_x pin_y edge} {
  global rows buffer_width port_buffer_row_search
  if {$edge eq "left"} {
    set home [lindex [rows_under $pin_y [expr {$pin_y + 1}]] 0]
  } else {
    set home 0
  }
  if {$home eq ""} {
    error "no row next to the pin of [$inst getName]"
  }
  set best ""
  for {set step 0} {$step <= $port_buffer_row_search} {incr step} {
    foreach index [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
      if {$index < 0 || $index >= [llength $rows]} continue
      lassign [lindex $rows $index] bottom top row_min
      set wanted_x [expr {$edge eq "left" ? $row_min : $pin_x - $buffer_width / 2}]
      set x [free_site $index $wanted_x]
      if {$x eq ""} continue
      set distance [expr {abs($x + $buffer_width / 2 - $pin_x) + abs(($bottom + $top) / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $x]
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName] near its pin"
  }
  lassign $best distance index x
  lassign [lindex $rows $index] bottom top row_min row_max site_width orient
  $inst setOrient $orient
  $inst setLocation $x $bottom
  $inst setPlacementStatus FIRM
  take_span $index $x [expr {$x + $buffer_width}]
}

# Find the pin's edge and centre
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} {
    return [list left $x $y]
  } elseif {[$box yMin] == 0} {
    return [list bottom $x $y]
  }
  error "pin [$bterm getName] is on neither the left nor the bottom edge"
}

# Buffer every port but the unread inputs
# An input's loads move behind its buffer. An output keeps a buffer of its
# own that drives nothing else, or gets a new one between its driver and the
# port. Every port stays on the net of its own name, which the netlist writer
# joins to the port. Scan inputs have no load until the chains are stitched.
set inputs 0
set outputs 0
set unread {}
set reused 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  lassign [pin_place $bterm] edge pin_x pin_y
  set buffer_name [port_buffer_name $name]
  if {[$bterm getIoType] eq "INPUT"} {
    if {$name in $unread_inputs} {
      if {$net ne "NULL" && [llength [$net getITerms]]} {
        error "input $name is listed as unread, but drives [llength [$net getITerms]] pins"
      }
      lappend unread $name
      continue
    }
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      if {![string match scan_in* $name]} {
        error "input $name drives nothing, and is not listed as unread"
      }
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
      }
    }
    if {[llength [$net getBTerms]] != 1} {
      error "input $name shares its net with another port"
    }
    set inner [odb::dbNet_create $block ${buffer_name}_out]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set port_pin [$buffer findITerm A]
    incr inputs
  } else {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1 &&
        [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      $buffer swapMaster $buffer_master
      incr reused
    } else {
      set inner [odb::dbNet_create $block ${buffer_name}_in]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
      set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set port_pin [$buffer findITerm Y]
    incr outputs
  }
  place_port_buffer $buffer $pin_x $pin_y $edge
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
puts [format "Port buffers: %d inputs and %d outputs buffered with %s, %d of them by synthesis's own buffers, %d unread inputs left alone (%s)" \
  $inputs $outputs $port_buffer_cell $reused [llength $unread] [join $unread " "]]
