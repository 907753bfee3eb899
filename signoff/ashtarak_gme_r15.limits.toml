# Ashtarak-GME 1.0 GHz grade sign-off limits, power and area recovery
# The limits of the 1.0 GHz grade, unchanged, with goals on power, energy and placed cells.

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is taken at 3 mW for power and static IR drop
[power]
macro_mw.fakeram_256x64 = 3.0

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Pixel fill from the DMA across the core
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Candidate in and result out, abutting motion search and mode decision
[[timing.port]]
name = ["cand_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AXI4-Lite, against axi_clk
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Other ports in func, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained workload on the 960x540 proxy picture: core_clk cycles per 8x8 block position scored, at two filter pairs
[[goal]]
figure = "bench_block_cycles"
max = 33.0

# Outline at RTL freeze: 53% utilization over the L gives a 190.08 x 146.88 um bounding box
[[goal]]
figure = "die_area_um2"
max = 27919.0

# Power on the sustained workload at TT, about a tenth below release 1.4's 63.44 mW
[[goal]]
figure = "power_mw"
max = 57.0

# Energy of that workload: 57.0 mW over release 1.4's window of 523,119 ns, so that a slower block gains nothing
[[goal]]
figure = "workload_energy_nj"
max = 29800.0

# Placed cells without tap, fill, decap or macros: release 1.4's 65,461 less about half of its setup and hold repair
[[goal]]
figure = "placed_cells"
max = 60000
