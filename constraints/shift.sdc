# Scan shift mode constraints

# Functional core_clk period, for the reset bound
if {![info exists functional_period]} {
  set functional_period 1000
}

# Shift clocks
# The tester drives both clock ports at 100 MHz in phase, so the crossings
# stay synchronous paths.
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 1 [get_ports axi_clk]
set axi_period $core_period

# Scan enable
# Hold scan_en high so that every scan flop shifts and every clock gate is
# open.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Core clock ports
# Chains 0 to 14 hold core_clk flops and chain 15 the axi_clk flops, so each
# chain's ports count against its own clock.
set core_ports {fill_* cand_* res_* scan_en}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 2000 [get_ports -filter "direction == input" $core_ports]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" $core_ports]
set_output_delay {*}$core_outside -max 2000 [get_ports -filter "direction == output" $core_ports]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" $core_ports]

# AXI4-Lite slave and its scan chain
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready scan_in[15]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* scan_out[15]}]
set_input_delay {*}$axi_outside -max 2000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 2000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

source constraints/resets.sdc
