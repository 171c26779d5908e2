# Formal proofs of the RTL

FORMAL ?= build/formal
FORMAL_JOBS := 2

HOST_RX_PROOF := tests/formal/host_rx_fifo
HOST_RX_MUTANT := $(FORMAL)/host_rx_fifo_mutant
HOST_RX_LINE := rtl/chip/evcat_host_rx_line.v

.PHONY: formal formal-host-rx-fifo formal-count-sync formal-lane-enable formal-scrub-slots \
  formal-plan-repeat

formal: formal-host-rx-fifo formal-count-sync formal-lane-enable formal-scrub-slots \
  formal-plan-repeat

# One task's ending against the one expected
# A task expected to fail must also show the assertion that broke. Leaves
# 1 in $failed when the ending differs.
# $(call formal_task,PROOF,TASK,EXPECTED,TEXT)
define formal_task
status=$$(cut -d' ' -f1 $(FORMAL)/$(1)_$(2)/status 2>/dev/null); \
trace=$$(grep -oE 'failed assertion .* steps? [0-9]+' $(FORMAL)/$(1)_$(2)/logfile.txt 2>/dev/null | head -1); \
if [ "$$status" = $(3) ] && { [ $(3) = PASS ] || [ -n "$$trace" ]; }; then \
  echo "PASS  $(1) $(2): $(4)$${trace:+ at step $${trace##* }}"; \
else \
  echo "FAIL  $(1) $(2): ended $${status:-without a status}, expected $(3)"; failed=1; \
fi
endef

# Host FIFO handshake
# The proof at the interface's clocks must end proved, and the same proof
# on a copy of the line module whose break takes 4 cycles must end with a
# trace that breaks its assertion. A timeout or an undecided engine fails.
formal-host-rx-fifo:
	@mkdir -p $(HOST_RX_MUTANT)
	@sed -f $(HOST_RX_PROOF)/short_break.sed $(HOST_RX_LINE) > $(HOST_RX_MUTANT)/evcat_host_rx_line.v
	@! cmp -s $(HOST_RX_LINE) $(HOST_RX_MUTANT)/evcat_host_rx_line.v \
	  || { echo "FAIL  host_rx_fifo: the break length to cut was not found in $(HOST_RX_LINE)"; exit 1; }
	@HOST_RX_MUTANT=$(HOST_RX_MUTANT) sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/host_rx_fifo \
	  $(HOST_RX_PROOF)/host_rx_fifo.sby > $(FORMAL)/host_rx_fifo.log 2>&1; status=$$?; \
	  rates=$$(cut -d' ' -f1 $(FORMAL)/host_rx_fifo_rates/status 2>/dev/null); \
	  short=$$(cut -d' ' -f1 $(FORMAL)/host_rx_fifo_short_break/status 2>/dev/null); \
	  trace=$$(grep -o 'failed assertion .*evcat_host_rx_formal.sv.* step [0-9]*' $(FORMAL)/host_rx_fifo_short_break/logfile.txt 2>/dev/null); \
	  if [ $$status -eq 0 ] && [ "$$rates" = PASS ]; then \
	    echo "PASS  host_rx_fifo rates: no break starts during the release, proved"; \
	  else \
	    echo "FAIL  host_rx_fifo rates: ended $${rates:-without a status} (sby exit $$status)"; \
	  fi; \
	  if [ "$$short" = FAIL ] && [ -n "$$trace" ]; then \
	    echo "PASS  host_rx_fifo short_break: the proof fails on the 4-cycle break at step $${trace##* }"; \
	  else \
	    echo "FAIL  host_rx_fifo short_break: ended $${short:-without a status}, expected a failed assertion"; \
	  fi; \
	  [ $$status -eq 0 ] && [ "$$rates" = PASS ] && [ "$$short" = FAIL ] && [ -n "$$trace" ] \
	    || { grep -E 'DONE|summary: .*(returned|failed)|ERROR' $(FORMAL)/host_rx_fifo.log | tail -20; exit 1; }

# Lane counters
# A second synchronizer stage without reset must change neither count under
# resets that see a clock edge, and must change one under a reset that ends
# before any edge. make writes that copy of the synchronizer.
COUNT_SYNC_PROOF := tests/formal/count_sync
COUNT_SYNC_MUTANT := $(FORMAL)/count_sync_mutant
COUNT_SYNC_RTL := rtl/common/evcat_sync2.v

