# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Add rails
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Add lower straps
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.2

# Join M6 to M8
# M6 and M8 both run horizontally, so narrow vertical M7 straps carry the
# current between them.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.4

# Add the mesh
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0

# Add core vias
# The kit's via spacing rules want a wider cut pitch between M6 and M7, and
# between M8 and M9, than the grid builder takes by default.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps cross each bank's horizontal M4 supply pins and meet the core M6
# straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Copy straps into the added boxes
# A strap is copied with every via and fill shape that lies within its width
# and the box's height, and the strap itself is cut to the box's height.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
foreach item $added_straps {
  lassign [database_units $item] x1 y1 x2 y2 shift
  foreach layer {M3 M5} {
    set step [lindex [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] 2]
    if {$shift % $step != 0} {
      error "added straps $item: the shift is not a multiple of the $layer track pitch"
    }
  }
  set copies 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box xMin] >= $x1 && [$box xMax] <= $x2
            && [$box yMin] < $y2 && [$box yMax] > $y1} {
          lappend straps [list $wire $box]
        }
      }
    }
    foreach strap $straps {
      lassign $strap wire box
      set left [$box xMin]
      set right [$box xMax]
      if {$left + $shift < $x1 || $right + $shift > $x2} {
        error "added straps $item: the copy of the $net_name strap at [expr {double($left) / $dbu}] um leaves the box"
      }
      odb::dbSBox_create $wire $m5 [expr {$left + $shift}] [expr {max([$box yMin], $y1)}] \
        [expr {$right + $shift}] [expr {min([$box yMax], $y2)}] STRIPE
      foreach shape [$wire getWires] {
        if {$shape eq $box || [$shape xMin] < $left || [$shape xMax] > $right
            || [$shape yMin] < $y1 || [$shape yMax] > $y2} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $wire $via [expr {$x + $shift}] $y [$shape getWireShapeType]
        } elseif {[$shape getTechLayer] ne $m5} {
          odb::dbSBox_create $wire [$shape getTechLayer] [expr {[$shape xMin] + $shift}] [$shape yMin] \
            [expr {[$shape xMax] + $shift}] [$shape yMax] [$shape getWireShapeType]
        }
      }
      incr copies
    }
  }
  if {$copies == 0} {
    error "added straps $item: no M5 strap in the box"
  }
  puts [format "Power grid: %d M5 straps copied by %.3f um in %s" $copies [expr {double($shift) / $dbu}] [lrange $item 0 3]]
}
