# Layout session setup

source flow/settings.tcl

# Tool hooks
# Commands that one layout tool spells its own way are defined there.
source $::env(LAYOUT_HOOKS)

# Read LEF
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef

# Read Liberty by corner
# LVT comes first in each corner, since the first library sets the units, and
# only LVT has flops.
define_corners {*}$corner_names
set libs $platform/lib/NLDM
foreach {corner tag} $corner_tags {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
      lappend files $libs/asap7sc7p5t_${group}${vt}_${tag}_nldm_${date}.lib.gz
    }
  }
  set files [linsert $files 4 $libs/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib]
  lappend files $macro_lib
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

set_dont_use $dont_use_cells
if {[llength $padded_cells]} {
  set_placement_padding -masters [get_lib_cells $padded_cells] -left 1 -right 1
}

# Read constraints, failing on a query that matches nothing
# Each name or pattern of a query is looked up on its own, so one that
# matches nothing fails even beside others that match.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set patterns {}
      set flags {}
      set checked [expr {"-quiet" ni $args && "-of_objects" ni $args}]
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -hsc}} {
          incr index
        } elseif {$word in {-regexp -nocase -hierarchical}} {
          lappend flags $word
        } elseif {![string match -* $word]} {
          lappend patterns {*}$word
        }
      }
      foreach pattern [expr {$checked ? $patterns : {}}] {
        if {![llength [::unchecked_QUERY -quiet {*}$flags $pattern]]} {
          error "QUERY $pattern matches nothing"
        }
      }
      return [::unchecked_QUERY {*}$args]
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

# Read every constraints file of a mode
proc read_mode_constraints {mode} {
  global mode_constraints
  foreach sdc [dict get $mode_constraints $mode] {
    read_constraints $sdc
  }
}

# Check the SRAM clock pins' hold uncertainty
# The figure is read back from the worst hold path into an SRAM input, as
# the stage's constraints give it.
proc check_sram_hold_uncertainty {stage} {
  global sram_hold_uncertainty
  set srams [get_cells -filter "ref_name == fakeram_256x64" *]
  set inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
  sta::redirect_string_begin
  report_checks -path_delay min -to $inputs -format full_clock_expanded
  set report [sta::redirect_string_end]
  if {![regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $report -> uncertainty]} {
    error "$stage: the hold report of the SRAM inputs gives no clock uncertainty"
  }
  puts [format "%s: SRAM clock pins' hold uncertainty %.1f ps, %.1f ps wanted" $stage $uncertainty $sram_hold_uncertainty]
  if {abs($uncertainty - $sram_hold_uncertainty) > 0.05} {
    error [format "%s times the SRAM inputs' hold with %.1f ps of uncertainty, not %.1f ps" $stage $uncertainty $sram_hold_uncertainty]
  }
}

# Name a port's buffer
proc port_buffer_name {port} {
  return "portbuf_[string map {[ _ ] {}} $port]"
}

# Tell whether a clock port's tree is built
# Before the tree the port, or its port buffer, drives the registers
# themselves.
proc clock_tree_found {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set port_buffer [$block findInst [port_buffer_name $port]]
  if {$port_buffer ne "NULL"} {
    set net [[$port_buffer findITerm Y] getNet]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Fail on open timing
proc check_constraints {} {
  if {![check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks]} {
    error "the constraints leave ports, registers or endpoints untimed"
  }
}

# Fail on an open supply
# Every supply pin must sit on its own net, and each net's grid must hold
# together.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not on their net, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Convert lengths to database units
proc database_units {lengths} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap length $lengths { expr {round($length * $dbu)} }
}

# Add the clock gates' setup margin for the repair
# A clock pin's uncertainty replaces the clock's for the checks at that pin.
proc add_gate_margin {} {
  global gate_setup_margin
  if {!$gate_setup_margin} return
  set pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == CLK"]
  set_clock_uncertainty -setup [expr {30 + $gate_setup_margin}] $pins
  puts [format "Repair: %d clock gates get %d ps of setup margin" [llength $pins] $gate_setup_margin]
}
