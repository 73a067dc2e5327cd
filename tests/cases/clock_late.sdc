# Source latency past the insertion limit
set_clock_latency -source 700 [get_clocks clk]
