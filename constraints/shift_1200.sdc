# Scan shift mode constraints, 1.2 GHz grade

# Functional core_clk period, for the reset bound
set functional_period 833

source constraints/shift.sdc
