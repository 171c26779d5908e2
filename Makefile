# EVCAT build: synthesis and layout of the partition and the chip

include tools/tools.mk
-include mk/*.mk

SHELL := /bin/bash

QUAD_RTL = $(sort $(wildcard rtl/common/*.v rtl/quad/*.v))
CHIP_RTL = $(sort $(wildcard rtl/common/*.v rtl/chip/*.v))

LAYOUT_COMMON = layout/common/kit.tcl layout/common/vias.tcl layout/common/scan.tcl

.PHONY: all quad chip FORCE
all: quad chip
quad: quad-gds quad-views
chip: chip-gds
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
# SCRIPT is a stage of layout/LEVEL, or a path for a stage that both
# levels share.
define layout_stage
build/$(1)/.stamp/$(4): $(3) $(if $(findstring /,$(2)),$(2),layout/$(1)/$(2).tcl) $(LAYOUT_COMMON) $(wildcard constraints/$(1)/*.sdc) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(PNR)'; echo '$(TOOL_VERSIONS)'; sha256sum $$(filter-out FORCE,$$^); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(4).odb: build/$(1)/.stamp/$(4)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(4)"
	@LEVEL=$(1) $(PNR) $(if $(findstring /,$(2)),$(2),layout/$(1)/$(2).tcl) > build/$(1)/logs/$(4).log 2>&1 \
	  || { tail -40 build/$(1)/logs/$(4).log; exit 1; }
	@test -s $$@
endef

# GDS of a routed level, with the kit's layouts of its cells
# $(call stream_rule,LEVEL,TOP,LEFS,GDS_FILES,OUTPUT)
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
define stream_rule
$(eval $(call stamp_rule,build/$(1)/.stamp/stream,build/$(1)/6_final.odb layout/common/stream.py $(filter build/%,$(3) $(4)),klayout $(3) $(4)))
$(5): build/$(1)/.stamp/stream
	@echo "$(1): GDS"
	@klayout -zz -r layout/common/stream.py -rd design=build/$(1)/final.def -rd out=$$@ -rd top=$(2) \
	  -rd lefs="$(KIT_LEFS) $(3)" -rd gds="$(4)" \
	  > build/$(1)/logs/stream.log 2>&1 || { tail -20 build/$(1)/logs/stream.log; exit 1; }
endef

QUAD_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
QUAD_LEFS = $(foreach m,$(QUAD_SRAMS),$(KIT_LIBS)/sg13g2_sram/lef/$(m).lef)
QUAD_GDS = $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(QUAD_SRAMS),$(KIT_LIBS)/sg13g2_sram/gds/$(m).gds)

CHIP_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CHIP_LEFS = $(foreach m,$(CHIP_SRAMS),$(KIT_LIBS)/sg13g2_sram/lef/$(m).lef) \
  $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef build/quad/views/evcat_quad.lef
CHIP_GDS = $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(CHIP_SRAMS),$(KIT_LIBS)/sg13g2_sram/gds/$(m).gds) \
  $(KIT_LIBS)/sg13g2_io/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds build/quad/final.gds

# Chip GDS with seal ring and fill
# The kit's seal ring script takes its width along y, so it gets the die's
# height as width. Our fill script then fills Metal1 to TopMetal2, and Activ
# and GatPoly between the cells, to the kit's density rules with at least 2
# points to spare. It replaces the kit's fill script: its metal fill left
# Metal2 under the global floor and 24 windows of Metal2 to Metal5 under
# theirs, and its Activ and GatPoly step would take hours at this size and
# puts device layers over cells. The fill runs in four processes.
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
build/chip/final.gds: build/chip/6_final.gds layout/chip/fill.py
	@echo "chip: seal ring and fill"
	@read width height < <(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' build/chip/final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$height -rd height=$$width \
	  -rd input=build/chip/6_final.gds -rd output=build/chip/sealed.gds > build/chip/logs/sealring.log 2>&1 \
	  || { tail -20 build/chip/logs/sealring.log; exit 1; }
	@klayout -zz -r layout/chip/fill.py -rd input=build/chip/sealed.gds -rd output=$@ -rd jobs=4 \
	  > build/chip/logs/fill.log 2>&1 || { tail -20 build/chip/logs/fill.log; exit 1; }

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
$(eval $(call layout_stage,quad,cts,build/quad/3_place.odb,4_cts))
$(eval $(call layout_stage,quad,grt,build/quad/4_cts.odb,5_grt))
$(eval $(call layout_stage,quad,route,build/quad/5_grt.odb,5_route))
$(eval $(call layout_stage,quad,layout/common/eco.tcl,build/quad/5_route.odb,5_eco))
$(eval $(call layout_stage,quad,final,build/quad/5_eco.odb,6_final))
$(eval $(call stream_rule,quad,evcat_quad,$(QUAD_LEFS),$(QUAD_GDS),build/quad/6_final.gds))

# The partition carries its own share of the chip's Activ and GatPoly fill,
# in the room that its macros and pins leave.
build/quad/final.gds: build/quad/6_final.gds layout/common/fill.py
	@echo "quad: fill"
	@klayout -zz -r layout/common/fill.py -rd input=build/quad/6_final.gds -rd output=$@ -rd margin=1 \
	  > build/quad/logs/fill.log 2>&1 || { tail -20 build/quad/logs/fill.log; exit 1; }

# Partition views for the top, one corner a session, from the routed partition
QUAD_VIEW_INPUTS = build/quad/6_final.odb layout/quad/views.tcl $(LAYOUT_COMMON) $(wildcard constraints/quad/*.sdc)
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
$(eval $(call layout_stage,chip,cts,build/chip/3_place.odb,4_cts))
$(eval $(call layout_stage,chip,grt,build/chip/4_cts.odb,5_grt))
$(eval $(call layout_stage,chip,route,build/chip/5_grt.odb,5_route))
$(eval $(call layout_stage,chip,layout/common/eco.tcl,build/chip/5_route.odb,5_eco))
$(eval $(call layout_stage,chip,final,build/chip/5_eco.odb,6_final))
$(eval $(call stream_rule,chip,evcat_chip,$(CHIP_LEFS),$(CHIP_GDS),build/chip/6_final.gds))

# Pictures
# $(call picture_rule,STAGE)
define picture_rule
build/%/$(1).png: build/%/$(1).odb layout/common/picture.tcl
	@LEVEL=$$* DEF=build/$$*/$(1).def IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit layout/common/picture.tcl > build/$$*/logs/picture_$(1).log 2>&1
