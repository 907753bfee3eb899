# Clock gating report

# Read the layout
# LAYOUT_DB names the final database, LAYOUT_DEF its DEF as the sign-off
# report names it among its inputs, and POWER_REPORT that report.
source flow/setup.tcl
foreach name {LAYOUT_DB LAYOUT_DEF POWER_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set layout $::env(LAYOUT_DB)
puts "Clock gating: reading $layout"
read_db $layout
set block [ord::get_db_block]
set clocks {core_clk axi_clk}

# Sort the cells a clock can reach
# Clock pins are known by name: A of a buffer or inverter, CLK of a clock
# gate or flop, clk of an SRAM.
proc clock_load {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    set kind sram
    set clock_pin clk
  } elseif {[string match ICG* $name]} {
    set kind gate
    set clock_pin CLK
  } elseif {[$master isSequential]} {
    set kind register
    set clock_pin CLK
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    set kind buffer
    set clock_pin A
  } else {
    set kind other
    set clock_pin ""
  }
  return [expr {$pin eq $clock_pin ? $kind : "other"}]
}
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Trace each clock tree
# Each net carries the clock gate nearest above it, if any, so a register
# counts as gated behind any number of buffers, inverters and gates.
set register_clock {}
set register_gate {}
set gate_clock {}
set gate_registers {}
set buffers {}
set srams {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "the layout has no $clock port"
  }
  set todo [list [list [$port getNet] ""]]
  set visited {}
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item net gate
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [plain_name $inst]
      switch [clock_load $iterm] {
        buffer {
          dict set buffers $name $clock
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend todo [list [$output getNet] $gate]
            }
          }
        }
        gate {
          dict set gate_clock $name $clock
          dict set gate_registers $name 0
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} {
            lappend todo [list $output $name]
          }
        }
        register {
          if {[dict exists $register_clock $name]} {
            error "$name is clocked by both [dict get $register_clock $name] and $clock"
          }
          dict set register_clock $name $clock
          dict set register_gate $name $gate
        }
        sram {
          dict set srams $name $gate
        }
        default {
          error "$clock reaches $name ([[$inst getMaster] getName]) at pin [[$iterm getMTerm] getName], which is no clock pin"
        }
      }
    }
  }
}

# Check every register hangs on a tree
set loose {}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  incr registers
  if {![dict exists $register_clock [plain_name $inst]]} {
    lappend loose [plain_name $inst]
  }
}
if {!$registers} {
  error "the layout has no register"
}
if {![dict size $gate_clock]} {
  error "the layout has no clock gate"
}
if {[llength $loose]} {
  error "[llength $loose] registers are on no clock tree, such as [lrange $loose 0 2]"
}

# Count registers by clock and by unit
# A unit is the first part of an instance name, which keeps the RTL's
# hierarchy in the flat netlist.
set by_clock {}
set by_unit {}
set unit_clocks {}
foreach clock $clocks {
  dict set by_clock $clock {0 0}
}
dict for {name clock} $register_clock {
  set gate [dict get $register_gate $name]
  set gated [expr {$gate ne ""}]
  if {$gated} {
    dict incr gate_registers $gate
  }
  set unit [lindex [split $name .] 0]
  if {$unit eq $name} {
    set unit top
  }
  lassign [dict get $by_clock $clock] count behind
  dict set by_clock $clock [list [incr count] [incr behind $gated]]
  lassign [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : {0 0}}] count behind
  dict set by_unit $unit [list [incr count] [incr behind $gated]]
  dict set unit_clocks $unit $clock 1
}

# Report the share behind a clock gate
proc share {count behind} {
  return [format "%5.1f%%" [expr {$count ? 100.0 * $behind / $count : 0.0}]]
}
puts [format "Clock gating: %-10s %9s %7s %6s %6s %8s" clock registers gated share gates buffers]
set total 0
set total_behind 0
foreach clock $clocks {
  lassign [dict get $by_clock $clock] count behind
  if {!$count} {
    error "$clock reaches no register"
  }
  set gates [llength [lsearch -all [dict values $gate_clock] $clock]]
  set tree [llength [lsearch -all [dict values $buffers] $clock]]
  puts [format "Clock gating: %-10s %9d %7d %6s %6d %8d" $clock $count $behind [share $count $behind] $gates $tree]
  incr total $count
  incr total_behind $behind
}
puts [format "Clock gating: %-10s %9d %7d %6s %6d %8d" all $total $total_behind [share $total $total_behind] \
  [dict size $gate_clock] [dict size $buffers]]
