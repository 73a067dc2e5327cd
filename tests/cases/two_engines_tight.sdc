# Hold uncertainty past the chain's margin at every corner
set_clock_uncertainty -hold 600 [get_clocks clk]
