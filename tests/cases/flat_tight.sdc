# Setup uncertainty far beyond the period
set_clock_uncertainty -setup 2000 [get_clocks clk]
