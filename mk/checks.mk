# The project's own checks of floorplan, reset and equivalence

-include tools/equiv.mk

CHECKS := build/checks

# Floorplan
# The check reads the placed DEF of a level with the kit's LEFs and the
# level's layout scripts, and prints one line per item.
# $(call floorplan_check,LEVEL,DEF,LOG)
define floorplan_check
	@mkdir -p $(CHECKS)
	@LEVEL=$(1) DEF=$(2) SETTINGS=layout/$(1) $(PNR) scripts/check_floorplan.tcl > $(3) 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|N/A |      chain|floorplan check|build/)' $(3); \
	  grep -q '^floorplan check' $(3) || tail -20 $(3); \
	  exit $$status
endef

.PHONY: check-floorplan-quad check-floorplan-chip check-floorplan-selftest

check-floorplan-quad: build/quad/3_place.odb
	$(call floorplan_check,quad,build/quad/3_place.def,$(CHECKS)/floorplan_quad.log)

check-floorplan-chip: build/chip/3_place.odb
	$(call floorplan_check,chip,build/chip/3_place.def,$(CHECKS)/floorplan_chip.log)

# Each bad copy of the placed partition must fail on its own item, and so
# must a DEF that is not there.
FLOORPLAN_FAULTS := turned_bank:bank+u_surface.g_bank moved_pin:pin+sides cut_chain:scan+chains missing:input

check-floorplan-selftest: build/quad/3_place.odb
	@mkdir -p $(CHECKS)/floorplan_faults
	@rm -f $(CHECKS)/floorplan_faults/*.def
	@tclsh tests/cases/checks/quad_floorplan_faults.tcl build/quad/3_place.def $(CHECKS)/floorplan_faults
	@for fault in $(FLOORPLAN_FAULTS); do \
	  name=$${fault%%:*}; item=$${fault#*:}; log=$(CHECKS)/floorplan_faults/$$name.log; \
	  LEVEL=quad DEF=$(CHECKS)/floorplan_faults/$$name.def SETTINGS=layout/quad \
	    $(PNR) scripts/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qE "^FAIL  $${item//+/ }" $$log; then \
	    echo "PASS  $$name: the check failed on it"; grep -E '^FAIL' $$log | sed 's/^/      /'; \
	  else \
	    echo "FAIL  $$name: the check did not fail on $${item//+/ } (exit $$status)"; exit 1; \
	  fi; \
	done

# Four-state reset run
# Every register starts unknown. The kit's models come in as libraries,
# and their timing checks are off, since the RTL has no delays.
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
XPROP_MODELS = \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v

# $(call xprop_run,LEVEL,RTL,FOLDER)
define xprop_run
	@mkdir -p $(3)
	@{ echo +define+XPROP_$(shell echo $(1) | tr a-z A-Z); echo -nospecify; \
	   for file in $(2) $(XPROP_MODELS); do echo "-v $$file"; done; \
	   echo tb/xprop/evcat_xprop_tb.sv; } > $(3)/files.f
	@$(SIM) -f $(3)/files.f > $(3)/sim.log 2>&1; status=$$?; \
	  grep -E '^[0-9.]+ ns:|^note:|^ERROR|^XPROP' $(3)/sim.log; \
	  grep -q '^XPROP' $(3)/sim.log || tail -20 $(3)/sim.log; \
	  [ $$status -eq 0 ] && [ "$$(grep '^XPROP' $(3)/sim.log | tail -1)" = "XPROP PASS" ]
endef

.PHONY: xprop-quad xprop-chip xprop-selftest

xprop-quad:
	$(call xprop_run,quad,$(QUAD_RTL),$(CHECKS)/xprop_quad)

xprop-chip:
	$(call xprop_run,chip,$(sort $(QUAD_RTL) $(CHIP_RTL)),$(CHECKS)/xprop_chip)

# The same run with one register's reset taken out must fail.
XPROP_FAULT := rtl/quad/evcat_quad_registers.v
XPROP_FAULT_COPY := $(CHECKS)/xprop_selftest/rtl/$(notdir $(XPROP_FAULT))

xprop-selftest:
	@mkdir -p $(dir $(XPROP_FAULT_COPY))
	@sed -f tests/cases/checks/xprop_unreset.sed $(XPROP_FAULT) > $(XPROP_FAULT_COPY)
	@! cmp -s $(XPROP_FAULT) $(XPROP_FAULT_COPY) || { echo "FAIL  the reset to remove was not found in $(XPROP_FAULT)"; exit 1; }
	@if $(MAKE) --no-print-directory xprop-run-fault > /dev/null 2>&1; then \
	  echo "FAIL  the four-state run passed with a register left unreset"; exit 1; \
	fi
	@grep -q 'unknown control output' $(CHECKS)/xprop_selftest/sim.log || \
	  { echo "FAIL  the four-state run failed, but not on an unknown output"; tail -20 $(CHECKS)/xprop_selftest/sim.log; exit 1; }
	@grep -m 3 -E 'unknown control output|^XPROP' $(CHECKS)/xprop_selftest/sim.log
	@echo "PASS  the four-state run failed with the reset of stat_rdata removed"

.PHONY: xprop-run-fault
xprop-run-fault:
	$(call xprop_run,quad,$(filter-out $(XPROP_FAULT),$(QUAD_RTL)) $(XPROP_FAULT_COPY),$(CHECKS)/xprop_selftest)
