# evcat_chip in functional mode

# Mode
# Scan is off and every clock mux passes its functional clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The same values at the core side of their input pads, which pass the pin
# through unchanged, so that a netlist search that stops at the pad cells
# sees them too.
set_case_analysis 0 [get_pins u_pad_test_mode/p2c]
set_case_analysis 0 [get_pins u_pad_scan_en/p2c]

# core_clk
create_clock -name core_clk -period 6.4 [get_ports core_clk]
set_clock_uncertainty -setup 0.192 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# tx_clk2x, core_clk / 2 behind its test mux
create_generated_clock -name tx_clk2x -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clocks.u_tx_clk2x_mux.u_mux/X]
set_clock_uncertainty -setup 0.384 [get_clocks tx_clk2x]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk2x]

# tx_clk_toggle, tx_clk_div and the forwarded tx_clk
# The tx_clk register is clocked from the inverted divider through a test
# mux of its own, so it takes the falling edges of tx_clk2x (core_clk edges
# 3, 5 and 7) as tx_clk_toggle. The register halves that into tx_clk_div,
# which is defined at the pad's input: on the register's own output the
# clock tree builder would stop.
create_generated_clock -name tx_clk_toggle -source [get_ports core_clk] -edges {3 5 7} \
    [get_pins u_clocks.u_tx_toggle_mux.u_mux/X]
create_generated_clock -name tx_clk_div -source [get_pins u_clocks.u_tx_toggle_mux.u_mux/X] \
    -master_clock tx_clk_toggle -divide_by 2 [get_pins u_pad_tx_clk/c2p]
create_generated_clock -name tx_clk -source [get_pins u_pad_tx_clk/c2p] -master_clock tx_clk_div \
    -combinational [get_ports tx_clk]
