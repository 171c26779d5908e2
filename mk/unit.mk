# Unit testbenches of single blocks in tb/unit

-include tools/unit.mk

UNIT := build/unit
UNIT_MISSES := tb/unit/misses.txt
UNIT_BENCHES := $(patsubst tb/unit/%_tb.sv,%,$(sort $(wildcard tb/unit/*_tb.sv)))
UNIT_TARGETS := $(addprefix unit-,$(UNIT_BENCHES))

# Every bench ends on its own watchdog in simulated time. The wall-clock
# limit catches a run that stops advancing time.
UNIT_WALL := 120

UNIT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MODELS = \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
UNIT_RTL = $(sort $(wildcard rtl/common/*.v rtl/quad/*.v rtl/chip/*.v))
UNIT_PACKAGES := model/evcat_model_pkg.sv model/evcat_chip_model_pkg.sv

# One bench
# A bench passes when the simulator exits 0 and its last BENCH line is
# BENCH PASS. A bench named in the list of misses must fail with its own
# BENCH FAIL line, and one that passes there fails the run, so that the
# list stays true. A listed bench that stops before its verdict (a build
# error, a crash, the wall-clock limit) fails too. Leaves the result word
# in $result and 1 in $status on a failure.
# $(call unit_run,BENCH,RTL,FOLDER,MISSES)
define unit_run
mkdir -p $(3); \
{ $(call unit_options,$(UNIT_MODELS) $(2),$(UNIT_PACKAGES) tb/unit/$(1)_tb.sv); } > $(3)/files.f; \
start=$$(date +%s%N); \
timeout $(UNIT_WALL) $(call unit_command,$(1)_tb,$(3)/files.f) > $(3)/sim.log 2>&1; code=$$?; \
seconds=$$(awk "BEGIN { printf \"%.2f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
last=$$(grep '^BENCH' $(3)/sim.log | tail -1); \
[ $$code -ne 124 ] || last="no end within $(UNIT_WALL) s"; \
reason=$$(awk -v bench=$(1) '$$1 == bench { found = 1; $$1 = ""; sub(/^ +/, ""); print } END { exit !found }' $(4)); \
listed=$$?; \
status=0; \
if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
  if [ $$listed -eq 0 ]; then \
    result=FAIL; status=1; \
    echo "FAIL  $(1): passes, but $(4) lists it as a miss"; \
  else \
    result=PASS; \
    printf "PASS  %-22s %6s s\n" $(1) $$seconds; \
  fi; \
else \
  if [ $$listed -eq 0 ] && [ "$${last#BENCH FAIL}" != "$$last" ]; then \
    result=MISS; \
    echo "MISS  $(1): $$last (exit $$code), listed: $$reason"; \
  else \
    result=FAIL; status=1; \
    echo "FAIL  $(1): $${last:-no BENCH line} (exit $$code), log $(3)/sim.log"; \
  fi; \
  grep -m 4 -E '^(ERROR|FATAL|error|(\[[0-9]+\] )?%Error)' $(3)/sim.log | sed 's/^/      /'; \
  grep -q '^BENCH' $(3)/sim.log || tail -8 $(3)/sim.log | sed 's/^/      /'; \
fi
endef

define unit_inputs
	@test -n "$(UNIT_SIM)" || { echo "FAIL  no simulator command: tools/unit.mk is missing"; exit 1; }
	@test -f $(UNIT_MISSES) || { echo "FAIL  no list of misses $(UNIT_MISSES)"; exit 1; }
endef

# Every bench, then the verdict
# Each name in the list of misses must be a bench.
.PHONY: unit $(UNIT_TARGETS)
unit:
	$(unit_inputs)
	@test -n "$(UNIT_BENCHES)" || { echo "FAIL  no testbench in tb/unit"; exit 1; }
	@stale=$$(awk '!/^#/ && NF { print $$1 }' $(UNIT_MISSES) | grep -vxF "$$(printf '%s\n' $(UNIT_BENCHES))"); \
	  [ -z "$$stale" ] || { echo "FAIL  $(UNIT_MISSES) lists no such bench: $$stale"; exit 1; }
	@passed=0; failed=0; missed=0; \
	for bench in $(UNIT_BENCHES); do \
	  $(call unit_run,$${bench},$(UNIT_RTL),$(UNIT)/$${bench},$(UNIT_MISSES)); \
	  case $$result in \
	    PASS) passed=$$((passed + 1)) ;; \
	    MISS) missed=$$((missed + 1)) ;; \
	    *) failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	[ $$missed -eq 0 ] || echo "unit: $$missed listed as misses in $(UNIT_MISSES)"; \
	[ $$failed -eq 0 ]

$(UNIT_TARGETS): unit-%:
	$(unit_inputs)
	@$(call unit_run,$*,$(UNIT_RTL),$(UNIT)/$*,$(UNIT_MISSES)); exit $$status

# Self-test
# Each fault goes into a copy of one RTL file, and the bench above it must
# fail: the lane capture with its two nibbles of a byte swapped on its
# checks, a tracker that never takes a corner on its watchdog, a scrubber
# that marks write-backs only once its read data is back, or writes without
# its mask, on its checks, and the engine clock gate held open on the
# gating check, where the engine's fault must also show in the gating
# check's own count of misses, so that the verdict comes from that check and
# not from another of the bench. The failing bench listed as a miss must then pass as a
# MISS, while the listed bench must fail on a copy that does not build and
# on the good RTL.
UNIT_SELFTEST := $(UNIT)/selftest

UNIT_FAULT_nibble_swap := s/first_byte <= {rise_data, fall_data}/first_byte <= {fall_data, rise_data}/
UNIT_FAULT_tracker_stall := s/assign ready = ~phase;/assign ready = 1'b0;/
UNIT_FAULT_scrub_late_mark := 0,/written <= written | hit;/s//written <= written | (hit \& {4{returned}});/
UNIT_FAULT_scrub_unmasked := s/assign lanes = remaining;/assign lanes = stale;/
UNIT_FAULT_gate_open := s/\.enable     (admit | busy),/.enable     (1'b1),/

# $(call unit_fault,NAME,RTL_FILE,BENCH,EXPECTED[,LOG_LINE])
# LOG_LINE, where given, must also match a line of the bench's log.
define unit_fault
	@mkdir -p $(UNIT_SELFTEST)/$(1)
	@sed "$(UNIT_FAULT_$(1))" $(2) > $(UNIT_SELFTEST)/$(1)/$(notdir $(2))
	@! cmp -s $(2) $(UNIT_SELFTEST)/$(1)/$(notdir $(2)) \
	  || { echo "FAIL  $(1): the line to change was not found in $(2)"; exit 1; }
	@{ $(call unit_run,$(3),$(filter-out $(2),$(UNIT_RTL)) $(UNIT_SELFTEST)/$(1)/$(notdir $(2)),$(UNIT_SELFTEST)/$(1),$(UNIT_SELFTEST)/no_misses.txt); } \
	  > $(UNIT_SELFTEST)/$(1)/result.txt; \
	  if [ $$status -eq 1 ] && grep -qE '^FAIL  $(3): $(4) \(exit [1-9]' $(UNIT_SELFTEST)/$(1)/result.txt \
	    && { [ -z '$(5)' ] || grep -qE '$(5)' $(UNIT_SELFTEST)/$(1)/sim.log; }; then \
	    echo "PASS  $(1): the bench failed"; sed 's/^/      /' $(UNIT_SELFTEST)/$(1)/result.txt; \
	    [ -z '$(5)' ] || grep -E '$(5)' $(UNIT_SELFTEST)/$(1)/sim.log | sed 's/^/      /'; \
	  else \
	    echo "FAIL  $(1): the bench did not fail with $(4)$(if $(5), and a log line matching $(5))"; \
	    cat $(UNIT_SELFTEST)/$(1)/result.txt; exit 1; \
	  fi
endef

.PHONY: unit-selftest
unit-selftest:
	@rm -rf $(UNIT_SELFTEST)
	@mkdir -p $(UNIT_SELFTEST)/listed_fault $(UNIT_SELFTEST)/listed_pass
	@: > $(UNIT_SELFTEST)/no_misses.txt
	$(call unit_fault,nibble_swap,rtl/quad/evcat_lane_capture.v,evcat_lane_capture,BENCH FAIL: [0-9]+ errors)
	$(call unit_fault,tracker_stall,rtl/chip/evcat_tracker.v,evcat_tracker,BENCH FAIL: watchdog)
	$(call unit_fault,scrub_late_mark,rtl/quad/evcat_quad_scrubber.v,evcat_quad_scrub,BENCH FAIL: [0-9]+ errors)
	$(call unit_fault,scrub_unmasked,rtl/quad/evcat_quad_scrubber.v,evcat_quad_scrub,BENCH FAIL: [0-9]+ errors)
	$(call unit_fault,gate_open,rtl/quad/evcat_quad_engine.v,evcat_quad_engine,BENCH FAIL: [0-9]+ errors,^engine [0-9]+ clock: .* [1-9][0-9]* misses$$)

	@# Misses list
	@echo "evcat_lane_capture  nibble order" > $(UNIT_SELFTEST)/misses.txt
	@copy=$(UNIT_SELFTEST)/nibble_swap/evcat_lane_capture.v; \
	  { $(call unit_run,evcat_lane_capture,$(filter-out rtl/quad/evcat_lane_capture.v,$(UNIT_RTL)) $$copy,$(UNIT_SELFTEST)/listed_fault,$(UNIT_SELFTEST)/misses.txt); } \
	  > $(UNIT_SELFTEST)/listed_fault/result.txt; \
	  if [ $$status -eq 0 ] && grep -q '^MISS  evcat_lane_capture' $(UNIT_SELFTEST)/listed_fault/result.txt; then \
	    echo "PASS  a listed bench that fails is a miss: $$(head -1 $(UNIT_SELFTEST)/listed_fault/result.txt)"; \
	  else \
	    echo "FAIL  a listed bench that fails is not a miss"; cat $(UNIT_SELFTEST)/listed_fault/result.txt; exit 1; \
	  fi
	@mkdir -p $(UNIT_SELFTEST)/listed_broken
	@sed 's/^endmodule//' rtl/quad/evcat_lane_capture.v > $(UNIT_SELFTEST)/listed_broken/evcat_lane_capture.v
	@{ $(call unit_run,evcat_lane_capture,$(filter-out rtl/quad/evcat_lane_capture.v,$(UNIT_RTL)) $(UNIT_SELFTEST)/listed_broken/evcat_lane_capture.v,$(UNIT_SELFTEST)/listed_broken,$(UNIT_SELFTEST)/misses.txt); } \
	  > $(UNIT_SELFTEST)/listed_broken/result.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  evcat_lane_capture: no BENCH line' $(UNIT_SELFTEST)/listed_broken/result.txt; then \
	    echo "PASS  a listed bench that stops before its verdict fails: $$(head -1 $(UNIT_SELFTEST)/listed_broken/result.txt)"; \
	  else \
	    echo "FAIL  a listed bench that stops before its verdict did not fail"; cat $(UNIT_SELFTEST)/listed_broken/result.txt; exit 1; \
	  fi
	@{ $(call unit_run,evcat_lane_capture,$(UNIT_RTL),$(UNIT_SELFTEST)/listed_pass,$(UNIT_SELFTEST)/misses.txt); } \
	  > $(UNIT_SELFTEST)/listed_pass/result.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  evcat_lane_capture: passes' $(UNIT_SELFTEST)/listed_pass/result.txt; then \
	    echo "PASS  a listed bench that passes fails: $$(head -1 $(UNIT_SELFTEST)/listed_pass/result.txt)"; \
	  else \
	    echo "FAIL  a listed bench that passes did not fail"; cat $(UNIT_SELFTEST)/listed_pass/result.txt; exit 1; \
	  fi

# Second simulator
# The unit benches also run in Verilator, with the same verdict and list of
# misses. UNIT_VERILATOR_BENCHES picks the benches (all by default), and each
# gets its own build folder. The run stays out of CI because it takes about
# six minutes, half of it for the engine bench. The C++ is compiled without
# optimization, since the engine bench's initial block becomes one very
# large function that GCC had not finished optimizing after half an hour. A
# nonblocking assignment in an initial block or its tasks is an error here,
# because Verilator 5.046 runs it as a blocking one, which races the design
# at a clock edge.
VERILATOR := verilator
VERILATOR_JOBS := 2
UNIT_VERILATOR := $(UNIT)/verilator
UNIT_VERILATOR_BENCHES := $(UNIT_BENCHES)

.PHONY: unit-verilator
unit-verilator: UNIT_WALL := 900
unit-verilator: unit_options = echo --timescale 1ns/1ps; \
  for file in $(1); do echo "-v $$file"; done; \
  for file in $(2); do echo "$$file"; done
unit-verilator: unit_command = sh -c '$(VERILATOR) --binary --timing --top-module "$$0" -f "$$1" \
  --Mdir "$${1%/*}/obj" -o sim -j $(VERILATOR_JOBS) --build-jobs $(VERILATOR_JOBS) -MAKEFLAGS -s \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY \
  && "$${1%/*}/obj/sim" +verilator+error+limit+1000000000' $(1) $(2)
unit-verilator:
	@test -f $(UNIT_MISSES) || { echo "FAIL  no list of misses $(UNIT_MISSES)"; exit 1; }
	@command -v $(VERILATOR) > /dev/null || { echo "FAIL  no $(VERILATOR) on the PATH"; exit 1; }
	@test -n "$(strip $(UNIT_VERILATOR_BENCHES))" || { echo "FAIL  no bench named in UNIT_VERILATOR_BENCHES"; exit 1; }
	@unknown=$$(printf '%s\n' $(UNIT_VERILATOR_BENCHES) | grep -vxF "$$(printf '%s\n' $(UNIT_BENCHES))"); \
	  [ -z "$$unknown" ] || { echo "FAIL  no such unit bench: $$unknown"; exit 1; }
	@passed=0; failed=0; missed=0; \
	for bench in $(UNIT_VERILATOR_BENCHES); do \
	  $(call unit_run,$${bench},$(UNIT_RTL),$(UNIT_VERILATOR)/$${bench},$(UNIT_MISSES)); \
	  case $$result in \
	    PASS) passed=$$((passed + 1)) ;; \
	    MISS) missed=$$((missed + 1)) ;; \
	    *) failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	echo "unit-verilator: $$passed passed, $$failed failed"; \
	[ $$missed -eq 0 ] || echo "unit-verilator: $$missed listed as misses in $(UNIT_MISSES)"; \
	[ $$failed -eq 0 ]
