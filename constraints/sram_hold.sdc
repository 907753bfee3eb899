# SRAM hold margin

# SRAM inputs
# The SRAM has only a typical view, with one 50 ps hold figure for every
# corner, so each SRAM input is held to 15 ps of hold slack beyond the clock's
# 8 ps hold uncertainty. A clock pin's uncertainty takes the place of the
# clock's for the checks at that pin, so the setup figure is given again.
set_clock_uncertainty -setup 30 [get_pins {*u_macro/clk}]
set_clock_uncertainty -hold 23 [get_pins {*u_macro/clk}]
