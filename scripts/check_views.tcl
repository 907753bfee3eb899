# View check

# Choose the side and the corner
# The block side times the routed database with its own constraints and
# writes its figures; the view side times a wrapper around the abstract and
# the timing view with the specification's port budgets, and compares.
set side $::env(CHECK_SIDE)
set ::env(VIEW_CORNER) $::env(CHECK_CORNER)
source flow/setup.tcl
set corner $::env(CHECK_CORNER)
set tag [dict get $corner_tags $corner]
set views $::env(VIEWS_DIR)
set output $views/check_views_$corner
puts "View check: $side side, $corner corner, views in $views"

# Group the ports
# A port falls into the first group that matches it. Clock and supply ports
# belong to none, and every other port must find one.
set groups {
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
set clock_ports {core_clk axi_clk}
proc port_groups {} {
  global groups clock_ports
  set members {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    set found ""
    foreach {group wanted patterns} $groups {
      foreach pattern $patterns {
        if {$found eq "" && $direction eq $wanted && [string match $pattern $name]} {
          set found $group
        }
      }
    }
    if {$found eq ""} {
      error "port $name ($direction) is in no group"
    }
    dict lappend members $found $port
  }
  return $members
}

# Take the worst slack of each group
# Untimed ports read INF. The reset group is split by endpoint, because the
# block bounds the wire to each synchronizer without clock latency.
proc worst {values} {
  set low INF
  foreach value $values {
    if {$value ne "INF" && ($low eq "INF" || $value < $low)} {
      set low $value
    }
  }
  return $low
}
proc group_slacks {members} {
  set slacks {}
  dict for {group ports} $members {
    if {$group eq "resets"} continue
    dict set slacks $group setup [worst [lmap port $ports { get_property $port slack_max }]]
    dict set slacks $group hold [worst [lmap port $ports { get_property $port slack_min }]]
  }
  return $slacks
}
proc ps {value} {
  if {$value eq "INF"} {
    return untimed
  }
  return [format %.2f $value]
}
proc untimed_ports {members} {
  set untimed {}
  dict for {group ports} $members {
    foreach port $ports {
      if {[get_property $port slack_max] eq "INF" && [get_property $port slack_min] eq "INF"} {
        lappend untimed [get_full_name $port]
      }
    }
  }
  return [lsort $untimed]
}
proc reset_paths {ports} {
  set found {}
  foreach port $ports {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set kind [expr {[llength [get_ports -quiet [get_full_name $endpoint]]] ? "outputs" : "synchronizers"}]
      lappend found [list [get_full_name $port] $kind [get_property $path slack] $path]
    }
  }
  return $found
}

