# Hand-off views of both levels, with the lane and host-output skew report

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_VIEWS := $(HANDOFF_WORK)/views
PYTHON_EXE ?= python3

# Inputs from the flow
# Nothing of the flow is rebuilt here. Each file must exist and be no older
# than its level's final database, from which the flow wrote it.
# $(call handoff_inputs,DATABASE,FILES)
define handoff_inputs
	@for file in $(2); do \
	  test -s $$file || { echo "FAIL  input: $$file is missing"; exit 1; }; \
	  if [ $$file -ot $(1) ]; then echo "FAIL  input: $$file is older than $(1)"; exit 1; fi; \
	done
endef

# Skew report at both corners
# $(call skew_report_run,VIEWS,FOLDER) leaves failed at 1 where a budget is
# missed or a session does not finish.
define skew_report_run
	failed=0; for corner in slow fast; do \
	  CORNER=$$corner VIEWS=$(1) REPORT=$(2)/skew_$$corner.txt \
	    $(PNR) scripts/skew_report.tcl > $(2)/skew_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|INFO)  |^skew report ' $(2)/skew_$$corner.log; \
	  grep -qE '^skew report \w+: ' $(2)/skew_$$corner.log || { tail -20 $(2)/skew_$$corner.log; failed=1; }; \
	done
endef

.PHONY: handoff skew-report skew-report-selftest
skew-report:
	@mkdir -p $(HANDOFF_WORK)/skew
	@$(PYTHON_EXE) scripts/handoff_manifest.py views $(HANDOFF_VIEWS)
	@$(call skew_report_run,$(HANDOFF_VIEWS),$(HANDOFF_WORK)/skew); \
	  { cat $(HANDOFF_WORK)/skew/skew_slow.txt; echo; cat $(HANDOFF_WORK)/skew/skew_fast.txt; } \
	    > $(HANDOFF)/skew_report.txt || failed=1; \
	  echo "report: $(HANDOFF)/skew_report.txt"; exit $$failed

# The folder is made afresh from the final databases. Sign-off's run of
# each level must have read the present final layout, since its
# extraction is handed off with the netlists. The manifest is written even
# where the skew report misses a budget, and the target fails after it.
handoff:
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF_WORK)/logs $(addprefix $(HANDOFF)/,gds netlist sdc spef lef lib)
	$(call handoff_inputs,build/quad/6_final.odb,build/quad/final.v build/quad/final_pg.v $(QUAD_VIEWS))
	$(call handoff_inputs,build/chip/6_final.odb,build/chip/final.v build/chip/final_pg.v build/chip/final.gds)
	@$(PYTHON_EXE) scripts/handoff_manifest.py views $(HANDOFF_VIEWS)

	@# Layout, netlists, parasitics and the partition's views
	@cp build/chip/final.gds $(HANDOFF)/gds/evcat_chip.gds
	@for level in quad chip; do \
	  cp build/$$level/final.v $(HANDOFF)/netlist/evcat_$$level.v; \
	  cp build/$$level/final_pg.v $(HANDOFF)/netlist/evcat_$${level}_pg.v; \
	  for corner in slow typ fast; do \
	    spef=$$(sed -n "s/^set view($$level,spef,$$corner) {\(.*\)}/\1/p" $(HANDOFF_VIEWS)/$$level/source.tcl); \
	    cp $$spef $(HANDOFF)/spef/evcat_$${level}_$$corner.spef || exit 1; \
	  done; \
	done
	@cp build/quad/views/evcat_quad.lef $(HANDOFF)/lef/
	@cp $(filter %.lib,$(QUAD_VIEWS)) $(HANDOFF)/lib/

	@# Constraints of both modes
	@for level in quad chip; do for mode in func shift; do \
	  echo "$$level: $$mode constraints"; \
	  LEVEL=$$level MODE=$$mode OUT=$(HANDOFF)/sdc/evcat_$${level}_$$mode.sdc \
	  SPEF_SLOW=$(HANDOFF)/spef/evcat_$${level}_slow.spef SPEF_TYP=$(HANDOFF)/spef/evcat_$${level}_typ.spef \
	  SPEF_FAST=$(HANDOFF)/spef/evcat_$${level}_fast.spef \
	    $(PNR) layout/common/handoff_sdc.tcl > $(HANDOFF_WORK)/logs/sdc_$${level}_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/sdc_$${level}_$$mode.log; exit 1; }; \
	done; done

	@# Chip views, one corner a session
	@for corner in slow typ fast; do \
	  echo "chip: $$corner views"; \
	  CORNER=$$corner LEVEL=chip SPEF=$(HANDOFF)/spef/evcat_chip_$$corner.spef OUT=$(HANDOFF)/lib \
	    $(PNR) layout/chip/views.tcl > $(HANDOFF_WORK)/logs/views_chip_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/views_chip_$$corner.log; exit 1; }; \
	done
	@mv $(HANDOFF)/lib/evcat_chip.lef $(HANDOFF)/lef/

	@status=0; \
	$(MAKE) --no-print-directory skew-report || status=1; \
	$(PYTHON_EXE) scripts/handoff_manifest.py manifest $(HANDOFF) || status=1; \
	exit $$status

