# Clocks of one unit synthesized on its own, for the cell count by unit

foreach {port period} {clk 6.4 core_clk 6.4 tx_clk2x 12.8 toggle_clk 12.8 lane_clk 20.0 host_clk 40.0 host_clk_pad 40.0} {
    if {[llength [get_ports -quiet $port]]} {
        create_clock -name $port -period $period [get_ports $port]
    }
}