formal-count-sync:
	@mkdir -p $(COUNT_SYNC_MUTANT)
	@sed -f $(COUNT_SYNC_PROOF)/unreset_stage2.sed $(COUNT_SYNC_RTL) > $(COUNT_SYNC_MUTANT)/evcat_sync2_mutant.v
	@grep -q 'stage2 <= {WIDTH' $(COUNT_SYNC_MUTANT)/evcat_sync2_mutant.v \
	  && { echo "FAIL  count_sync: the reset of the second stage was not taken out of $(COUNT_SYNC_RTL)"; exit 1; } || true
	@COUNT_SYNC_MUTANT=$(COUNT_SYNC_MUTANT) sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/count_sync \
	  $(COUNT_SYNC_PROOF)/count_sync.sby > $(FORMAL)/count_sync.log 2>&1; code=$$?; failed=0; \
	  $(call formal_task,count_sync,legal,PASS,both counts equal under legal resets (proved)); \
	  $(call formal_task,count_sync,reaches,PASS,both counts move after a second reset); \
	  $(call formal_task,count_sync,short_reset,FAIL,the counts differ after a reset with no clock edge); \
	  [ $$code -eq 0 ] && [ $$failed -eq 0 ] \
	    || { grep -E 'DONE|summary: .*(returned|failed)|ERROR' $(FORMAL)/count_sync.log | tail -20; exit 1; }

# Lane read side
# Out of a lane reset of the interface's minimum, the read side must see
# the write side down before it sees it up, and a one-cycle lane reset
# must break that.
LANE_ENABLE_PROOF := tests/formal/lane_enable

formal-lane-enable:
	@mkdir -p $(FORMAL)
	@sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/lane_enable \
	  $(LANE_ENABLE_PROOF)/lane_enable.sby > $(FORMAL)/lane_enable.log 2>&1; code=$$?; failed=0; \
	  $(call formal_task,lane_enable,legal,PASS,the write side is seen down before up (proved)); \
	  $(call formal_task,lane_enable,reaches,PASS,a whole lane reset ends with the read side enabled); \
	  $(call formal_task,lane_enable,short_reset,FAIL,the one-cycle lane reset reaches the hold case); \
	  [ $$code -eq 0 ] && [ $$failed -eq 0 ] \
	    || { grep -E 'DONE|summary: .*(returned|failed)|ERROR' $(FORMAL)/lane_enable.log | tail -20; exit 1; }

# Scrubber slots
# Every bank must leave its scrubber a slot in every frame, both in the
# scheduler and in a copy that make writes, which plans reads in all of
# read cycles 1 to 7. The copy must be seen to read where the scheduler
# does not, and a second copy that plans reads in every cycle must be seen
# to take a frame's last free slot.
SCRUB_SLOTS_PROOF := tests/formal/scrub_slots
SCRUB_SLOTS_COPY := $(FORMAL)/scrub_slots_copy
SCRUB_SLOTS_RTL := rtl/quad/evcat_quad_scheduler.v