# Self-test
# The pad's output net of lane_data[5] (lane 1) with its capacitance
# multiplied by 25 at the slow corner must fail lane 1's spread and
# nothing else.
SKEW_SELFTEST := $(HANDOFF_WORK)/selftest
skew-report-selftest:
	@rm -rf $(SKEW_SELFTEST); mkdir -p $(SKEW_SELFTEST)
	@$(PYTHON_EXE) scripts/handoff_manifest.py views $(SKEW_SELFTEST)/views > /dev/null
	@views=$(SKEW_SELFTEST)/views/chip/source.tcl; \
	  netlist=$$(sed -n 's/^set view(chip,netlist) {\(.*\)}/\1/p' $$views); \
	  spef=$$(sed -n 's/^set view(chip,spef,slow) {\(.*\)}/\1/p' $$views); \
	  net=$$(sed -n 's/.* u_pad_lane_data_5 (\.p2c(\([^)]*\)).*/\1/p' $$netlist); \
	  tclsh tests/cases/scripts/scale_spef_net.tcl $$spef $(SKEW_SELFTEST)/chip_slow.spef "$$net" 25 || exit 1; \
	  sed -i 's|^set view(chip,spef,slow) .*|set view(chip,spef,slow) {$(SKEW_SELFTEST)/chip_slow.spef}|' $$views
	@log=$(SKEW_SELFTEST)/skew_slow.log; \
	  CORNER=slow VIEWS=$(SKEW_SELFTEST)/views REPORT=$(SKEW_SELFTEST)/skew_slow.txt \
	    $(PNR) scripts/skew_report.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ $$(grep -c '^FAIL' $$log) -eq 1 ] && grep -q '^FAIL  lane 1 spread slow' $$log \
	     && grep -q '^FAIL  lane 1 spread slow' $(SKEW_SELFTEST)/skew_slow.txt; then \
	    echo "PASS  skew report failed on lane 1 alone: $$(grep '^FAIL' $$log)"; \
	  else echo "FAIL  skew report did not fail on lane 1 alone"; grep -E '^(PASS|FAIL)' $$log; exit 1; fi

# Second case of the board drive
# Flat timing in both modes, the lane window and the skew report again on
# the same layout, with the fast sender's 0.5 ns edges at every input pad
# in place of the slow sender of the sign-off case. Both cases must pass.
BOARD_EDGE_SDC := constraints/chip/board_edge.sdc
.PHONY: board-edge lane-window
board-edge: scripts-views
	@mkdir -p $(SCRIPTS_OUT)/board_edge
	@$(PYTHON_EXE) scripts/handoff_manifest.py views $(HANDOFF_VIEWS)
	@export EXTRA_SDC=$(BOARD_EDGE_SDC); failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(call flat_run,flat_timing,$$corner,$$mode,$(SCRIPTS_OUT)/board_edge/$${mode}_$$corner.log,$(SCRIPTS_VIEWS)); \
	  [ $$status -eq 0 ] || failed=1; \
	done; done; \
	for corner in slow fast; do \
	  CASE=fast-sender $(call flat_run,lane_window,$$corner,func,$(SCRIPTS_OUT)/board_edge/lane_window_$$corner.log,$(SCRIPTS_VIEWS)); \
	  [ $$status -eq 0 ] || failed=1; \
	done; flat=$$failed; \
	$(call skew_report_run,$(HANDOFF_VIEWS),$(SCRIPTS_OUT)/board_edge); \
	[ $$flat -eq 0 ] || failed=1; \
	echo "reports: $(SCRIPTS_OUT)/board_edge"; exit $$failed

# Lane window of the sign-off case at both corners, against the
# partition's lane budget
lane-window: scripts-views
	@mkdir -p $(SCRIPTS_OUT)/lane_window
	@failed=0; for corner in slow fast; do \
	  CASE=slow-sender $(call flat_run,lane_window,$$corner,func,$(SCRIPTS_OUT)/lane_window/$$corner.log,$(SCRIPTS_VIEWS)); \
	  [ $$status -eq 0 ] || failed=1; \
	done; exit $$failed
