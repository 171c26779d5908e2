# Repeated cycle-1 reads: the patch registers are the same with and without them

# repeat runs the surface pipeline beside a copy whose scheduler also plans
# in read cycles 6 and 7, which make writes to $PLAN_REPEAT_COPY, and proves
# by k-induction that every patch register of both engines stays the same
# in both. own_address runs the check on a copy whose repeated read keeps
# its own address instead of the admitted event's, and must fail. Both of
# its pipelines write four surface words at reset instead of 256 and see
# steady traffic, and only cycle 25 is checked, the first in which a
# register loaded from that read can differ, so that its trace is found in
# minutes. The induction of repeat holds whatever the length of the
# initialization.
[tasks]
repeat
own_address

[options]
repeat: mode prove
repeat: depth 6
own_address: mode bmc
own_address: depth 26
own_address: skip 25
own_address: expect fail
timeout 900
vcd_sim on

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions surface_macro.v engine_clock.v pixel_stamp.v scrubber_free.v evcat_sram_1p_256x64.v evcat_quad_bank.v evcat_quad_patch.v evcat_plane_sum.v evcat_arc_test.v evcat_event_math.v evcat_quad_engine.v evcat_quad_result.v evcat_quad_reads.v evcat_quad_scheduler.v evcat_quad_scheduler_every.v evcat_quad_surface.v evcat_quad_surface_every.v evcat_read_plan_formal.sv evcat_plan_repeat_formal.sv --top evcat_plan_repeat_formal
read_verilog -sv -formal evcat_plan_repeat_check.sv
own_address: chparam -set STEADY 1 evcat_plan_repeat_check
prep -top evcat_plan_repeat_check
flatten
techmap t:$shiftx t:$bmux t:$demux
setundef -anyseq

[files]
tests/formal/plan_repeat/evcat_plan_repeat_check.sv
tests/formal/plan_repeat/evcat_plan_repeat_formal.sv
tests/formal/plan_repeat/surface_macro.v
tests/formal/plan_repeat/engine_clock.v
tests/formal/plan_repeat/pixel_stamp.v
tests/formal/plan_repeat/scrubber_free.v
tests/formal/scrub_slots/evcat_read_plan_formal.sv
rtl/common/evcat_sram_1p_256x64.v
rtl/quad/evcat_quad_bank.v
rtl/quad/evcat_quad_patch.v
rtl/quad/evcat_plane_sum.v
rtl/quad/evcat_arc_test.v
rtl/quad/evcat_event_math.v
rtl/quad/evcat_quad_engine.v
rtl/quad/evcat_quad_result.v
rtl/quad/evcat_quad_reads.v
rtl/quad/evcat_quad_surface.v
evcat_quad_surface_every.v ${PLAN_REPEAT_COPY}/evcat_quad_surface_every.v
repeat: rtl/quad/evcat_quad_scheduler.v
repeat: evcat_quad_scheduler_every.v ${PLAN_REPEAT_COPY}/evcat_quad_scheduler_every.v
own_address: evcat_quad_scheduler.v ${PLAN_REPEAT_COPY}/evcat_quad_scheduler_short.v
own_address: evcat_quad_scheduler_every.v ${PLAN_REPEAT_COPY}/evcat_quad_scheduler_own.v
