# Lane read side: the write side is seen down before it is seen up again

# legal holds the lane reset for the interface's 32 core cycles and must be
# proved, and reaches shows such a reset ending with the read side enabled
# again. short_reset holds it for one cycle and must fail, since that is
# where the read side's hold case is reached.
[tasks]
legal
reaches
short_reset

[options]
legal: mode prove
reaches: mode cover
reaches: depth 120
short_reset: mode bmc
short_reset: depth 60
short_reset: expect fail
multiclock on
timeout 900

[engines]
legal: abc pdr
reaches: smtbmc yices
short_reset: abc bmc3

[script]
read_slang --ignore-assertions kit_cells.v lane_macro.v evcat_clock_mux.v evcat_reset_sync.v evcat_sync2.v evcat_sram_2p_256x16.v evcat_lane_capture.v evcat_lane_write.v evcat_lane_read.v evcat_lane_decoder.v evcat_lane_emitter.v evcat_lane_count.v evcat_lane.v evcat_lane_probe.sv --top evcat_lane_probe
read_verilog -sv -formal evcat_lane_enable_formal.sv
~short_reset: chparam -set LANE_RESET_MIN 32 evcat_lane_enable_formal
short_reset: chparam -set LANE_RESET_MIN 1 evcat_lane_enable_formal
prep -top evcat_lane_enable_formal

[files]
tests/formal/host_rx_fifo/kit_cells.v
tests/formal/lane_enable/lane_macro.v
tests/formal/lane_enable/evcat_lane_probe.sv
tests/formal/lane_enable/evcat_lane_enable_formal.sv
rtl/common/evcat_clock_mux.v
rtl/common/evcat_reset_sync.v
rtl/common/evcat_sync2.v
rtl/common/evcat_sram_2p_256x16.v
rtl/quad/evcat_lane_capture.v
rtl/quad/evcat_lane_write.v
rtl/quad/evcat_lane_read.v
rtl/quad/evcat_lane_decoder.v
rtl/quad/evcat_lane_emitter.v
rtl/quad/evcat_lane_count.v
rtl/quad/evcat_lane.v
