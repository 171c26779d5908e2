# Scan enable behind the lockup-latch setup exception of the chip

LOCKUP_SCE_OUT := build/scripts/lockup_sce

# The routed database is taken as it stands, since a prerequisite would
# start the flow. make chip brings it up to date.
LOCKUP_SCE_DATABASE ?= build/chip/6_final.odb

# $(call lockup_sce_run,LOG,SETTINGS)
lockup_sce_run = $(2) $(PNR) scripts/lockup_sce.tcl > $(1) 2>&1

.PHONY: lockup-sce lockup-sce-selftest
lockup-sce:
	@mkdir -p $(LOCKUP_SCE_OUT)
	@$(call lockup_sce_run,$(LOCKUP_SCE_OUT)/check.log,DATABASE=$(LOCKUP_SCE_DATABASE)); status=$$?; \
	  grep -E '^FAIL  input' $(LOCKUP_SCE_OUT)/check.log; \
	  sed -n '/^database /,$$p' $(LOCKUP_SCE_OUT)/check.log; \
	  grep -q '^lockup sce: ' $(LOCKUP_SCE_OUT)/check.log \
	    || { echo "FAIL  the check ended without a verdict (exit $$status)"; tail -20 $(LOCKUP_SCE_OUT)/check.log; status=1; }; \
	  [ $$status -eq 0 ] && grep -q '^lockup sce: all passed' $(LOCKUP_SCE_OUT)/check.log

# Self-test
# Each bad input must make the check fail on the item that it breaks. The
# copies of the database and of the cell Liberty are made here and stay in
# the build folder. A Liberty copy stands in a PDK folder of its own, whose
# other libraries link to the installed kit.
LOCKUP_SCE_SELFTEST := $(LOCKUP_SCE_OUT)/selftest
LOCKUP_SCE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LOCKUP_SCE_CELLS := sg13g2_stdcell/lib/sg13g2_stdcell

# $(call lockup_sce_expect,NAME,SETTINGS,ITEM,FIGURE[,MORE]): the run must
# fail, with a FAIL line for ITEM that holds the fixed strings FIGURE and MORE
define lockup_sce_expect
	@$(call lockup_sce_run,$(LOCKUP_SCE_SELFTEST)/$(1).log,$(2)); status=$$?; \
	  line=$$(grep -E '^FAIL  $(3) ' $(LOCKUP_SCE_SELFTEST)/$(1).log | grep -F -- "$(4)" | grep -F -- "$(5)" | head -1); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ] && grep -q '^lockup sce: [0-9]* failed' $(LOCKUP_SCE_SELFTEST)/$(1).log; then \
	    echo "PASS  $(1): $$(echo "$$line" | tr -s ' ')"; \
	  else \
	    echo "FAIL  $(1): the check did not fail on $(3) with \"$(4)\" $(if $(5),and \"$(5)\" )(exit $$status)"; \
	    grep -E '^(FAIL|lockup sce)' $(LOCKUP_SCE_SELFTEST)/$(1).log; tail -5 $(LOCKUP_SCE_SELFTEST)/$(1).log; exit 1; \
	  fi
endef

# $(call lockup_sce_database,FAULT): a copy of the database with FAULT
define lockup_sce_database
	@DATABASE=$(LOCKUP_SCE_DATABASE) OUT=$(LOCKUP_SCE_SELFTEST)/$(1).odb FAULT=$(1) \
	  $(PNR) tests/cases/scripts/lockup_sce_faults.tcl > $(LOCKUP_SCE_SELFTEST)/$(1)_copy.log 2>&1 \
	  && grep -q '^fault $(1) ' $(LOCKUP_SCE_SELFTEST)/$(1)_copy.log \
	  || { echo "FAIL  $(1): no faulty copy of the database"; tail -20 $(LOCKUP_SCE_SELFTEST)/$(1)_copy.log; exit 1; }
endef

