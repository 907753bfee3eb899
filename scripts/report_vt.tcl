# Threshold voltage share

# Read the layout
# LAYOUT_DB names a database of the layout flow.
source flow/setup.tcl
set layout $::env(LAYOUT_DB)
puts "Vt: reading $layout"
read_db $layout

# Target
set slvt_limit 28.0

# Count cells by threshold voltage
# Every standard cell counts but taps, fill and decap cells, which carry no
# logic.
set counts {L 0 R 0 SL 0}
set others 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [string match TAPCELL* $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    incr others
  }
}
if {$others} {
  error "$others cells have no known threshold voltage"
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {!$cells} {
  error "no standard cells in $layout"
}

# Report
foreach vt {L R SL} name {LVT RVT SLVT} {
  puts [format "Vt: %-4s %6d cells, %5.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt_share > $slvt_limit} {
  puts [format "FAIL SLVT share %.1f%% of %d cells, over %.0f%%" $slvt_share $cells $slvt_limit]
  error "the SLVT share is over its limit"
}
puts [format "PASS SLVT share %.1f%% of %d cells, limit %.0f%%" $slvt_share $cells $slvt_limit]
