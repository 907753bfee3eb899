# Pins from the released abstract

# Read the pin shapes
# The pin placer follows the netlist, and release 1.2's netlist would move
# most pins, so every signal pin takes its layer and rectangle from the
# abstract that the chip already places.
set channel [open $frozen_abstract]
set lines [split [read $channel] \n]
close $channel
set shapes {}
set pin ""
set use ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    set use SIGNAL
    set layer ""
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    if {$use ni {POWER GROUND}} {
      dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
    }
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  }
}

# Place each signal pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $shapes $name]} {
    error "$frozen_abstract has no pin $name"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $shapes $name] {
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  }
  $bpin setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $shapes]} {
  error "placed $placed pins, and $frozen_abstract holds [dict size $shapes] signal pins"
}
puts "Floorplan: $placed pins placed as in $frozen_abstract"
