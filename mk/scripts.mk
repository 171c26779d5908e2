# Checks of the project's own beside the sign-off command

-include tools/scripts.mk

SCRIPTS_OUT := build/scripts
SCRIPTS_VIEWS := $(SCRIPTS_OUT)/views
SCRIPTS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PYTHON_EXE ?= python3

# Views of both levels
# Netlist and parasitics of each level's latest database, or of the sign-off
# command's extraction when that is newer. They are written afresh on every
# call, because the flow's stages change underneath.
.PHONY: scripts-views
scripts-views:
	@for level in quad chip; do \
	  mkdir -p $(SCRIPTS_VIEWS)/$$level; \
	  LEVEL=$$level OUT=$(SCRIPTS_VIEWS)/$$level $(PNR) scripts/flat_timing_views.tcl > $(SCRIPTS_VIEWS)/$$level/views.log 2>&1 \
	    || { tail -20 $(SCRIPTS_VIEWS)/$$level/views.log; exit 1; }; \
	  grep -E "^(quad|chip):" $(SCRIPTS_VIEWS)/$$level/views.log; \
	done

scripts_netlist = $(shell sed -n 's/^set view($(1),netlist) //p' $(SCRIPTS_VIEWS)/$(1)/source.tcl 2>/dev/null)

# Scan flush
SCAN_MODELS = \
  $(SCRIPTS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SCRIPTS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCRIPTS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SCRIPTS_KIT)/sg13g2_io/verilog/sg13g2_io.v

# The run shifts for the longest chain plus a margin, counted from the scan
# flops of the netlists: a chain of the chip holds its share of the top and
# of all four partitions.
# $(call scan_flush,LEVEL,QUAD_NETLIST,CHIP_NETLIST,FOLDER)
define scan_flush
	@mkdir -p $(4)
	@test -s $(2) || { echo "FAIL  input: no partition netlist $(2)"; exit 1; }
	@{ $(if $(3),echo +define+SCAN_CHIP;) \
	   for file in $(SCAN_MODELS); do echo "-v $$file"; done; \
	   echo tb/scan/bondpad_70x70.v; echo $(2); $(if $(3),echo $(3);) echo tb/scan/evcat_scan_tb.sv; } > $(4)/files.f
	@flops=$$(( $(if $(3),$$(grep -c ' sg13g2_sdf' $(3)) +) $(if $(3),4,1) * $$(grep -c ' sg13g2_sdf' $(2)) )); \
	  cycles=$$(( flops * 12 / 100 + 300 )); \
	  echo "$(1): $$flops scan flops, $$cycles shift cycles, $(2) $(3)"; \
	  $(SCAN_SIM) -f $(4)/files.f +cycles=$$cycles > $(4)/sim.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)  chain|^SCAN' $(4)/sim.log; \
	  grep -q '^SCAN' $(4)/sim.log || tail -20 $(4)/sim.log; \
	  [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(4)/sim.log
endef

.PHONY: scan-flush scan-flush-quad scan-flush-chip
scan-flush: scan-flush-quad scan-flush-chip

scan-flush-quad: scripts-views
	$(call scan_flush,quad,$(call scripts_netlist,quad),,$(SCRIPTS_OUT)/scan_flush/quad)

scan-flush-chip: scripts-views
	$(call scan_flush,chip,$(call scripts_netlist,quad),$(call scripts_netlist,chip),$(SCRIPTS_OUT)/scan_flush/chip)

# Flat sessions
# $(call flat_run,SCRIPT,CORNER,MODE,LOG,VIEWS)
define flat_run
	CORNER=$(2) MODE=$(3) VIEWS=$(5) REPORTS=$(dir $(4)) REPORT=$(dir $(4))port_skew_$(2).txt \
	  $(PNR) scripts/$(1).tcl > $(4) 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO)  |^(quad|chip): |^corner ' $(4); \
	  grep -qE '^(clock skew|flat timing|port skew|lane window) .*: ' $(4) || { tail -20 $(4); status=1; }
endef

