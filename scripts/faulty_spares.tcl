# Faulty spare cells

# Choose the fault
# untied: one input of an unused spare NAND2 is cut from its tie net.
# moved: an unused spare inverter goes 40 um from its group's centre.
# revision: the idle tie of revision bit 0 is removed.
# FAULTY_SPARE may name the spare to take instead.
set fault $::env(SPARE_FAULT)
if {$fault ni {untied moved revision}} {
  error "unknown fault $fault"
}
set faulty_db $::env(FAULTY_DB)
source flow/setup.tcl

# Read the used spares
set used {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set channel [open $::env(USED_SPARES)]
  foreach line [split [read $channel] "\n"] {
    set name [string trim [regsub {#.*$} $line ""]]
    if {$name ne ""} {
      dict set used $name 1
    }
  }
  close $channel
}

# Read the layout
set layout $::env(LAYOUT_DB)
puts "Faulty spares: $fault, reading $layout"
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Choose the spare
set victim ""
if {$fault ne "revision"} {
  set kind [expr {$fault eq "untied" ? "nand2" : "inv"}]
  if {[info exists ::env(FAULTY_SPARE)] && $::env(FAULTY_SPARE) ne ""} {
    set victim [$block findInst $::env(FAULTY_SPARE)]
    if {$victim eq "NULL"} {
      error "no spare $::env(FAULTY_SPARE)"
    }
  } else {
    set names {}
    foreach inst [$block getInsts] {
      if {[string match "spare_*_${kind}_*" [$inst getName]] && ![dict exists $used [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    if {![llength $names]} {
      error "no unused spare $kind"
    }
    set victim [$block findInst [lindex [lsort -dictionary $names] 0]]
  }
  set victim_name [$victim getName]
  set held [$victim isDoNotTouch]
  $victim setDoNotTouch 0
}

if {$fault eq "untied"} {

  # Cut the first input from its tie net
  # The tie net is dont_touch, which the database honours on a disconnect,
  # so the flag is lifted for the edit and put back.
  set pin ""
  foreach iterm [$victim getITerms] {
    if {$pin eq "" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "$victim_name has no connected input"
  }
  set net [$pin getNet]
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin disconnect
  $net setDoNotTouch $held_net
  puts "Faulty spares: disconnected $victim_name/[[$pin getMTerm] getName] from [$net getName]"
} elseif {$fault eq "moved"} {

  # Find the group's centre
  # The centre is taken over the group's other cells, as the check takes it
  # over the unused ones.
  regexp {^spare_([^_]+)_} $victim_name -> group
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "spare_${group}_*" [$inst getName]] && $inst ne $victim && ![dict exists $used [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "group $group has no other cell"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]

  # Move the spare onto a row 40 um away
  # Eight directions are tried in turn, and the first whose spot lies wholly
  # on a row keeps the cell inside the die.
  set width [[$victim getMaster] getWidth]
  set height [[$victim getMaster] getHeight]
  set reach [expr {40.0 * $dbu}]
  set moved 0
  foreach angle {0 180 90 270 45 135 225 315} {
    set x [expr {round($centre_x + $reach * cos($angle * acos(-1) / 180) - $width / 2.0)}]
    set y [expr {round($centre_y + $reach * sin($angle * acos(-1) / 180) - $height / 2.0)}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
      if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
        set y [$box yMin]
        $victim setLocation $x $y
        $victim setOrient [$row getOrient]
        $victim setPlacementStatus PLACED
        set moved 1
        break
      }
    }
    if {$moved} break
  }
  if {!$moved} {
    error "no row 40 um from the centre of group $group"
  }
  set box [$victim getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $centre_y) / $dbu}]
  puts [format "Faulty spares: moved %s to %.2f %.2f um, %.2f um from the centre of group %s" \
    $victim_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance $group]
} else {

  # Remove the idle tie of bit 0
  set removed ""
  foreach inst [$block getInsts] {
    if {$removed ne "" || ![string match $kept_ties [$inst getName]] || ![regexp {g_bit\\?\[0\\?\]} [$inst getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {!$loads} {
      set removed [$inst getName]
      set master [[$inst getMaster] getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  if {$removed eq ""} {
    error "revision bit 0 has no idle tie"
  }
  puts "Faulty spares: removed the revision tie $removed ($master)"
}

# Restore dont_touch
if {$victim ne ""} {
  $victim setDoNotTouch $held
}

# Write the faulty database
file mkdir [file dirname $faulty_db]
write_db $faulty_db
puts "Faulty spares: wrote $faulty_db"
