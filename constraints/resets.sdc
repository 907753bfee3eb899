# Reset ports

# Synchronizer inputs
# Both reset ports are asynchronous. A zero delay on the domain's clock only
# starts their paths at the pin, and every path from them is bounded below.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]

# Each reset port enters a two-flop synchronizer, which absorbs the arrival
# time, so its wires are only held to half a functional core_clk cycle, in
# every mode.
set_max_delay [expr {$functional_period / 2}] -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]

# The synchronizer takes the release at any time, so hold is not checked.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# Handshake outputs
# cand_ready, fill_ready, fill_req_valid and res_valid are ANDed with the raw
# core_rst_n, so they fall as the port falls. Bound that path to one core_clk
# period including the partner's output budget, so the partner sees the output
# low at the next edge. Each mode sets core_period and axi_period before it
# reads this file.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {cand_ready fill_ready fill_req_valid res_valid}]

# The AXI ready and valid outputs are ANDed with the raw axi_rst_n. Bound that
# path to one axi_clk period including the master's budget, so AXI sees RVALID
# and BVALID low from the first edge in reset.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n] -to [get_ports {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid}]
