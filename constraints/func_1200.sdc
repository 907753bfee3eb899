# Functional mode constraints, 1.2 GHz grade

# core_clk at 1.2 GHz
# The locked period of 0.833 ns is a ceiling, so the clock is 833 ps and not
# 833.33. Every bound that the shared files derive from the period follows.
set functional_period 833

source constraints/func.sdc