set_clock_uncertainty -setup 0.768 [get_clocks {tx_clk_toggle tx_clk_div tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {tx_clk_toggle tx_clk_div tx_clk}]

# lane_clk0 to lane_clk3
for {set lane 0} {$lane < 4} {incr lane} {
    create_clock -name lane_clk$lane -period 20.0 [get_ports "lane_clk\[$lane\]"]
}
set_clock_uncertainty -setup 0.6 [get_clocks lane_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks lane_clk*]

# host_clk
create_clock -name host_clk -period 40.0 [get_ports host_clk]
set_clock_uncertainty -setup 1.2 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

source constraints/chip/boundary.sdc

# Board loads
set_load 10.0 [get_ports {tx_clk tx_data[*] tx_frame scan_out[*]}]

# Port budgets count from the clocks at the pins, through the pads.

# Sensor lanes, both edges, centred in the eye
for {set lane 0} {$lane < 4} {incr lane} {
    set inputs [get_ports [list "lane_data\[[expr {4 * $lane}]\]" "lane_data\[[expr {4 * $lane + 1}]\]" \
        "lane_data\[[expr {4 * $lane + 2}]\]" "lane_data\[[expr {4 * $lane + 3}]\]" "lane_frame\[$lane\]"]]
    set_input_delay -clock lane_clk$lane -min 3.0 $inputs
    set_input_delay -clock lane_clk$lane -max 7.0 $inputs
    set_input_delay -clock lane_clk$lane -clock_fall -min 3.0 -add_delay $inputs
    set_input_delay -clock lane_clk$lane -clock_fall -max 7.0 -add_delay $inputs
}

# Host data on the forwarded clock, both edges
# Each tx_clk edge sits in the middle of a byte, so the host's 2.5 ns of
# setup and hold are met on the real edges with no exception.
set host_outputs [get_ports {tx_data[*] tx_frame}]
set_output_delay -clock tx_clk -max 2.5 $host_outputs
set_output_delay -clock tx_clk -min -2.5 $host_outputs
set_output_delay -clock tx_clk -clock_fall -max 2.5 -add_delay $host_outputs
set_output_delay -clock tx_clk -clock_fall -min -2.5 -add_delay $host_outputs

# Return lane
set_input_delay -clock host_clk -min 10.0 [get_ports {rx_data[*] rx_frame}]
set_input_delay -clock host_clk -max 30.0 [get_ports {rx_data[*] rx_frame}]

# Scan pins
# The tester's timing holds here too. scan_en is 0 in this mode, so no
# register captures what the chains carry, across the pins or from one
# partition's segment to the next. Their hold checks stay.
set_input_delay -clock core_clk 16.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk 16.0 [get_ports {scan_out[*]}]
# The bench run test=scan_noise changes scan_in at random in every core
# cycle with scan_en at 0, and every result must still match the model.
# make scan-noise repeats it on the routed netlists, where the chains exist
# and the last register of each segment feeds the next segment.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
set_false_path -setup -through [get_pins {u_quad*/scan_out[*]}] -to [get_clocks {core_clk tx_clk2x tx_clk_toggle}]
# Where a segment enters the host receiver or, inside the next partition,
# a lane's registers, the crossing keeps a bound of two core cycles, since
# u_quad3's scan pins lie 2 mm from the receiver.
set_max_delay 12.8 -ignore_clock_latency -through [get_pins {u_quad*/scan_out[*]}] \
    -to [get_clocks {host_clk lane_clk*}]

# Lockup latches into scan data inputs
# Each lockup latch feeds the next scan flop's SCD, through hold buffers at
# most. We collect the SCD pins where both the latch and the flop are on
# core_clk or a clock divided from it, and note which clocks each latch
# crosses between, since the stitching follows the placement.
set core_clocks {core_clk tx_clk2x tx_clk_toggle}
set lockup_scan_inputs {}
set lockup_crossings {}
foreach output [get_pins -quiet scan_lockup_*/Q] {
    set latch [get_name [get_cells -of_objects $output]]
    set latch_clocks [lmap clock [get_property [get_pins $latch/GATE_N] clocks] { get_name $clock }]
    set frontier [list $output]
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set master [get_property $cell ref_name]
                if {[string match */SCD [get_full_name $load]]} {
                    set flop_clocks [lmap clock [get_property [get_pins [get_name $cell]/CLK] clocks] { get_name $clock }]
                    foreach from $latch_clocks {
                        foreach to $flop_clocks {
                            lappend lockup_crossings [list $from $to]
                        }
                    }
                    set clocks [concat $latch_clocks $flop_clocks]
                    if {[llength $latch_clocks] && [llength $flop_clocks]
                            && ![llength [lmap clock $clocks { expr {$clock in $core_clocks ? [continue] : $clock} }]]} {
                        lappend lockup_scan_inputs $load
                    }
                } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set frontier $next
    }
}

if {[llength $lockup_scan_inputs]} {
    # A lockup latch opens on the low phase and the flop after it captures
    # on the next rising edge, so the path has only the low phase, which
    # the pads shorten with slow board edges. The kit's scan flops check
    # setup on SCD whatever SCE holds, but scan_en is 0 in this mode and
    # SCD is never captured: test=scan_noise and make scan-noise show the
    # chains carry no data here, and make lockup-sce proves on the routed
    # chip that each of these flops' SCE follows the scan_en pad through
    # buffers and inverters alone and that its next state ignores SCD while
    # SCE is 0. Hold on these pins stays timed.
    set_false_path -setup -to $lockup_scan_inputs
}

# Reset
set_input_delay -clock core_clk 0.0 [get_ports rst_n]

# rst_n is asynchronous and reaches only the reset synchronizers of each
# level. Its path is bounded to two core cycles, since the pad on the north
# edge lies up to 3 mm from the synchronizers and the partition pins.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Crossings between host_clk and core_clk
# The host FIFO's Gray pointers, the malformed counts and the break reset
# pass through two-stage synchronizers. One core cycle bounds their skew,
# so a Gray word changes one bit at a time at the far side.
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# Crossing from host_clk to tx_clk2x
# Only the top scan segment can cross here, where the stitching puts a
# lockup latch on host_clk before a tx_clk2x flop.
if {[list host_clk tx_clk2x] in $lockup_crossings} {
    # scan_en is 0 in this mode. The bound of two core cycles keeps the
    # crossing timed.
    set_max_delay 12.8 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks tx_clk2x]
    set_false_path -hold -from [get_clocks host_clk] -to [get_clocks tx_clk2x]
}
