# Faulty scan chain

# Read the layout
# A used spare flop is taken out of its chain: the flop after it takes its
# SI net, and its own SI goes to its group's tie net.
set faulty_db $::env(FAULTY_DB)
set faulty_netlist $::env(FAULTY_NETLIST)
source flow/setup.tcl
set layout $::env(LAYOUT_DB)
puts "Faulty chain: reading $layout"
read_db $layout
set block [ord::get_db_block]

# Choose the used spare flop
set victim ""
set channel [open $::env(USED_SPARES)]
foreach line [split [read $channel] "\n"] {
  set name [string trim [regsub {#.*$} $line ""]]
  if {$victim eq "" && [regexp {^spare_(.+)_sdff_[0-9]+$} $name -> group]} {
    set victim [$block findInst $name]
  }
}
close $channel
if {$victim eq "" || $victim eq "NULL"} {
  error "no used spare flop in $::env(USED_SPARES)"
}

# Bypass it
set previous [[$victim findITerm SI] getNet]
set output [[$victim findITerm QN] getNet]
set moved 0
foreach iterm [$output getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $previous
    incr moved
  }
}
if {$moved != 1} {
  error "[$victim getName] feeds $moved SI pins, not one"
}
set tie [$block findNet "spare_${group}_tie_0_net"]
if {$tie eq "NULL"} {
  error "no tie net spare_${group}_tie_0_net"
}
$victim setDoNotTouch 0
$tie setDoNotTouch 0
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect $tie
puts "Faulty chain: [$victim getName] left out of its chain, its SI on [$tie getName]"

# Write the faulty layout and netlist
write_db $faulty_db
write_verilog -remove_cells [concat $fill_cells $decap_cells TAPCELL_ASAP7_75t_L] $faulty_netlist
