# Bank scheduler: every bank leaves its scrubber a slot in every frame

# schedule proves it for the scheduler, and plan_every for a copy that
# plans reads in all of read cycles 1 to 7, which make writes to
# $SCRUB_SLOTS_COPY. Both close by k-induction within 10 cycles, because the
# check also proves the read plan invariants of both designs. changed must
# find the copy reading where the scheduler does not, after the surface is
# written at reset, and plan_always must find a frame without a free slot in
# a copy that plans reads in every cycle, whose own plan invariants it
# leaves out.
[tasks]
schedule
plan_every
changed
plan_always

[options]
schedule: mode prove
schedule: depth 10
plan_every: mode prove
plan_every: depth 10
changed: mode prove
changed: expect fail
plan_always: mode prove
plan_always: expect fail
timeout 900
vcd_sim on

[engines]
schedule: smtbmc yices
plan_every: smtbmc yices
changed: abc pdr
plan_always: abc pdr

[script]
read_slang --ignore-assertions evcat_quad_reads.v evcat_quad_scrubber.v evcat_quad_scheduler.v evcat_quad_scheduler_every.v evcat_read_plan_formal.sv evcat_scrub_slots_formal.sv --top evcat_scrub_slots_formal
read_verilog -sv -formal evcat_scrub_slots_check.sv
schedule: chparam -set CHECK 0 evcat_scrub_slots_check
plan_every: chparam -set CHECK 1 evcat_scrub_slots_check
changed: chparam -set CHECK 2 evcat_scrub_slots_check
plan_always: chparam -set CHECK 1 -set INVARIANTS 2 evcat_scrub_slots_check
prep -top evcat_scrub_slots_check
flatten
techmap t:$shiftx t:$bmux t:$demux
setundef -anyseq

[files]
tests/formal/scrub_slots/evcat_scrub_slots_check.sv
tests/formal/scrub_slots/evcat_scrub_slots_formal.sv
tests/formal/scrub_slots/evcat_read_plan_formal.sv
rtl/quad/evcat_quad_reads.v
rtl/quad/evcat_quad_scrubber.v
rtl/quad/evcat_quad_scheduler.v
~plan_always: evcat_quad_scheduler_every.v ${SCRUB_SLOTS_COPY}/evcat_quad_scheduler_every.v
plan_always: evcat_quad_scheduler_every.v ${SCRUB_SLOTS_COPY}/evcat_quad_scheduler_always.v