.PHONY: clock-skew port-skew flat-timing
clock-skew: scripts-views
	@mkdir -p $(SCRIPTS_OUT)/clock_skew
	@failed=0; for mode in func shift; do for corner in slow typ fast; do \
	  $(call flat_run,clock_skew,$$corner,$$mode,$(SCRIPTS_OUT)/clock_skew/$${mode}_$$corner.log,$(SCRIPTS_VIEWS)); \
	  [ $$status -eq 0 ] || failed=1; \
	done; done; exit $$failed

port-skew: scripts-views
	@mkdir -p $(SCRIPTS_OUT)/port_skew
	@failed=0; for corner in slow fast; do \
	  $(call flat_run,port_skew,$$corner,func,$(SCRIPTS_OUT)/port_skew/$$corner.log,$(SCRIPTS_VIEWS)); \
	  [ $$status -eq 0 ] || failed=1; \
	done; echo "report: $(SCRIPTS_OUT)/port_skew/port_skew_slow.txt, $(SCRIPTS_OUT)/port_skew/port_skew_fast.txt"; exit $$failed

flat-timing: scripts-views
	@mkdir -p $(SCRIPTS_OUT)/flat_timing
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	  $(call flat_run,flat_timing,$$corner,$$mode,$(SCRIPTS_OUT)/flat_timing/$${mode}_$$corner.log,$(SCRIPTS_VIEWS)); \
	  [ $$status -eq 0 ] || failed=1; \
	done; done; echo "worst paths: $(SCRIPTS_OUT)/flat_timing/*.rpt"; exit $$failed

# TopMetal2 spacing
# The chip's GDS once it exists, until then the special wires of its
# latest database.
SCRIPTS_GDS = $(firstword $(wildcard build/chip/final.gds build/chip/6_final.gds))

.PHONY: tm2-spacing
tm2-spacing: scripts-views
	@mkdir -p $(SCRIPTS_OUT)/tm2_spacing
	@if [ -n "$(SCRIPTS_GDS)" ]; then \
	  $(PYTHON_EXE) scripts/tm2_spacing.py $(SCRIPTS_GDS); \
	else \
	  VIEWS=$(SCRIPTS_VIEWS) OUT=$(SCRIPTS_OUT)/tm2_spacing/chip_boxes.txt $(PNR) scripts/tm2_spacing_boxes.tcl \
	    > $(SCRIPTS_OUT)/tm2_spacing/boxes.log 2>&1 || { tail -20 $(SCRIPTS_OUT)/tm2_spacing/boxes.log; exit 1; }; \
	  echo "no chip GDS yet: special wires of the database"; grep '^TopMetal2' $(SCRIPTS_OUT)/tm2_spacing/boxes.log; \
	  $(PYTHON_EXE) scripts/tm2_spacing.py $(SCRIPTS_OUT)/tm2_spacing/chip_boxes.txt; \
	fi

# IR-drop sum
# The sign-off command's ir figures of each level where they exist, else
# the flow's own analysis of the latest database.
.PHONY: ir-sum
ir-sum: scripts-views
	@mkdir -p $(SCRIPTS_OUT)/ir_sum
	@for level in quad chip; do \
	  LEVEL=$$level VIEWS=$(SCRIPTS_VIEWS) OUT=$(SCRIPTS_OUT)/ir_sum/$$level.txt $(PNR) scripts/ir_sum_level.tcl \
	    > $(SCRIPTS_OUT)/ir_sum/$$level.log 2>&1 || tail -20 $(SCRIPTS_OUT)/ir_sum/$$level.log; \
	done
	@tclsh scripts/ir_sum.tcl $(SCRIPTS_OUT)/ir_sum build/signoff

# Self-tests
# Each script must fail on a bad copy of its input, on the item that the
# copy breaks.
SCRIPTS_SELFTEST := $(SCRIPTS_OUT)/selftest