puts [format "Clock gating: %-13s %-16s %9s %7s %6s" unit clock registers gated share]
foreach unit [lsort -dictionary [dict keys $by_unit]] {
  lassign [dict get $by_unit $unit] count behind
  puts [format "Clock gating: %-13s %-16s %9d %7d %6s" $unit [join [dict keys [dict get $unit_clocks $unit]] ,] \
    $count $behind [share $count $behind]]
}

# Report the load of each gate
set loads [lsort -integer [dict values $gate_registers]]
set idle [llength [lsearch -all $loads 0]]
puts [format "Clock gating: %d gates drive %d to %d registers, %.0f on average%s" [llength $loads] \
  [lindex $loads 0] [lindex $loads end] [expr {double([tcl::mathop::+ {*}$loads]) / [llength $loads]}] \
  [expr {$idle ? ", $idle of them none" : ""}]]
set gated_srams [llength [lsearch -all -not [dict values $srams] ""]]
puts "Clock gating: [dict size $srams] SRAM clock pins on the trees, $gated_srams of them behind a gate"

# Read the power of the sustained workload
# The sign-off's power check runs the workload on the final netlist with
# extracted parasitics at TT. Its figures count only if they are of this
# layout's DEF and the check passed.
set report $::env(POWER_REPORT)
set def $::env(LAYOUT_DEF)
puts "Clock gating: reading $report"
set reader {
import json, sys
report = json.load(open(sys.argv[1]))
check = report["checks"]["power"]
figures = {"status": check["status"], "digest": report["inputs"][sys.argv[2]]}
figures["run"] = [item["text"] for item in check["items"] if item["name"] == "total"][0]
for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "workload_ns"):
    figures[name] = float(report["figures"][name])
for name, value in figures.items():
    print(f"{name}\t{value}")
}
if {[catch {exec python3 -c $reader $report $def} text]} {
  error "cannot read the power figures of $def from $report: $text"
}
set figures {}
foreach line [split $text \n] {
  dict set figures {*}[split $line \t]
}
set digest [lindex [exec sha256sum $def] 0]
if {[dict get $figures digest] ne $digest} {
  error "$report is of another $def (sha256 [string range [dict get $figures digest] 0 11], now [string range $digest 0 11])"
}
if {[dict get $figures status] ne "pass"} {
  error "the power check of $report did not pass ([dict get $figures status])"
}

# Split the clock power between buffers and gates
# Each cell's own figure is in the check's instance table. The clock figure
# holds the tree's cells with the wires and clock pins they drive, while the
# flops' internal clock power stays with the registers.
set table [file join [file dirname $report] power instances.tsv]
if {[catch {open $table} file]} {
  error "cannot read $table: $file"
}
gets $file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lsearch [split $header \t] total_w] < 0} {
  error "$table has an unknown header: $header"
}
set column [lsearch [split $header \t] total_w]
set split {buffer 0.0 gate 0.0}
set found 0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  if {[dict exists $buffers $name]} {
    dict set split buffer [expr {[dict get $split buffer] + 1000.0 * [lindex $fields $column]}]
    incr found
  } elseif {[dict exists $gate_clock $name]} {
    dict set split gate [expr {[dict get $split gate] + 1000.0 * [lindex $fields $column]}]
    incr found
  }
}
close $file
if {$found != [dict size $buffers] + [dict size $gate_clock]} {
  error "$table gives [expr {[dict size $buffers] + [dict size $gate_clock] - $found}] clock cells no figure"
}

# Report the clock power
set total_power [dict get $figures power_mw]
set clock_power [dict get $figures clock_power_mw]
puts "Clock gating: sign-off power [dict get $figures run], over [format %.0f [expr {[dict get $figures workload_ns] / 1000.0}]] us"
puts [format "Clock gating: clock network %.2f mW of %.2f mW (%.1f%%)" $clock_power $total_power [expr {100.0 * $clock_power / $total_power}]]

# Check the traced trees are the report's
# A gap means the report is of another database than LAYOUT_DB, or that the
# power tool counts other cells as clock cells, and either way the split is
# wrong.
set traced [expr {[dict get $split buffer] + [dict get $split gate]}]
if {abs($traced - $clock_power) > 0.01 * $clock_power} {
  error [format "the traced trees take %.2f mW, not the report's %.2f mW" $traced $clock_power]
}
puts [format "Clock gating: clock network %.2f mW in %d tree buffers and %.2f mW in %d gates, registers %.2f mW of their own" \
  [dict get $split buffer] [dict size $buffers] [dict get $split gate] [dict size $gate_clock] [dict get $figures sequential_power_mw]]
puts "Clock gating: power figures of $def (sha256 [string range $digest 0 11]) from $report"
