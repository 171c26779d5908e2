# Lane crossings inside the partitions, for the flat functional run

# The partition's own constraints bound its crossings between lane_clk and
# core_clk to one core cycle. The chip's constraints time each partition by
# its view and never see them, so each lane clock gets them here.
for {set lane 0} {$lane < 4} {incr lane} {
    set_max_delay 6.4 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    set_max_delay 6.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}
