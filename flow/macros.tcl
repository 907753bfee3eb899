# Macro placement

# Find the tile buffer banks
# The reference banks R0 to R3 and the source banks S0 and S1 are found by
# their instance names, in index order.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set reference_banks [lsort -dictionary [lsearch -all -inline $banks *ref_bank*]]
set source_banks [lsort -dictionary [lsearch -all -inline $banks *src_bank*]]
if {[llength $banks] != 6 || [llength $reference_banks] != 4 || [llength $source_banks] != 2} {
  error "expected four reference and two source banks, found: $banks"
}
lassign $reference_banks r0 r1 r2 r3
lassign $source_banks s0 s1
set banks [concat $reference_banks $source_banks]

# Size a bank
set bank_master [[$block findInst $r0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Place reference banks
# Two facing pairs stand along the top of the left arm. The left bank of
# each pair is mirrored, so that both banks' pins face the channel between
# them, which holds the bank registers and their hold buffers.
set bank_y [expr {$core_top - $bank_height}]
set x [expr {ceil($left_keepout / $grid) * $grid}]
foreach {left right} [list $r0 $r1 $r2 $r3] {
  place_macro -macro_name $left -location [list $x $bank_y] -orientation MY
  set x [expr {$x + $bank_width + $bank_channel}]
  place_macro -macro_name $right -location [list $x $bank_y] -orientation R0
  set x [expr {$x + $bank_width + $bank_pair_gap}]
}
if {$x - $bank_pair_gap + $macro_halo > $core_notch_left} {
  error "the reference banks reach past the notch at x = $core_notch_left um"
}

# Place source banks
# The source pair faces its own channel at the elbow, with its top on the
# core's edge under the notch. Wires from the channel to the gather and the
# left arm cross the top of S0 in the die margin along the notch, because
# the bank itself blocks M2 to M4.
set bank_y [expr {$core_notch_bottom - $bank_height}]
set x $notch_left
place_macro -macro_name $s0 -location [list $x $bank_y] -orientation MY
set x [expr {$x + $bank_width + $bank_channel}]
place_macro -macro_name $s1 -location [list $x $bank_y] -orientation R0

# Fix the banks
foreach name $banks {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Bank %s: %s at (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Reserve room in the pin channels
# Each SRAM input needs hold buffers, so the channel rows between the halos
# are filled at most half by other cells. The end caps of those rows stay
# outside the blockage.
set inset [expr {round(($macro_halo + 0.216) * $dbu)}]
foreach {left right} [list $r0 $r1 $r2 $r3 $s0 $s1] {
  set left_box [[$block findInst $left] getBBox]
  set right_box [[$block findInst $right] getBBox]
  set channel [odb::dbBlockage_create $block [expr {[$left_box xMax] + $inset}] [$left_box yMin] \
    [expr {[$right_box xMin] - $inset}] [$right_box yMax]]
  $channel setMaxDensity 50
}
