# Functional mode constraints

# core_clk
# The 1.0 GHz grade runs core_clk at 1000 ps. The 1.2 GHz grade's file sets
# functional_period to 833 ps and then reads this one.
if {![info exists functional_period]} {
  set functional_period 1000
}
set core_period $functional_period
create_clock -name core_clk -period $core_period [get_ports core_clk]

# axi_clk
# The integrator divides axi_clk from core_clk with rising edges aligned, so
# every crossing between the two is timed as a synchronous path.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]
set axi_period [expr {2 * $core_period}]

# Scan enable
# Hold scan_en low so that every scan flop and clock gate works on its
# functional inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Fill request and fill data
set_input_delay {*}$core_outside -max 450 [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" fill_*]
set_output_delay {*}$core_outside -max 450 [get_ports -filter "direction == output" fill_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" fill_*]

# Candidate in
set_input_delay {*}$core_outside -max 400 [get_ports -filter "direction == input" cand_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" cand_*]
set_output_delay {*}$core_outside -max 400 [get_ports cand_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cand_ready]

# Result out
set_input_delay {*}$core_outside -max 400 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 400 [get_ports -filter "direction == output" res_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" res_*]

# AXI4-Lite slave
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_outside -max 900 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 900 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan ports
# Chains 0 to 14 hold core_clk flops and chain 15 the axi_clk flops, so each
# chain's ports count against its own clock.
set core_scan {scan_en}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 500 [get_ports -filter "direction == input" $core_scan]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" $core_scan]
set_output_delay {*}$core_outside -max 500 [get_ports -filter "direction == output" $core_scan]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" $core_scan]
set_input_delay {*}$axi_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[15]}]

source constraints/resets.sdc
