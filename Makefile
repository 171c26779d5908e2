# EVCAT build: synthesis and layout of the partition and the chip

include tools/tools.mk
-include mk/*.mk

SHELL := /bin/bash

QUAD_RTL = $(sort $(wildcard rtl/common/*.v rtl/quad/*.v))
CHIP_RTL = $(sort $(wildcard rtl/common/*.v rtl/chip/*.v))

LAYOUT_COMMON = $(sort $(wildcard layout/common/*.tcl))

.PHONY: all quad chip FORCE
all: quad chip
quad: quad-place
chip: chip-place
FORCE:

# Content stamps
# A stage runs again when the content of its inputs or its command changes,
# not their dates: the stamp is rewritten only when the hash differs.
# $(call stamp_rule,STAMP,INPUTS,COMMAND)
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; echo '$(TOOL_VERSIONS)'; sha256sum $$(filter-out FORCE,$$^); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call layout_stage,LEVEL,SCRIPT,INPUTS,OUTPUT)
define layout_stage
build/$(1)/.stamp/$(4): $(3) layout/$(1)/$(2).tcl $(LAYOUT_COMMON) $(wildcard constraints/$(1)/*.sdc) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(PNR)'; echo '$(TOOL_VERSIONS)'; sha256sum $$(filter-out FORCE,$$^); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(4).odb: build/$(1)/.stamp/$(4)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(2)"
	@LEVEL=$(1) $(PNR) layout/$(1)/$(2).tcl > build/$(1)/logs/$(4).log 2>&1 \
	  || { tail -40 build/$(1)/logs/$(4).log; exit 1; }
	@test -s $$@
endef

# Partition
QUAD_SYNTH_INPUTS = $(QUAD_RTL) $(SYNTH_SCRIPT) tools/tools.mk $(wildcard constraints/quad/*.sdc)
$(eval $(call stamp_rule,build/quad/.stamp/1_synth,$(QUAD_SYNTH_INPUTS),$(SYNTH)))
build/quad/1_synth.v: build/quad/.stamp/1_synth
	@mkdir -p build/quad/logs build/quad/reports
	@echo "quad: synthesis"
	@$(SYNTH) top=evcat_quad out=$@ sdc=constraints/quad/func.sdc \
	  stat=build/quad/reports/synth_stat.txt stages=build/quad/synth_stages $(QUAD_RTL) \
	  > build/quad/logs/1_synth.log 2>&1 || { tail -40 build/quad/logs/1_synth.log; exit 1; }

$(eval $(call layout_stage,quad,floorplan,build/quad/1_synth.v,2_1_floorplan))
$(eval $(call layout_stage,quad,scan,build/quad/2_1_floorplan.odb,2_2_scan))
$(eval $(call layout_stage,quad,pdn,build/quad/2_2_scan.odb,2_3_pdn))
$(eval $(call layout_stage,quad,place,build/quad/2_3_pdn.odb,3_place))

# Partition views for the top, one corner a session
QUAD_VIEW_INPUTS = build/quad/3_place.odb layout/quad/views.tcl $(LAYOUT_COMMON) $(wildcard constraints/quad/*.sdc)
$(eval $(call stamp_rule,build/quad/.stamp/views,$(QUAD_VIEW_INPUTS),$(PNR)))
QUAD_VIEWS = build/quad/views/evcat_quad.lef $(foreach corner,slow typ fast,build/quad/views/evcat_quad_$(corner).lib)
$(QUAD_VIEWS) &: build/quad/.stamp/views
	@mkdir -p build/quad/views build/quad/logs
	@echo "quad: views"
	@for corner in slow typ fast; do \
	  CORNER=$$corner LEVEL=quad $(PNR) layout/quad/views.tcl > build/quad/logs/views_$$corner.log 2>&1 \
	    || { tail -40 build/quad/logs/views_$$corner.log; exit 1; }; \
	done

# Chip
# The partitions are hardened, so the top reads their slow timing view.
CHIP_SYNTH_INPUTS = $(CHIP_RTL) build/quad/views/evcat_quad_slow.lib $(SYNTH_SCRIPT) tools/tools.mk $(wildcard constraints/chip/*.sdc)
$(eval $(call stamp_rule,build/chip/.stamp/1_synth,$(CHIP_SYNTH_INPUTS),$(SYNTH)))
build/chip/1_synth.v: build/chip/.stamp/1_synth
	@mkdir -p build/chip/logs build/chip/reports
	@echo "chip: synthesis"
	@$(SYNTH) top=evcat_chip out=$@ sdc=constraints/chip/func.sdc lib=build/quad/views/evcat_quad_slow.lib \
	  stat=build/chip/reports/synth_stat.txt stages=build/chip/synth_stages $(CHIP_RTL) \
	  > build/chip/logs/1_synth.log 2>&1 || { tail -40 build/chip/logs/1_synth.log; exit 1; }

$(eval $(call layout_stage,chip,floorplan,build/chip/1_synth.v $(QUAD_VIEWS),2_1_floorplan))
$(eval $(call layout_stage,chip,scan,build/chip/2_1_floorplan.odb,2_2_scan))
$(eval $(call layout_stage,chip,pdn,build/chip/2_2_scan.odb,2_3_pdn))
$(eval $(call layout_stage,chip,place,build/chip/2_3_pdn.odb,3_place))

# Pictures
build/%/3_place.png: build/%/3_place.odb layout/common/picture.tcl
	@LEVEL=$* DEF=build/$*/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit layout/common/picture.tcl > build/$*/logs/picture.log 2>&1

# Stage targets
.PHONY: quad-synth quad-floorplan quad-scan quad-pdn quad-place quad-picture quad-views
quad-synth: build/quad/1_synth.v
quad-floorplan: build/quad/2_1_floorplan.odb
quad-scan: build/quad/2_2_scan.odb
quad-pdn: build/quad/2_3_pdn.odb
quad-place: build/quad/3_place.odb
quad-picture: build/quad/3_place.png
quad-views: $(QUAD_VIEWS)

.PHONY: chip-synth chip-floorplan chip-scan chip-pdn chip-place chip-picture
chip-synth: build/chip/1_synth.v
chip-floorplan: build/chip/2_1_floorplan.odb
chip-scan: build/chip/2_2_scan.odb
chip-pdn: build/chip/2_3_pdn.odb
chip-place: build/chip/3_place.odb
chip-picture: build/chip/3_place.png

.PHONY: clean-quad clean-chip
clean-quad:
	rm -rf build/quad
clean-chip:
	rm -rf build/chip
