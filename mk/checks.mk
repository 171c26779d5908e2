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
