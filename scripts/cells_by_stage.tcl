# Cells by layout stage

source flow/setup.tcl

# Find every stage's input
# The synthesized netlist comes first. A stage that is listed but not built
# stops the script before anything is read.
set stage_files {synth synth/synth.v floorplan floorplan/floorplan.odb place place/place.odb cts cts/cts.odb
  route route/route.odb final final/final.odb}
set layout_stages [expr {[info exists ::env(CELLS_STAGES)] ? $::env(CELLS_STAGES) : "floorplan place cts route final"}]
set stages [concat synth $layout_stages]
foreach stage $layout_stages {
  if {$stage eq "synth" || ![dict exists $stage_files $stage]} {
    error "unknown layout stage '$stage', not one of [lrange [dict keys $stage_files] 1 end]"
  }
}
foreach stage $stages {
  set file $build/[dict get $stage_files $stage]
  if {![file readable $file]} {
    puts "Cells by stage: stage $stage has no database ($file)"
    error "stage $stage has no database at $file"
  }
}
puts "Cells by stage: $build, stages [join $stages {, }]"

# Kinds of cell
set kinds {synthesis ties port_buffers placement clock_tree slew_repair setup_repair hold_repair spares macros
  unclassified taps decap fill}
set physical_kinds {taps decap fill}
set kind_titles {synthesis "synthesis" ties "tie cells" port_buffers "port buffers" placement "placement buffers"
  clock_tree "clock tree" slew_repair "slew repair" setup_repair "setup repair" hold_repair "hold repair"
  spares "spares" macros "macros" unclassified "unclassified" taps "taps" decap "decap" fill "fill"}
set synthesized {}

# Sort a new cell into its kind
# The rules follow the names and masters that the flow and its repair steps
# give the cells they add. A cell keeps the kind of the stage that added it,
# so a synthesis cell stays one whatever its master becomes.
proc cell_kind {name master} {
  global fill_cells decap_cells spare_pattern synthesized
  if {[string match TAPCELL* $master]} {
    return taps
  } elseif {[lsearch -exact $fill_cells $master] >= 0} {
    return fill
  } elseif {[lsearch -exact $decap_cells $master] >= 0} {
    return decap
  } elseif {[string match fakeram* $master]} {
    return macros
  } elseif {[string match $spare_pattern $name]} {
    return spares
  } elseif {[string match TIE* $master]} {
    return ties
  } elseif {[string match [port_buffer_name *] $name]} {
    return port_buffers
  } elseif {[regexp {^(clkbuf|clkload)_} $name]} {
    return clock_tree
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    return hold_repair
  } elseif {[regexp {^(rebuffer|split|clone|remap)[0-9]+$} $name]} {
    return setup_repair
  } elseif {[regexp {^load_slew[0-9]+$} $name]} {
    return slew_repair
  } elseif {[dict exists $synthesized $name]} {
    return synthesis
  }
  return unclassified
}

# List the block's cells with their masters
proc block_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# Find the buffers of timing-driven placement
# Global placement keeps the buffers of its own timing repair under the
# names that setup repair uses. The resizer numbers new cells in the order
# it makes them, whatever their name, and global placement runs ahead of
# slew repair, so a rebuffer cell numbered below the stage's first load_slew
# cell is one of global placement's.
proc placement_buffers {names} {
  set first_slew ""
  foreach name $names {
    if {[regexp {^load_slew([0-9]+)$} $name -> index] && ($first_slew eq "" || $index < $first_slew)} {
      set first_slew $index
    }
  }
  set found {}
  if {$first_slew eq ""} {
    puts "NOTE Cells by stage: placement added no slew repair buffer, so its rebuffer cells all count as setup repair"
    return $found
  }
  foreach name $names {
    if {[regexp {^rebuffer([0-9]+)$} $name -> index] && $index < $first_slew} {
      dict set found $name 1
    }
  }
  return $found
}

# Read the synthesized netlist
set netlist $build/synth/synth.v
puts "Cells by stage: reading $netlist"
read_verilog $netlist
link_design $top
set previous [block_cells]

# Start the counts at zero
foreach stage $stages {
  foreach kind $kinds {
    foreach table {total added removed resized} {
      set ${table}($stage,$kind) 0
    }
  }
  set swaps($stage) 0
}

