# Host FIFO write side: no break starts while it leaves its reset handshake

# A solver step is 3.2 ns. In rates, core_clk toggles every step (6.4 ns)
# and each half period of host_clk takes 6 or 7 steps, which covers every
# phase and drift of 40 ns against 6.4 ns. short_break reads the copy of
# the line module that make writes to $HOST_RX_MUTANT and must fail.
[tasks]
rates
short_break

[options]
rates: mode prove
short_break: mode bmc
short_break: depth 400
short_break: expect fail
multiclock on
timeout 900

[engines]
rates: abc pdr
short_break: abc bmc3

[script]
read_slang --ignore-assertions kit_cells.v evcat_sync2.v evcat_reset_sync.v evcat_host_rx.v evcat_host_rx_line.v evcat_host_rx_parser.v evcat_host_rx_fifo.v evcat_host_rx_read.v evcat_host_rx_count.v evcat_host_rx_probe.sv --top evcat_host_rx_probe
read_verilog -sv -formal evcat_host_rx_formal.sv
chparam -set HOST_HALF_MIN 6 -set HOST_HALF_MAX 7 -set CORE_HALF_MIN 1 -set CORE_HALF_MAX 1 evcat_host_rx_formal
prep -top evcat_host_rx_formal

[files]
tests/formal/host_rx_fifo/kit_cells.v
tests/formal/host_rx_fifo/evcat_host_rx_probe.sv
tests/formal/host_rx_fifo/evcat_host_rx_formal.sv
rtl/common/evcat_sync2.v
rtl/common/evcat_reset_sync.v
rtl/chip/evcat_host_rx.v
~short_break: rtl/chip/evcat_host_rx_line.v
short_break: evcat_host_rx_line.v ${HOST_RX_MUTANT}/evcat_host_rx_line.v
rtl/chip/evcat_host_rx_parser.v
rtl/chip/evcat_host_rx_fifo.v
rtl/chip/evcat_host_rx_read.v
rtl/chip/evcat_host_rx_count.v