# $(call lockup_sce_liberty,NAME,CORNER,SED): a PDK folder whose cell
# Liberty of CORNER (as the file names it) is edited by SED
define lockup_sce_liberty
	@mkdir -p $(LOCKUP_SCE_SELFTEST)/$(1)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
	@for part in sg13g2_io sg13g2_sram; do \
	  ln -sfn $(LOCKUP_SCE_KIT)/$$part $(LOCKUP_SCE_SELFTEST)/$(1)/ihp-sg13g2/libs.ref/$$part; \
	done
	@for file in $(LOCKUP_SCE_KIT)/$(LOCKUP_SCE_CELLS)_*.lib; do \
	  ln -sfn $$file $(LOCKUP_SCE_SELFTEST)/$(1)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/; \
	done
	@copy=$(LOCKUP_SCE_SELFTEST)/$(1)/ihp-sg13g2/libs.ref/$(LOCKUP_SCE_CELLS)_$(2).lib; rm -f $$copy; \
	  sed -f $(3) $(LOCKUP_SCE_KIT)/$(LOCKUP_SCE_CELLS)_$(2).lib > $$copy || exit 1; \
	  ! cmp -s $(LOCKUP_SCE_KIT)/$(LOCKUP_SCE_CELLS)_$(2).lib $$copy \
	  || { echo "FAIL  $(1): $(3) changed nothing in the $(2) Liberty"; exit 1; }
endef

lockup_sce_flop = $$(sed -n 's/^fault $(1) on //p' $(LOCKUP_SCE_SELFTEST)/$(1)_copy.log)

lockup-sce-selftest:
	@rm -rf $(LOCKUP_SCE_SELFTEST); mkdir -p $(LOCKUP_SCE_SELFTEST)

	@# Database missing
	$(call lockup_sce_expect,missing_database,DATABASE=$(LOCKUP_SCE_SELFTEST)/none.odb,input,none.odb is missing)

	@# SCE of one excepted flop on its own output, on a tie-low cell, behind one more inverter,
	@# on the test_mode pad and on a net without a driver
	$(call lockup_sce_database,functional_net)
	$(call lockup_sce_expect,functional_net,DATABASE=$(LOCKUP_SCE_SELFTEST)/functional_net.odb,scan enable,$(call lockup_sce_flop,functional_net): driven by,not a buffer, delay cell or inverter)
	$(call lockup_sce_database,tie_cell)
	$(call lockup_sce_expect,tie_cell,DATABASE=$(LOCKUP_SCE_SELFTEST)/tie_cell.odb,scan enable,$(call lockup_sce_flop,tie_cell): driven by the tie cell)
	$(call lockup_sce_database,inverter)
	$(call lockup_sce_expect,inverter,DATABASE=$(LOCKUP_SCE_SELFTEST)/inverter.odb,scan enable,$(call lockup_sce_flop,inverter): ,an odd number)
	$(call lockup_sce_database,other_port)
	$(call lockup_sce_expect,other_port,DATABASE=$(LOCKUP_SCE_SELFTEST)/other_port.odb,scan enable,$(call lockup_sce_flop,other_port): pad u_pad_test_mode is driven by port test_mode)
	$(call lockup_sce_database,undriven)
	$(call lockup_sce_expect,undriven,DATABASE=$(LOCKUP_SCE_SELFTEST)/undriven.odb,scan enable,$(call lockup_sce_flop,undriven): net selftest_undriven_net has 0 drivers)

	@# No lockup latch for the constraints to find
	$(call lockup_sce_database,no_latches)
	$(call lockup_sce_expect,no_latches,DATABASE=$(LOCKUP_SCE_SELFTEST)/no_latches.odb,excepted pins,0 SCD pins)

	@# scan_en left free by the constraints
	@sed -f tests/cases/scripts/lockup_sce_no_case.sed constraints/chip/func.sdc > $(LOCKUP_SCE_SELFTEST)/no_case.sdc
	@! cmp -s constraints/chip/func.sdc $(LOCKUP_SCE_SELFTEST)/no_case.sdc || { echo "FAIL  no_case: no case analysis to remove"; exit 1; }
	$(call lockup_sce_expect,no_case,DATABASE=$(LOCKUP_SCE_DATABASE) SDC=$(LOCKUP_SCE_SELFTEST)/no_case.sdc,case analysis,scan_en held at 'X')

	@# A next state that passes SCD with SCE at 0, and a Liberty line that does not parse
	$(call lockup_sce_liberty,scd_passes,slow_1p08V_125C,tests/cases/scripts/lockup_sce_scd.sed)
	$(call lockup_sce_expect,scd_passes,DATABASE=$(LOCKUP_SCE_DATABASE) PDK_ROOT=$(LOCKUP_SCE_SELFTEST)/scd_passes,next state,depends on SCD with SCE = 0)
	$(call lockup_sce_liberty,unparsed,typ_1p20V_25C,tests/cases/scripts/lockup_sce_unparsed.sed)
	$(call lockup_sce_expect,unparsed,DATABASE=$(LOCKUP_SCE_DATABASE) PDK_ROOT=$(LOCKUP_SCE_SELFTEST)/unparsed,next state,typ: cell sg13g2_sdfrbpq_1)