.PHONY: scripts-selftest
scripts-selftest: scripts-views
	@rm -rf $(SCRIPTS_SELFTEST); mkdir -p $(SCRIPTS_SELFTEST)/views/quad $(SCRIPTS_SELFTEST)/views/chip $(SCRIPTS_SELFTEST)/scan

	@# Scan flush: one chain cut in a copy of the partition
	@sed -f tests/cases/scripts/scan_cut_chain.sed $(call scripts_netlist,quad) > $(SCRIPTS_SELFTEST)/scan/quad.v
	@! cmp -s $(call scripts_netlist,quad) $(SCRIPTS_SELFTEST)/scan/quad.v || { echo "FAIL  scan flush: no chain to cut"; exit 1; }
	@if $(MAKE) --no-print-directory scan-flush-selftest-run > $(SCRIPTS_SELFTEST)/scan/make.log 2>&1; then \
	  echo "FAIL  scan flush passed with a chain cut"; exit 1; fi
	@[ $$(grep -c '^FAIL  chain' $(SCRIPTS_SELFTEST)/scan/make.log) -eq 1 ] \
	  || { echo "FAIL  scan flush did not fail on exactly the cut chain"; tail -14 $(SCRIPTS_SELFTEST)/scan/make.log; exit 1; }
	@echo "PASS  scan flush failed on the cut chain: $$(grep '^FAIL  chain' $(SCRIPTS_SELFTEST)/scan/make.log)"

	@# Clock skew: eight delay cells on lane_clk of u_quad2
	@cp $(SCRIPTS_VIEWS)/quad/source.tcl $(SCRIPTS_SELFTEST)/views/quad/
	@tclsh tests/cases/scripts/delay_pin.tcl $(call scripts_netlist,chip) $(SCRIPTS_SELFTEST)/views/chip/chip.v u_quad2 lane_clk 8
	@sed 's|^set view(chip,netlist) .*|set view(chip,netlist) $(SCRIPTS_SELFTEST)/views/chip/chip.v|' $(SCRIPTS_VIEWS)/chip/source.tcl \
	  > $(SCRIPTS_SELFTEST)/views/chip/source.tcl
	@$(call flat_run,clock_skew,slow,func,$(SCRIPTS_SELFTEST)/clock_skew.log,$(SCRIPTS_SELFTEST)/views);\
	  late=$$(sed -n 's/^FAIL  lane_clk2 insertion slow *\([0-9.]*\).*/\1/p' $(SCRIPTS_SELFTEST)/clock_skew.log); \
	  other=$$(sed -n 's/^[A-Z]*  lane_clk1 insertion slow *\([0-9.]*\).*/\1/p' $(SCRIPTS_SELFTEST)/clock_skew.log); \
	  if [ $$status -ne 0 ] && [ -n "$$late" ] && [ -n "$$other" ] && awk "BEGIN { exit !($$late > $$other + 2) }"; then \
	    echo "PASS  clock skew failed on the late lane clock: lane_clk2 $$late ns against lane_clk1 $$other ns"; \
	  else echo "FAIL  clock skew did not fail on the late lane clock"; grep -E '^(PASS|FAIL)' $(SCRIPTS_SELFTEST)/clock_skew.log; exit 1; fi

	@# Clock slew: a clock-path limit of 20 ps, which no tree meets (the fast corner's tree came to 49 ps on one layout)
	@SLEW_SDC=tests/cases/scripts/clock_slew_limit.sdc $(call flat_run,clock_skew,fast,shift,$(SCRIPTS_SELFTEST)/clock_slew.log,$(SCRIPTS_VIEWS)); \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  clock slew shift fast' $(SCRIPTS_SELFTEST)/clock_slew.log; then \
	    echo "PASS  clock slew failed on the 20 ps limit"; \
	  else echo "FAIL  clock slew did not fail on the 20 ps limit"; exit 1; fi

	@# Clock pad input: 2 pF on the board side of one lane clock's pad
	@EXTRA_SDC=tests/cases/scripts/pad_edge_load.sdc $(call flat_run,clock_skew,slow,func,$(SCRIPTS_SELFTEST)/pad_edge.log,$(SCRIPTS_VIEWS)); \
	  if [ $$status -ne 0 ] && [ $$(grep -c '^FAIL  .* pad input slow' $(SCRIPTS_SELFTEST)/pad_edge.log) -eq 1 ] \
	     && grep -q '^FAIL  lane_clk2 pad input slow' $(SCRIPTS_SELFTEST)/pad_edge.log; then \
	    echo "PASS  clock pad input failed on the loaded lane clock: $$(grep '^FAIL  lane_clk2 pad input' $(SCRIPTS_SELFTEST)/pad_edge.log)"; \
	  else echo "FAIL  clock pad input did not fail on the loaded lane clock alone"; grep -E '^(PASS|FAIL)' $(SCRIPTS_SELFTEST)/pad_edge.log; exit 1; fi

	@# Port skew and flat timing: eight delay cells on one lane input of the partition
	@tclsh tests/cases/scripts/delay_pin.tcl $(call scripts_netlist,quad) $(SCRIPTS_SELFTEST)/views/quad/quad.v \
	  'u_lane.u_capture.rise_data[1]$$_DFF_P_' D 8
	@sed 's|^set view(quad,netlist) .*|set view(quad,netlist) $(SCRIPTS_SELFTEST)/views/quad/quad.v|' $(SCRIPTS_VIEWS)/quad/source.tcl \
	  > $(SCRIPTS_SELFTEST)/views/quad/source.tcl
	@cp $(SCRIPTS_VIEWS)/chip/source.tcl $(SCRIPTS_SELFTEST)/views/chip/source.tcl
	@$(call flat_run,port_skew,slow,func,$(SCRIPTS_SELFTEST)/port_skew.log,$(SCRIPTS_SELFTEST)/views);\
	  if [ $$status -ne 0 ] && [ $$(grep -c '^FAIL  lane [0-3] spread slow .*lane_data' $(SCRIPTS_SELFTEST)/port_skew.log) -eq 4 ]; then \
	    echo "PASS  port skew failed on the late lane input: $$(grep -m1 '^FAIL  lane 0' $(SCRIPTS_SELFTEST)/port_skew.log)"; \
	  else echo "FAIL  port skew did not fail on the late lane input"; grep -E '^(PASS|FAIL)' $(SCRIPTS_SELFTEST)/port_skew.log; exit 1; fi
	@$(call flat_run,flat_timing,slow,func,$(SCRIPTS_SELFTEST)/flat_timing.log,$(SCRIPTS_SELFTEST)/views);\
	  if [ $$status -ne 0 ] && grep -q '^FAIL  setup func slow .*u_capture.rise_data\[1\]' $(SCRIPTS_SELFTEST)/flat_timing.log; then \
	    echo "PASS  flat timing failed on the late lane input: $$(grep '^FAIL  setup' $(SCRIPTS_SELFTEST)/flat_timing.log)"; \
	  else echo "FAIL  flat timing did not fail on the late lane input"; grep -E '^(PASS|FAIL)' $(SCRIPTS_SELFTEST)/flat_timing.log; exit 1; fi

	@# Missing views
	@$(call flat_run,flat_timing,slow,func,$(SCRIPTS_SELFTEST)/missing.log,$(SCRIPTS_SELFTEST)/none);\
	  if [ $$status -ne 0 ] && grep -q '^FAIL  input' $(SCRIPTS_SELFTEST)/missing.log; then \
	    echo "PASS  flat sessions fail without their views: $$(grep '^FAIL  input' $(SCRIPTS_SELFTEST)/missing.log)"; \
	  else echo "FAIL  a flat session ran without its views"; exit 1; fi

	@# Pulse width: 3.3 ns asked of both phases of core_clk
	@EXTRA_SDC=tests/cases/scripts/pulse_width_core.sdc $(call flat_run,flat_timing,slow,func,$(SCRIPTS_SELFTEST)/pulse_width.log,$(SCRIPTS_VIEWS)); \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  pulse width func slow .*against 3.300 ns' $(SCRIPTS_SELFTEST)/pulse_width.log; then \
	    echo "PASS  pulse width failed on the 3.3 ns limit: $$(grep '^FAIL  pulse width' $(SCRIPTS_SELFTEST)/pulse_width.log)"; \
	  else echo "FAIL  pulse width did not fail on the 3.3 ns limit"; grep -E '^(PASS|FAIL)' $(SCRIPTS_SELFTEST)/pulse_width.log; exit 1; fi

	@# Lane window: the partition's lane budget of release 1.1, 2.5 to 7.5 ns
	@sed 's/^input_ns = \[1.4, 8.6\]/input_ns = [2.5, 7.5]/' signoff/quad.toml > $(SCRIPTS_SELFTEST)/quad.toml
	@! cmp -s signoff/quad.toml $(SCRIPTS_SELFTEST)/quad.toml || { echo "FAIL  lane window: the lane budget to narrow was not found"; exit 1; }
	@QUAD_CONFIG=$(SCRIPTS_SELFTEST)/quad.toml CASE=slow-sender $(call flat_run,lane_window,slow,func,$(SCRIPTS_SELFTEST)/lane_window.log,$(SCRIPTS_VIEWS)); \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  lane window slow .*budget 2.5 to 7.5 ns' $(SCRIPTS_SELFTEST)/lane_window.log; then \
	    echo "PASS  lane window failed on the narrow budget: $$(grep '^FAIL  lane window' $(SCRIPTS_SELFTEST)/lane_window.log)"; \
	  else echo "FAIL  lane window did not fail on the narrow budget"; grep -E '^(PASS|FAIL)' $(SCRIPTS_SELFTEST)/lane_window.log; exit 1; fi

	@# Lane window: the lane budget counted from the clock at the registers
	@sed '/^against = "pin"$$/d' signoff/quad.toml > $(SCRIPTS_SELFTEST)/quad_mean.toml
	@! cmp -s signoff/quad.toml $(SCRIPTS_SELFTEST)/quad_mean.toml || { echo "FAIL  lane window: the lane budget's reference was not found"; exit 1; }
	@QUAD_CONFIG=$(SCRIPTS_SELFTEST)/quad_mean.toml CASE=slow-sender $(call flat_run,lane_window,slow,func,$(SCRIPTS_SELFTEST)/lane_window_mean.log,$(SCRIPTS_VIEWS)); \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  input .*does not count its budget from the pins' $(SCRIPTS_SELFTEST)/lane_window_mean.log; then \
	    echo "PASS  lane window failed on a budget from the registers' clock: $$(grep '^FAIL  input' $(SCRIPTS_SELFTEST)/lane_window_mean.log)"; \
	  else echo "FAIL  lane window did not fail on a budget from the registers' clock"; grep -E '^(PASS|FAIL)' $(SCRIPTS_SELFTEST)/lane_window_mean.log; exit 1; fi

	@# TopMetal2 spacing: two wide straps 4 um apart
	@if $(PYTHON_EXE) scripts/tm2_spacing.py tests/cases/scripts/tm2_close_straps.txt > $(SCRIPTS_SELFTEST)/tm2.log 2>&1; then \
	  echo "FAIL  TopMetal2 spacing passed two wide straps 4 um apart"; exit 1; fi
	@grep -q '^FAIL  TopMetal2 spacing *closest 4.000 um' $(SCRIPTS_SELFTEST)/tm2.log \
	  || { echo "FAIL  TopMetal2 spacing failed for another reason"; cat $(SCRIPTS_SELFTEST)/tm2.log; exit 1; }
	@echo "PASS  TopMetal2 spacing failed on the close straps: $$(grep -c '^  ' $(SCRIPTS_SELFTEST)/tm2.log) place"

	@# IR sum: sign-off reports whose drops add to over 3%
	@mkdir -p $(SCRIPTS_SELFTEST)/no_estimates
	@if tclsh scripts/ir_sum.tcl $(SCRIPTS_SELFTEST)/no_estimates tests/cases/scripts/ir_sum > $(SCRIPTS_SELFTEST)/ir_sum.log 2>&1; then \
	  echo "FAIL  IR sum passed 1.2% and 2.1% on VDD"; exit 1; fi
	@grep -q '^FAIL  VDD .*sum 3.30%' $(SCRIPTS_SELFTEST)/ir_sum.log && grep -q '^PASS  VSS' $(SCRIPTS_SELFTEST)/ir_sum.log \
	  || { echo "FAIL  IR sum failed for another reason"; cat $(SCRIPTS_SELFTEST)/ir_sum.log; exit 1; }
	@echo "PASS  IR sum failed on VDD: $$(grep '^FAIL  VDD' $(SCRIPTS_SELFTEST)/ir_sum.log)"

.PHONY: scan-flush-selftest-run
scan-flush-selftest-run:
	$(call scan_flush,quad,$(SCRIPTS_SELFTEST)/scan/quad.v,,$(SCRIPTS_SELFTEST)/scan)
