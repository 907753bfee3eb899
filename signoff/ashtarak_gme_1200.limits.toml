# Ashtarak-GME 1.2 GHz speed grade sign-off limits
# The block of release 1.2 at a core_clk of 1.2 GHz, in the same L outline,
# with the same pins, memories, modes, port budgets and Vt mix.

kind = "block"
kit = "asap7"

# Planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is taken at 3.6 mW for power and static IR drop: 3 mW at 1.0 GHz,
# scaled with the clock
[power]
macro_mw.fakeram_256x64 = 3.6

# Functional clocks: core_clk at 1.2 GHz, axi_clk divided by 2 from it
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Pixel fill from the DMA across the core: a wire delay, the same as at 1.0 GHz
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

# The outline of releases 1.0 to 1.2: a 190.08 x 146.88 um bounding box
[[goal]]
figure = "die_area_um2"
max = 27919.0
