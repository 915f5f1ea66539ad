source constraints/srg_func.sdc

# Uncertainty far beyond any slack, so that setup and hold must both fail
set_clock_uncertainty -setup 400 [get_clocks core_clk]
set_clock_uncertainty -hold 400 [get_clocks core_clk]
