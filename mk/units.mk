# Cell count by unit
# Each unit below a level's top is synthesized on its own with the level's
# script, so that the count of a unit does not depend on where synthesis
# puts the cells at its borders. The table also gives each level's count
# from its own synthesis. UNITS_SOURCE points at another checkout (of an
# earlier release, say) to count its RTL with the same script.

UNITS_SOURCE ?= .
UNITS_OUT ?= build/units/current

# unit, instances in its level
QUAD_UNITS := evcat_lane:1 evcat_quad_registers:1 evcat_quad_scheduler:1 evcat_quad_bank:4 \
  evcat_quad_engine:2 evcat_quad_result:1 evcat_reset_sync:1
CHIP_UNITS := evcat_clocks:1 evcat_host_rx:1 evcat_registers:1 evcat_merge:1 evcat_tracker:1 \
  evcat_record_queue:1 evcat_host_tx:1

UNIT_RTL_quad = $(sort $(wildcard $(UNITS_SOURCE)/rtl/common/*.v $(UNITS_SOURCE)/rtl/quad/*.v))
UNIT_RTL_chip = $(sort $(wildcard $(UNITS_SOURCE)/rtl/common/*.v $(UNITS_SOURCE)/rtl/chip/*.v))

# $(call unit_synth,LEVEL,UNIT)
define unit_synth
$(UNITS_OUT)/$(1)/$(2).stat: $$(UNIT_RTL_$(1)) constraints/units.sdc $(SYNTH_SCRIPT)
	@mkdir -p $$(@D)
	@$(SYNTH) top=$(2) out=$(UNITS_OUT)/$(1)/$(2).v sdc=constraints/units.sdc stat=$$@.new $$(UNIT_RTL_$(1)) \
	  > $(UNITS_OUT)/$(1)/$(2).log 2>&1 || { tail -20 $(UNITS_OUT)/$(1)/$(2).log; exit 1; }
	@mv $$@.new $$@
endef
$(foreach unit,$(QUAD_UNITS),$(eval $(call unit_synth,quad,$(firstword $(subst :, ,$(unit))))))
$(foreach unit,$(CHIP_UNITS),$(eval $(call unit_synth,chip,$(firstword $(subst :, ,$(unit))))))

UNIT_STATS = $(foreach unit,$(QUAD_UNITS),$(UNITS_OUT)/quad/$(firstword $(subst :, ,$(unit))).stat) \
  $(foreach unit,$(CHIP_UNITS),$(UNITS_OUT)/chip/$(firstword $(subst :, ,$(unit))).stat)

.PHONY: units
units: $(UNIT_STATS)
	@python3 scripts/unit_counts.py count --out $(UNITS_OUT)/counts.json \
	  --units quad $(QUAD_UNITS) --units chip $(CHIP_UNITS) --stats $(UNITS_OUT)
