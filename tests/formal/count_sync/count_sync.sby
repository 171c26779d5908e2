# Lane counters: a second synchronizer stage without reset changes no count

# legal holds every reset across a rising edge and must be proved, and
# reaches shows both counts moving after a second reset. short_reset lets
# rst_n rise before any edge, which the interface rules out, and must fail.
[tasks]
legal
reaches
short_reset

[options]
legal: mode prove
reaches: mode cover
reaches: depth 40
short_reset: mode bmc
short_reset: depth 12
short_reset: expect fail
multiclock on
timeout 600

[engines]
legal: abc pdr
reaches: smtbmc yices
short_reset: smtbmc z3

[script]
read_verilog evcat_sync2.v evcat_sync2_mutant.v evcat_lane_count.v
read_verilog -sv -formal evcat_count_sync_formal.sv
~short_reset: chparam -set RESET_EDGES 1 evcat_count_sync_formal
short_reset: chparam -set RESET_EDGES 0 evcat_count_sync_formal
prep -top evcat_count_sync_formal

[files]
tests/formal/count_sync/evcat_count_sync_formal.sv
rtl/common/evcat_sync2.v
rtl/quad/evcat_lane_count.v
evcat_sync2_mutant.v ${COUNT_SYNC_MUTANT}/evcat_sync2_mutant.v