if {$side eq "block"} {

  # Read the routed block with its own constraints
  read_db $build/final/final.odb
  read_spef $build/final/final.spef
  set ::clock_tree_built 1
  read_mode_constraints func
  set_propagated_clock [all_clocks]
  read_spef $build/final/final.spef
  puts [format "View check: block, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

  # Find the reference register of each clock
  # The constraints as the session holds them name it in every port delay.
  write_sdc $output.block.sdc
  set channel [open $output.block.sdc]
  set text [read $channel]
  close $channel
  set references {}
  foreach {line clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
  }
  set arrivals {}
  foreach clock [dict keys $references] {
    if {[dict size [dict get $references $clock]] != 1} {
      error "$clock has port delays from several registers: [dict keys [dict get $references $clock]]"
    }
    set pin [get_pins [dict keys [dict get $references $clock]]]
    dict set arrivals $clock [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    puts [format "View check: %s budgets count from %s, clock arrival %.2f ps late, %.2f ps early" $clock \
      [get_full_name $pin] {*}[dict get $arrivals $clock]]
  }

  # Find each clock's least period
  with_output_to_variable report {report_clock_min_period}
  set min_periods {}
  foreach {line clock period} [regexp -all -inline {(\S+) period_min = ([-0-9.]+)} $report] {
    dict set min_periods $clock $period
  }

  # Time the port groups
  # With pessimism removal the budget's reference register shares the
  # block's tree with the port's register, which no register of the chip
  # does. The view comparison therefore takes the figures without it.
  set members [port_groups]
  set signed_off [group_slacks $members]
  set sta_crpr_enabled 0
  set slacks [group_slacks $members]

  # Time the resets
  # The view folds the synchronizer's clock arrival from the clock pin into
  # its arc, which the block's bound ignores, so the wrapper's slack is
  # larger by that arrival.
  set clock_pins {}
  foreach clock [all_clocks] {
    set pins [get_pins -of_objects [get_nets -of_objects [get_property $clock sources]]]
    dict set clock_pins [get_name $clock] [worst [lmap pin $pins { get_property $pin arrival_min_rise }]]
  }
  set resets {}
  foreach path [reset_paths [dict get $members resets]] {
    lassign $path port kind slack handle
    set folded 0.0
    if {$kind eq "synchronizers"} {
      set capture [get_property $handle endpoint_clock_pin]
      set clock [get_name [get_property $handle endpoint_clock]]
      set folded [expr {[get_property $capture arrival_min_rise] - [dict get $clock_pins $clock]}]
    }
    if {![dict exists $resets "$port to $kind"] || $slack < [lindex [dict get $resets "$port to $kind"] 0]} {
      dict set resets "$port to $kind" [list $slack $folded]
    }
  }

  # Write the figures
  set channel [open $output.block.figures w]
  puts $channel [list arrivals $arrivals signed_off $signed_off slacks $slacks resets $resets untimed [untimed_ports $members] min_periods $min_periods]
  close $channel
  dict for {group figures} $slacks {
    puts [format "View check: block %-13s setup %9s ps, hold %9s ps, or %s and %s ps with pessimism removal" $group \
      [ps [dict get $figures setup]] [ps [dict get $figures hold]] [ps [dict get $signed_off $group setup]] [ps [dict get $signed_off $group hold]]]
  }
  dict for {name figures} $resets {
    puts [format "View check: block %s, setup %.2f ps, synchronizer clock %.2f ps" $name {*}$figures]
  }
  puts "View check: wrote $output.block.figures"

} elseif {$side eq "view"} {

  # Read the block's figures and constraints
  set channel [open $output.block.figures]
  set block [read $channel]
  close $channel
  set channel [open $output.block.sdc]
  set text [read $channel]
  close $channel

  # Read the views as the chip reads them
  read_lef $views/$top.lef
  read_liberty -corner $corner $views/${top}_$tag.lib

  # Check the views against each other
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "the abstract holds no macro $top"
  }
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [$mterm getSigType]
    } else {
      dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  set lib_pins {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells ${top}_$tag/$top]] {
    dict set lib_pins [get_full_name $pin] [get_property $pin direction]
  }
  if {[lsort -stride 2 $lef_pins] ne [lsort -stride 2 $lib_pins]} {
    error "the abstract's and the timing view's pins differ"
  }
  set clock_uses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in $clock_ports} {
      lappend clock_uses [$mterm getName] [$mterm getSigType]
    }
  }
  puts "View check: [dict size $lef_pins] signal pins in both views, clock pins $clock_uses, supply pins $supplies"

  # Write the wrapper
  # It brings every signal pin of the block out to a port of the same name.
  set buses {}
  foreach name [lsort -dictionary [dict keys $lef_pins]] {
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base index]} {
      set width [expr {[dict exists $buses $base] ? max([dict get $buses $base], $index + 1) : $index + 1}]
      dict set buses $base $width
      dict set directions $base [dict get $lef_pins $name]
    } else {
      dict set buses $name 0
      dict set directions $name [dict get $lef_pins $name]
    }
  }
  set wrapper $output.wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${top}_wrapper ("
  puts $channel "  [join [dict keys $buses] ",\n  "]"
  puts $channel ");"
  dict for {name width} $buses {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $name] $range$name;"
  }
  puts $channel "  $top u_block ("
  puts $channel "    [join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] ",\n    "]"
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_wrapper

  # Read the budgets of the specification
  # Each [[timing.port]] entry of the functional mode gives input and output
  # delays in ns, and the first entry that names a port binds it.
  set channel [open signoff/ashtarak_gme.limits.toml]
  set limits [split [read $channel] \n]
  close $channel
  set entries {}
  set in_port 0
  foreach line $limits {
    if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*$} $line -> table]} {
      set in_port [expr {$table eq "timing.port"}]
      if {$in_port} {
        lappend entries {}
      }
    } elseif {$in_port && [regexp {^\s*(\w+)\s*=\s*(.+?)\s*$} $line -> key value]} {
      if {$key ni {name modes input_ns output_ns driver load_ff}} {
        error "limits: unknown key $key of a timing.port entry"
      }
      set entry [lindex $entries end]
      dict set entry $key [string map {\" "" , " " \[ "" \] ""} $value]
      lset entries end $entry
    } elseif {$in_port && ![regexp {^\s*(#.*)?$} $line]} {
      error "limits: can't read '$line'"
    }
  }
  set budgets {}
  foreach entry $entries {
    if {"func" in [dict get $entry modes]} {
      lappend budgets $entry
    }
  }
  proc budget {port key} {
    global budgets
    foreach entry $budgets {
      foreach pattern [dict get $entry name] {
        if {[dict exists $entry $key] && [string match $pattern $port]} {
          return [dict get $entry $key]
        }
      }
    }
    error "no budget gives $key of $port"
  }

  # Replay the block's clocks and exceptions
  # Clocks, uncertainty, case analysis, derates and the reset bounds are the
  # block's own. Port delays, drivers and loads come from the specification.
  set statements [split [regsub -all {\\\n\s*} $text " "] \n]
  set port_clocks {}
  set clocks {}
  set internal {}
  foreach statement $statements {
    set command [lindex [regexp -inline {^\s*(\S+)} $statement] 1]
    if {$command eq "" || [string match #* $command] || $command in {current_design set_driving_cell set_load}} {
      continue
    }
    if {$command in {set_input_delay set_output_delay} && [string match *-reference_pin* $statement]} {
      regexp {\-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $statement -> clock port
      dict set port_clocks $port $clock
      continue
    }
    if {$command ni {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_case_analysis
        set_timing_derate set_max_delay set_min_delay set_false_path set_multicycle_path set_input_delay set_output_delay}} {
      error "block constraints: can't replay '$statement'"
    }

    # Leave out statements on internal pins
    # The wrapper holds the block's ports alone. Such a statement (the SRAM
    # hold margin) bears on paths inside the block, which the wrapper doesn't
    # time, so it is noted and not replayed.
    if {[string match {*\[get_pins *} $statement]} {
      puts [format "NOTE %-34s not replayed: %s" "$corner internal pins" [string trim $statement]]
      lappend internal $statement
      continue
    }
    if {$command in {create_clock create_generated_clock}} {
      regexp {\-name (\S+)} $statement -> clock
      lappend clocks $clock
    }
    eval $statement
  }

  # Put the chip's registers on clocks of their own
  # The chip's tree balances its registers against the block's, so they see
  # each clock the block's reference arrival after the block's pin. The wrapper
  # has no tree, and gives that arrival to a virtual clock instead.
  dict for {clock figures} [dict get $block arrivals] {
    lassign $figures late early
    create_clock -name ${clock}_outside -period [get_property [get_clocks $clock] period]
    set_clock_latency -source -late $late [get_clocks ${clock}_outside]
    set_clock_latency -source -early $early [get_clocks ${clock}_outside]
  }
  foreach statement $statements {
    if {![string match set_clock_uncertainty* $statement] || $statement in $internal} continue
    set variants [list $statement]
    foreach clock $clocks {
      foreach variant $variants {
        lappend variants [string map [list "\{$clock\}" "\{${clock}_outside\}" " $clock" " ${clock}_outside"] $variant]
      }
    }
    foreach variant [lsort -unique [lrange $variants 1 end]] {
      eval $variant
    }
  }

  # Apply the port budgets
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $port_clocks $name]} continue
    set clock [dict get $port_clocks $name]_outside
    if {[get_property $port direction] eq "input"} {
      lassign [budget $name input_ns] low high
      set_input_delay -clock $clock -min [expr {1000 * $low}] $port
      set_input_delay -clock $clock -max [expr {1000 * $high}] $port
    } else {
      lassign [budget $name output_ns] low high
      set_output_delay -clock $clock -min [expr {1000 * $low}] $port
      set_output_delay -clock $clock -max [expr {1000 * $high}] $port
    }
  }
  set driver [budget * driver]
  set driver_pin [get_full_name [get_lib_pins -of_objects [lindex [get_lib_cells */$driver] 0] -filter "direction == output"]]
  set_driving_cell -lib_cell $driver -pin $driver_pin [all_inputs]
  set_load [budget * load_ff] [all_outputs]
  puts "View check: [dict size $port_clocks] ports with budgets, $driver drivers, [budget * load_ff] fF loads"
  if {![check_setup -no_input_delay -no_output_delay -no_clock]} {
    error "the wrapper leaves ports or clocks without constraints"
  }

  # Compare each group with the block
  # The views may read less slack than the block but never more. The views
  # of releases 1.0 and 1.1 read at most 0.34 ps more, the fill inputs' hold
  # aside, so 0.5 ps is left for the model's rounding. That hold read about
  # 2 ps more through the unbuffered fill pins, which release 1.2 buffers.
  # Good views read up to 0.74 ps less, so a view more than 3.0 ps below the
  # block is taken as broken. A view that counts the clock port's driver into
  # its arcs is off by that driver either way, about 1.4 ps behind a port
  # buffer and 4.4 to 5.5 ps without, and fails on its optimistic half.
  set optimism_limit 0.5
  set pessimism_limit 3.0

  # Waived pessimism
  # In release 2.0.1 the view writer times OAI22x1's B1 to Y arc on
  # cand_valid's hold path into u_refine.tail about 5.9 ps faster than the
  # block's timing does at SS (1.7 ps at FF), so the view reads that group's
  # hold 5.87 ps low. A low reading is safe for the chip, so that group is
  # held to 6.5 ps.
  set pessimism_waivers {}
  if {$layout_variant eq "2.0"} {
    dict set pessimism_waivers "slow cand_inputs hold" 6.5
  }
  set failures 0
  proc judge {name view block {allowance 0.0} {sense 1}} {
    global optimism_limit pessimism_waivers failures
    set pessimism_limit $::pessimism_limit
    set waived [dict exists $pessimism_waivers $name]
    if {$waived} {
      set pessimism_limit [dict get $pessimism_waivers $name]
    }
    set verdict ""
    if {$view eq "INF" || $block eq "INF"} {
      set passed [expr {$view eq $block}]
      set gap "-"
    } else {
      set gap [expr {$view - $block - $allowance}]
      set optimism [expr {$sense * $gap}]
      set passed [expr {$optimism <= $optimism_limit && $optimism >= -$pessimism_limit}]
      if {$optimism > $optimism_limit} {
        set verdict ", optimistic"
      } elseif {!$passed} {
        set verdict ", pessimistic beyond $pessimism_limit ps"
      } elseif {$waived && $optimism < -$::pessimism_limit} {
        set verdict ", pessimistic beyond $::pessimism_limit ps, waived up to $pessimism_limit ps"
      }
      set gap [format %+.2f $gap]
    }
    puts [format "%-4s %-34s view %9s ps, block %9s ps, gap %7s ps%s" [expr {$passed ? "PASS" : "FAIL"}] $name [ps $view] [ps $block] $gap $verdict]
    if {!$passed} {
      incr failures
    }
  }
  set members [port_groups]
  set untimed [untimed_ports $members]
  if {$untimed ne [dict get $block untimed]} {
    puts "FAIL $corner untimed ports: view $untimed, block [dict get $block untimed]"
    incr failures
  } else {
    puts "PASS [format %-34s "$corner untimed ports"] [expr {[llength $untimed] ? $untimed : "none"}] in both"
  }
  set slacks [group_slacks $members]
  dict for {group figures} [dict get $block slacks] {
    foreach check {setup hold} {
      judge "$corner $group $check" [dict get $slacks $group $check] [dict get $figures $check]
    }
  }
  set resets {}
  foreach path [reset_paths [dict get $members resets]] {
    lassign $path port kind slack
    if {![dict exists $resets "$port to $kind"] || $slack < [dict get $resets "$port to $kind"]} {
      dict set resets "$port to $kind" $slack
    }
  }
  dict for {name figures} [dict get $block resets] {
    lassign $figures slack folded
    if {![dict exists $resets $name]} {
      judge "$corner $name" INF $slack
    } else {
      judge "$corner $name" [dict get $resets $name] $slack $folded
    }
  }

  # Compare the least periods
  # The view holds a period check on a clock pin where its writer gave one.
  # A view that asks for a shorter period than the block is optimistic.
  with_output_to_variable report {report_check_types -min_period -max_count 100}
  set view_periods {}
  foreach {line pin period} [regexp -all -inline -line {^u_block/(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s} $report] {
    dict set view_periods $pin $period
  }
  if {![dict size $view_periods]} {
    puts "FAIL $corner least periods: the timing view holds no period check"
    incr failures
  }
  dict for {clock period} [dict get $block min_periods] {
    set pin [get_full_name [get_property [get_clocks $clock] sources]]
    if {[dict exists $view_periods $pin]} {
      judge "$corner $clock least period" [dict get $view_periods $pin] $period 0.0 -1
    } else {
      puts [format "NOTE %-34s no period check in the timing view, block %.2f ps" "$corner $clock least period" $period]
    }
  }

  foreach group [dict keys [dict get $block slacks]] {
    foreach check {setup hold} {
      set signed_off [dict get $block signed_off $group $check]
      set credit [expr {$signed_off eq "INF" ? 0 : $signed_off - [dict get $block slacks $group $check]}]
      if {$credit > 0.005} {
        puts [format "NOTE %-34s the block's own slack takes %.2f ps of pessimism removal against its reference register" "$corner $group $check" $credit]
      }
    }
  }

  # Check the input pin capacitance
  # Release 1.2 buffers every port at its pin, which holds each input pin of
  # the timing view to the specification's 3.0 fF.
  if {$port_buffers} {
    set pin_capacitance_limit 3.0
    set cell_pins {}
    foreach pin [get_lib_pins -of_objects [get_lib_cells ${top}_$tag/$top]] {
      if {[get_property $pin direction] eq "input"} {
        dict set cell_pins [get_full_name $pin] [get_property $pin capacitance]
      }
    }
    set input_groups [dict create clocks [get_ports $clock_ports]]
    dict for {group ports} $members {
      if {[get_property [lindex $ports 0] direction] eq "input"} {
        dict set input_groups $group $ports
      }
    }
    dict for {group ports} $input_groups {
      set largest 0.0
      set largest_port ""
      foreach port $ports {
        set name [get_full_name $port]
        set capacitance [dict get $cell_pins $name]
        if {$capacitance > $largest} {
          set largest $capacitance
          set largest_port $name
        }
      }
      set passed [expr {$largest <= $pin_capacitance_limit}]
      puts [format "%-4s %-34s largest %.2f fF (%s), limit %.1f fF" [expr {$passed ? "PASS" : "FAIL"}] \
        "$corner $group pin capacitance" $largest $largest_port $pin_capacitance_limit]
      if {!$passed} {
        incr failures
      }
    }
  }

  # Verdict
  if {$failures} {
    error "$failures view checks failed at the $corner corner"
  }
  puts "View check: $corner corner, no group more than $optimism_limit ps optimistic or $pessimism_limit ps pessimistic"

} else {
  error "unknown side $side"
}