formal-scrub-slots:
	@mkdir -p $(SCRUB_SLOTS_COPY)
	@sed -f $(SCRUB_SLOTS_PROOF)/every_plan.sed $(SCRUB_SLOTS_RTL) > $(SCRUB_SLOTS_COPY)/evcat_quad_scheduler_every.v
	@sed -f $(SCRUB_SLOTS_PROOF)/always_plan.sed $(SCRUB_SLOTS_RTL) > $(SCRUB_SLOTS_COPY)/evcat_quad_scheduler_always.v
	@grep -q 'assign plan_go = admit | (read_phase != 3.d0);' $(SCRUB_SLOTS_COPY)/evcat_quad_scheduler_every.v \
	  || { echo "FAIL  scrub_slots: the plan condition to widen was not found in $(SCRUB_SLOTS_RTL)"; exit 1; }
	@grep -q "\.go *(1'b1)," $(SCRUB_SLOTS_COPY)/evcat_quad_scheduler_always.v \
	  || { echo "FAIL  scrub_slots: the plan enable to tie was not found in $(SCRUB_SLOTS_RTL)"; exit 1; }
	@SCRUB_SLOTS_COPY=$(SCRUB_SLOTS_COPY) sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/scrub_slots \
	  $(SCRUB_SLOTS_PROOF)/scrub_slots.sby > $(FORMAL)/scrub_slots.log 2>&1; code=$$?; failed=0; \
	  $(call formal_task,scrub_slots,schedule,PASS,a free slot on every bank in every frame (proved)); \
	  $(call formal_task,scrub_slots,plan_every,PASS,the copy keeps that slot (proved)); \
	  $(call formal_task,scrub_slots,changed,FAIL,the copy reads where the scheduler does not); \
	  $(call formal_task,scrub_slots,plan_always,FAIL,a copy that plans in every cycle takes a frame's last slot); \
	  [ $$code -eq 0 ] && [ $$failed -eq 0 ] \
	    || { grep -E 'DONE|summary: .*(returned|failed)|ERROR' $(FORMAL)/scrub_slots.log | tail -20; exit 1; }

# Repeated cycle-1 reads
# The copy of the scheduler whose plan also runs in read cycles 6 and 7
# reads the event's cycle-1 words again in the next frame. Beside the
# surface pipeline, on the same inputs and surface words, it must leave
# every patch register as the pipeline has it, and a second copy whose
# repeated read keeps its own address must change one. make writes the
# copies, and for the second check both schedulers initialize four words.
PLAN_REPEAT_PROOF := tests/formal/plan_repeat
PLAN_REPEAT_COPY := $(FORMAL)/plan_repeat_copy
PLAN_REPEAT_RTL := rtl/quad/evcat_quad_scheduler.v

formal-plan-repeat:
	@mkdir -p $(PLAN_REPEAT_COPY)
	@sed -f $(SCRUB_SLOTS_PROOF)/every_plan.sed $(PLAN_REPEAT_RTL) > $(PLAN_REPEAT_COPY)/evcat_quad_scheduler_every.v
	@sed -f $(SCRUB_SLOTS_PROOF)/every_plan.sed -f $(PLAN_REPEAT_PROOF)/own_address.sed -f $(PLAN_REPEAT_PROOF)/short_init.sed \
	  $(PLAN_REPEAT_RTL) > $(PLAN_REPEAT_COPY)/evcat_quad_scheduler_own.v
	@sed -f $(PLAN_REPEAT_PROOF)/short_init.sed $(PLAN_REPEAT_RTL) > $(PLAN_REPEAT_COPY)/evcat_quad_scheduler_short.v
	@sed -f $(PLAN_REPEAT_PROOF)/every_surface.sed rtl/quad/evcat_quad_surface.v > $(PLAN_REPEAT_COPY)/evcat_quad_surface_every.v
	@grep -q 'assign plan_go = admit | (read_phase != 3.d0);' $(PLAN_REPEAT_COPY)/evcat_quad_scheduler_every.v \
	  || { echo "FAIL  plan_repeat: the plan condition to widen was not found in $(PLAN_REPEAT_RTL)"; exit 1; }
	@grep -q '(admit & ~plan_read\[b\]) ? first_addr' $(PLAN_REPEAT_COPY)/evcat_quad_scheduler_own.v \
	  || { echo "FAIL  plan_repeat: the read address select was not found in $(PLAN_REPEAT_RTL)"; exit 1; }
	@grep -q "init_addr == 8'd3)" $(PLAN_REPEAT_COPY)/evcat_quad_scheduler_own.v \
	  && grep -q "init_addr == 8'd3)" $(PLAN_REPEAT_COPY)/evcat_quad_scheduler_short.v \
	  || { echo "FAIL  plan_repeat: the initialization length was not found in $(PLAN_REPEAT_RTL)"; exit 1; }
	@grep -q '^    evcat_quad_scheduler_every #(' $(PLAN_REPEAT_COPY)/evcat_quad_surface_every.v \
	  || { echo "FAIL  plan_repeat: the scheduler instance was not found in rtl/quad/evcat_quad_surface.v"; exit 1; }
	@PLAN_REPEAT_COPY=$(PLAN_REPEAT_COPY) sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/plan_repeat \
	  $(PLAN_REPEAT_PROOF)/plan_repeat.sby > $(FORMAL)/plan_repeat.log 2>&1; code=$$?; failed=0; \
	  $(call formal_task,plan_repeat,repeat,PASS,the repeated reads leave every patch register as it is (proved)); \
	  $(call formal_task,plan_repeat,own_address,FAIL,a repeated read at its own address changes a patch register); \
	  [ $$code -eq 0 ] && [ $$failed -eq 0 ] \
	    || { grep -E 'DONE|summary: .*(returned|failed)|ERROR' $(FORMAL)/plan_repeat.log | tail -20; exit 1; }
