# Faulty timing views

# Choose the fault
# drivers: the slow view, made from the constraints with their input drivers,
# and with each clock pin's arcs counting that pin's driver.
# corners: the fast view, made in a session with both corners loaded.
set fault $::env(VIEW_FAULT)
set folder $::env(FAULTY_DIR)
if {$fault eq "drivers"} {
  set ::env(VIEW_CORNER) slow
  set corner slow
} elseif {$fault eq "corners"} {
  unset -nocomplain ::env(VIEW_CORNER)
  set corner fast
} else {
  error "unknown fault $fault"
}
source flow/setup.tcl
set tag [dict get $corner_tags $corner]
puts "Faulty views: $fault, $corner corner, with corners $corner_names loaded"

# Read the final layout
read_db $build/final/final.odb
foreach loaded $corner_names {
  read_spef -corner $loaded $build/final/final.spef
}

# Read constraints, with the drivers only for that fault
if {$fault ne "drivers"} {
  rename set_driving_cell kept_set_driving_cell
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
read_mode_constraints func
set_propagated_clock [all_clocks]
if {$fault ne "drivers"} {
  rename set_driving_cell {}
  rename kept_set_driving_cell set_driving_cell
}
foreach loaded $corner_names {
  read_spef -corner $loaded $build/final/final.spef
}

# Write the faulty view
set lib_file $folder/${top}_$tag.lib
write_timing_model -corner $corner -library_name ${top}_$tag $lib_file
puts "Faulty views: wrote $lib_file"
if {$fault eq "drivers"} {

  # Measure each clock pin's driver
  set delays {}
  foreach clock [all_clocks] {
    set port [get_full_name [get_property $clock sources]]
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports $port]]]
    dict set delays $port [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
    puts [format "Faulty views: the driver of %s takes %.2f ps" $port [dict get $delays $port]]
  }

  # Count the drivers into the clock arcs
  # This writer leaves the input drivers out even where the constraints set
  # them, so the fault is put in by hand, as a writer that counts them gives it:
  # each arc of a clock pin comes later by that pin's driver delay.
  set channel [open $lib_file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set shifted 0
  set pin ""
  set related ""
  set type ""
  set table ""
  set in_values 0
  set edited {}
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
    }
    set clock_pin [expr {$related ne "" ? $related : $pin}]
    set sign 0
    if {[dict exists $delays $clock_pin]} {
      if {[string match setup_* $type]} {
        set sign -1
      } elseif {[string match hold_* $type]} {
        set sign 1
      } elseif {$type in {rising_edge falling_edge min_clock_tree_path max_clock_tree_path} && $table in {cell_rise cell_fall}} {
        set sign 1
      }
    }
    if {[string match {*values(*} $line]} {
      set in_values 1
    }
    if {$in_values && $sign != 0} {
      set offset [expr {$sign * [dict get $delays $clock_pin]}]
      foreach quoted [lreverse [regexp -all -indices -inline {"[^"]*"} $line]] {
        lassign $quoted first last
        set numbers [split [string range $line $first+1 $last-1] ,]
        set moved [join [lmap number $numbers { format %.4f [expr {$number + $offset}] }] ,]
        set line [string replace $line $first $last "\"$moved\""]
      }
      incr shifted
    }
    if {[string match {*);*} $line]} {
      set in_values 0
    }
    lappend edited $line
  }
  set channel [open $lib_file w]
  puts $channel [join $edited \n]
  close $channel
  puts "Faulty views: moved $shifted table lines of the clock arcs in $lib_file"
}
