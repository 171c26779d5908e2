# A pulse-width limit of 3.3 ns on core_clk, which a 6.4 ns clock can only
# meet with both phases above half the period
set_min_pulse_width 3.3 [get_clocks core_clk]