# Count the synthesized cells
set previous_kinds {}
foreach name [dict keys $previous] {
  dict set synthesized $name 1
}
dict for {name master} $previous {
  set kind [cell_kind $name $master]
  dict set previous_kinds $name $kind
  incr total(synth,$kind)
  incr added(synth,$kind)
}

# Compare each stage with the one before
foreach stage [lrange $stages 1 end] {
  set file $build/[dict get $stage_files $stage]
  puts "Cells by stage: reading $file"
  ord::clear
  read_db $file
  set current [block_cells]

  # Find the new cells
  set new {}
  dict for {name master} $current {
    if {![dict exists $previous $name]} {
      lappend new $name
    }
  }
  set from_placement {}
  if {$stage eq "place"} {
    set from_placement [placement_buffers $new]
  }

  # Count the cells by kind
  set current_kinds {}
  set strays {}
  dict for {name master} $current {
    if {[dict exists $previous_kinds $name]} {
      set kind [dict get $previous_kinds $name]
      set old_master [dict get $previous $name]
      if {$old_master ne $master} {
        if {[string match DFFHQN* $old_master] && [string match SDFH* $master]} {
          incr swaps($stage)
        } else {
          incr resized($stage,$kind)
        }
      }
    } else {
      set kind [expr {[dict exists $from_placement $name] ? "placement" : [cell_kind $name $master]}]
      incr added($stage,$kind)
      if {$kind eq "unclassified"} {
        lappend strays $name
      }
    }
    dict set current_kinds $name $kind
    incr total($stage,$kind)
  }
  dict for {name kind} $previous_kinds {
    if {![dict exists $current $name]} {
      incr removed($stage,$kind)
    }
  }

  # Name a few unclassified cells
  if {[llength $strays]} {
    puts "NOTE Cells by stage: $stage adds [llength $strays] unclassified cells, such as [lrange $strays 0 4]"
  }

  # Sum the stage's changes
  set added_sum [tcl::mathop::+ {*}[lmap kind $kinds { set added($stage,$kind) }]]
  set removed_sum [tcl::mathop::+ {*}[lmap kind $kinds { set removed($stage,$kind) }]]
  set resized_sum [tcl::mathop::+ {*}[lmap kind $kinds { set resized($stage,$kind) }]]
  puts [format "Cells by stage: %-9s %6d added, %6d removed, %6d resized, %6d flops swapped to scan flops" \
    $stage $added_sum $removed_sum $resized_sum $swaps($stage)]
  set previous $current
  set previous_kinds $current_kinds
}

# Report each stage by kind
# Unclassified cells always get a line.
foreach stage $stages {
  set logic 0
  foreach kind $kinds {
    if {$kind ni $physical_kinds} {
      incr logic $total($stage,$kind)
    }
  }
  puts [format "Cells by stage: %-9s %6d cells, %5d taps, %6d decap, %6d fill" $stage $logic \
    $total($stage,taps) $total($stage,decap) $total($stage,fill)]
  foreach kind $kinds {
    set row [list $total($stage,$kind) $added($stage,$kind) $removed($stage,$kind) $resized($stage,$kind)]
    if {$kind ne "unclassified" && [tcl::mathop::+ {*}$row] == 0} continue
    puts [format "Cells by stage: %-9s   %-18s %6d now, %6d added, %6d removed, %6d resized" $stage \
      [dict get $kind_titles $kind] {*}$row]
  }
  puts [format "Cells by stage: %-9s   %-18s %6d flops" $stage "scan swaps" $swaps($stage)]
}

# Tabulate the changes by kind and stage
foreach {table title} {added added removed removed resized resized} {
  set line [format "%-18s" $title]
  foreach stage $stages {
    append line [format " %9s" $stage]
  }
  puts "Cells by stage: $line"
  foreach kind $kinds {
    set line [format "%-18s" [dict get $kind_titles $kind]]
    foreach stage $stages {
      append line [format " %9d" [set ${table}($stage,$kind)]]
    }
    puts "Cells by stage: $line"
  }
}
set line [format "%-18s" "scan swaps"]
foreach stage $stages {
  append line [format " %9d" $swaps($stage)]
}
puts "Cells by stage: $line"
