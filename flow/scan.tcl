# Scan flops and chains

# Swap each flop for its scan twin
# SDFHx1 to x3 have the pins of DFFHQNx1 to x3 plus SE and SI, so each flop
# is made again under its own name with the same nets. Every SE pin joins
# scan_en; SI waits for the chains.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $master_name -> drive]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName] ($master_name)"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr count
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
      error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  puts "Scan: $count flops swapped to scan flops"
}

# Find the clock port behind a clock pin
# The trace goes back through clock gates, buffers and inverters.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Stitch the chains by location
# Flops are ordered along a serpentine over horizontal bands and cut into
# chains of equal length. The axi_clk flops form the last chain, so no chain
# changes clock. A chain never ends on a synchronizer's first stage, whose
# output must not reach a port.
proc stitch_scan_chains {chains band_height first_stage_pattern} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_height * $dbu)}]

  # Sort flops by clock and place
  global spare_pattern kept_ties
  set flops {core_clk {} axi_clk {}}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_pattern [$inst getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
      error "scan flop [$inst getName] is clocked from '$clock', not from a clock port"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $clock [list $row $key $inst]
  }

  # Share the chains out
  # The last chain takes the axi_clk flops, and the others share the rest.
  set axi_chains 1
  set core_chains [expr {$chains - $axi_chains}]

  set chain_index 0
  foreach {clock count} [list core_clk $core_chains axi_clk $axi_chains] {
    # Order by band, then along the band
    # lsort is stable, so the outer sort on the band decides and the key
    # orders the flops within each band.
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] { lindex $entry 2 }]
    set size [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set chain [lrange $ordered [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]

      # Keep a synchronizer's first stage off the chain's end
      set last [lindex $chain end]
      if {[string match $first_stage_pattern [$last getName]]} {
        set chain [linsert [lrange $chain 0 end-1] end-1 $last]
      }

      # Join scan_in and the flops
      set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
      set previous [$scan_in getNet]
      set port_buffer [$block findInst [port_buffer_name "scan_in\[$chain_index\]"]]
      if {$port_buffer ne "NULL"} {
        set previous [[$port_buffer findITerm Y] getNet]
      }
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        $scan_in connect $previous
      }
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
          [$inst findITerm QN] connect $previous
        }
      }

      # Drive scan_out from the last flop
      # The RTL ties each scan_out low through a buffer of its own, which now
      # takes the chain's end instead.
      set scan_out [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
      set buffer ""
      foreach iterm [$scan_out getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq ""} {
        error "scan_out\[$chain_index\] is not driven by a port buffer"
      }
      set held [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      [$buffer findITerm A] connect $previous
      $buffer setDoNotTouch $held
      if {[$buffer getPlacementStatus] ne "FIRM"} {
        $buffer setLocation {*}[[lindex $chain end] getLocation]
        $buffer setPlacementStatus PLACED
      }

      puts "Scan chain $chain_index: $clock, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
      incr chain_index
    }
  }

  # Remove ties left without loads
  # Spares and the revision ties stay, loaded or not.
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    if {[string match $spare_pattern [$inst getName]] || [string match $kept_ties [$inst getName]]} {
      $inst setDoNotTouch 1
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
