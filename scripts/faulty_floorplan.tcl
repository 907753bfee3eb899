# Faulty floorplans

# Choose the fault
# second_load: the first fill_data input's net also reaches the cell pin
# that its port buffer drives.
# unconnected: the first fill_data input's buffer is cut from the port.
set fault $::env(FLOORPLAN_FAULT)
if {$fault ni {second_load unconnected}} {
  error "unknown fault $fault"
}
set faulty_db $::env(FAULTY_DB)
source flow/setup.tcl

# Read the layout
set layout $::env(LAYOUT_DB)
puts "Faulty floorplan: $fault, reading $layout"
read_db $layout
set block [ord::get_db_block]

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
