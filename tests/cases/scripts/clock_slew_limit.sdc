set_max_transition 0.02 -clock_path [all_clocks]