endef
$(foreach stage,3_place 4_cts 5_route 6_final,$(eval $(call picture_rule,$(stage))))

# The README's small pictures of both routed levels, committed under
# doc/images/ and made again by this target
.PHONY: doc-pictures
doc-pictures: build/quad/6_final.odb build/chip/6_final.odb
	@for level in quad chip; do \
	  LEVEL=$$level DEF=build/$$level/final.def IMAGE=doc/images/$${level}_layout.png WIDTH=640 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit layout/common/picture.tcl > build/$$level/logs/picture_doc.log 2>&1 \
	    || { tail -20 build/$$level/logs/picture_doc.log; exit 1; }; \
	done

# The pad tables of the integration notes, printed from the routed chip
.PHONY: pad-tables
pad-tables:
	@python3 scripts/pad_tables.py build/chip/final.def $(PLATFORM)/lef/sg13g2_io.lef

# Stage targets
.PHONY: quad-synth quad-floorplan quad-scan quad-pdn quad-place quad-cts quad-grt quad-route quad-eco quad-final \
  quad-gds quad-views quad-picture
quad-synth: build/quad/1_synth.v
quad-floorplan: build/quad/2_1_floorplan.odb
quad-scan: build/quad/2_2_scan.odb
quad-pdn: build/quad/2_3_pdn.odb
quad-place: build/quad/3_place.odb
quad-cts: build/quad/4_cts.odb
quad-grt: build/quad/5_grt.odb
quad-route: build/quad/5_route.odb
quad-eco: build/quad/5_eco.odb
quad-final: build/quad/6_final.odb
quad-gds: build/quad/final.gds
quad-views: $(QUAD_VIEWS)
quad-picture: build/quad/3_place.png build/quad/5_route.png

.PHONY: chip-synth chip-floorplan chip-scan chip-pdn chip-place chip-cts chip-grt chip-route chip-eco \
  chip-final chip-gds chip-picture
chip-synth: build/chip/1_synth.v
chip-floorplan: build/chip/2_1_floorplan.odb
chip-scan: build/chip/2_2_scan.odb
chip-pdn: build/chip/2_3_pdn.odb
chip-place: build/chip/3_place.odb
chip-cts: build/chip/4_cts.odb
chip-grt: build/chip/5_grt.odb
chip-route: build/chip/5_route.odb
chip-eco: build/chip/5_eco.odb
chip-final: build/chip/6_final.odb
chip-gds: build/chip/final.gds
chip-picture: build/chip/3_place.png build/chip/5_route.png

# Everything, both levels to GDS with the partition's views and pictures
.PHONY: flow
flow: quad-gds quad-views quad-picture chip-gds chip-picture

# Early sign-off of each level's constraints on its placed DEF
.PHONY: early-quad early-chip
early-quad: build/quad/3_place.odb
	signoff run signoff/quad.toml --early build/quad/3_place.def --out build/signoff/quad.early
early-chip: build/chip/3_place.odb
	signoff run signoff/chip.toml --early build/chip/3_place.def --out build/signoff/chip.early

# CI flow: both levels through detailed routing and the repair on the
# routed database, as far as each goes, then each repaired level in both
# modes at the slow and fast corners
.PHONY: ci-flow
ci-flow:
	@status=0; \
	$(MAKE) --no-print-directory quad-eco quad-views || status=1; \
	$(MAKE) --no-print-directory chip-eco || status=1; \
	for level in quad chip; do \
	  test -f build/$$level/5_eco.odb || continue; \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      log=build/$$level/logs/route_check_$${mode}_$$corner.log; \
	      LEVEL=$$level STAGE=5_eco MODE=$$mode CORNER=$$corner $(PNR) layout/common/route_check.tcl \
	        > $$log 2>&1 \
	        || status=1; \
	      grep -E '^(PASS|FAIL|PENDING) ' $$log || { tail -20 $$log; status=1; }; \
	    done; \
	  done; \
	done; \
	exit $$status

.PHONY: clean-quad clean-chip
clean-quad:
	rm -rf build/quad
clean-chip:
	rm -rf build/chip
