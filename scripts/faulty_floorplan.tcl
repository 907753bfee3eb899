# Faulty floorplans

# Choose the fault
# second_load: the first fill_data input's net also reaches the cell pin
# that its port buffer drives.
# unconnected: the first fill_data input's buffer is cut from the port.
# column_chains: the core_clk chains are stitched again with the two sorts
# of the band order swapped, so that each runs through the bands column by
# column.
set fault $::env(FLOORPLAN_FAULT)
if {$fault ni {second_load unconnected column_chains}} {
  error "unknown fault $fault"
}
set faulty_db $::env(FAULTY_DB)
source flow/setup.tcl

# Read the layout
set layout $::env(LAYOUT_DB)
puts "Faulty floorplan: $fault, reading $layout"
read_db $layout
set block [ord::get_db_block]

if {$fault eq "column_chains"} {

  # Trace the core_clk chains from their scan_in ports
  # Each SI hangs on the previous flop's QN net or on buffers and inverters
  # of it. Chain 15 holds the axi_clk flops and is left alone.
  proc next_flop {net} {
    set todo [list $net]
    while {[llength $todo]} {
      set todo [lassign $todo current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend todo [[$inst findITerm Y] getNet]
        }
      }
    }
    return ""
  }
  set chains {}
  set pool {}
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($scan_band_height * $dbu)}]
  for {set index 0} {$index < $scan_chains - 1} {incr index} {
    set start [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set flop [next_flop $start]
    while {$flop ne ""} {
      lappend flops $flop
      lassign [$flop getLocation] x y
      set row [expr {$y / $band}]
      lappend pool [list $row [expr {$row % 2 ? -$x : $x}] $flop]
      set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    set scan_out ""
    foreach iterm [[[$block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set scan_out [[$iterm getInst] findITerm A]
      }
    }
    if {[llength $flops] < 2 || $scan_out eq ""} {
      error "chain $index holds [llength $flops] flops and ends on '$scan_out'"
    }
    lappend chains [list [[[lindex $flops 0] findITerm SI] getNet] [llength $flops] $scan_out]
  }

  # Stitch them again with the key sorted last
  # The sort on the key then decides, and every chain runs through the bands
  # column by column.
  set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $pool]] { lindex $entry 2 }]
  set next 0
  foreach chain $chains {
    lassign $chain previous length scan_out
    foreach flop [lrange $ordered $next [expr {$next + $length - 1}]] {
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    incr next $length
    set out_buffer [$scan_out getInst]
    set held [$out_buffer isDoNotTouch]
    $out_buffer setDoNotTouch 0
    $scan_out disconnect
    $scan_out connect $previous
    $out_buffer setDoNotTouch $held
  }
  puts "Faulty floorplan: [llength $ordered] flops of [llength $chains] core_clk chains stitched again with the key sorted last"

  file mkdir [file dirname $faulty_db]
  write_db $faulty_db
  puts "Faulty floorplan: wrote $faulty_db"
  exit
}

# Find the port and its buffer
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [string match fill_data* [$bterm getName]]} {
    dict set ports [$bterm getName] $bterm
  }
}
if {![dict size $ports]} {
  error "no fill_data input"
}
set port_name [lindex [lsort -dictionary [dict keys $ports]] 0]
set port_net [[dict get $ports $port_name] getNet]
set port_pins [$port_net getITerms]
if {[llength $port_pins] != 1} {
  error "$port_name reaches [llength $port_pins] cell pins, not only its buffer"
}
set buffer_input [lindex $port_pins 0]
set buffer [$buffer_input getInst]
set buffer_output [$buffer findITerm Y]
puts "Faulty floorplan: $port_name on net [$port_net getName], buffer [$buffer getName] ([[$buffer getMaster] getName])"

# Lift dont_touch for the edit
# The database refuses to connect or disconnect a pin on a dont_touch net or
# instance. The flags are put back afterwards, so the connection is the only
# change.
set held_net [$port_net isDoNotTouch]
set held_buffer [$buffer isDoNotTouch]
$port_net setDoNotTouch 0
$buffer setDoNotTouch 0

if {$fault eq "second_load"} {

  # Move the buffer's first load onto the port net
  set inner [$buffer_output getNet]
  set load ""
  foreach iterm [$inner getITerms] {
    if {$load eq "" && [$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$load eq ""} {
    error "[$buffer getName] drives no cell input"
  }
  set load_inst [$load getInst]
  set held_load [$load_inst isDoNotTouch]
  $load_inst setDoNotTouch 0
  $load disconnect
  $load connect $port_net
  $load_inst setDoNotTouch $held_load
  puts "Faulty floorplan: moved [$load_inst getName]/[[$load getMTerm] getName] ([[$load_inst getMaster] getName]) from [$inner getName] to [$port_net getName]"
} else {

  # Cut the buffer's input from the port
  $buffer_input disconnect
  puts "Faulty floorplan: disconnected [$buffer getName]/A from [$port_net getName]"
}

# Restore dont_touch and report the net
$port_net setDoNotTouch $held_net
$buffer setDoNotTouch $held_buffer
set reached [lmap iterm [$port_net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
puts "Faulty floorplan: [$port_net getName] now reaches [expr {[llength $reached] ? [join $reached {, }] : "no cell pin"}]"

# Write the faulty database
file mkdir [file dirname $faulty_db]
write_db $faulty_db
puts "Faulty floorplan: wrote $faulty_db"
