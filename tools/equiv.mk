# Equivalence of each level's last netlist with its RTL
#
# Two proofs make the chain. gatesyn writes the RTL as a flat reference and
# eqcheck proves the synthesized netlist against it, guided by the
# synthesis stages. eqcheck then proves the last layout netlist against the
# synthesized one with scan_en held at 0 and the scan outputs taken off
# both. A direct proof of a routed netlist against the reference ended
# without an answer (exit 2) after five minutes, where the two proofs take
# under a minute each. Only exit 0 passes: 1 is a difference, 2 no answer
# within the budget, 3 to 5 a refused input.

GATESYN_REF := gatesyn ref --threads $(THREADS)
EQCHECK := eqcheck
EQUIV_WALL := 600

EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_CORNER := slow_1p08V_125C
EQUIV_LIBS_quad = \
  $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(EQUIV_CORNER).lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(EQUIV_CORNER).lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$(EQUIV_CORNER).lib
EQUIV_LIBS_chip = \
  $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(EQUIV_CORNER).lib \
  $(EQUIV_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$(EQUIV_CORNER).lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(EQUIV_CORNER).lib \
  build/quad/views/evcat_quad_slow.lib

EQUIV_TOP_quad := evcat_quad
EQUIV_TOP_chip := evcat_chip
EQUIV_RTL_quad = $(QUAD_RTL)
EQUIV_RTL_chip = $(CHIP_RTL)

# Every clock input, so control_rule has to be off.
EQUIV_CLOCKS_quad := core_clk lane_clk
EQUIV_CLOCKS_chip := core_clk host_clk lane_clk[0] lane_clk[1] lane_clk[2] lane_clk[3]

# Steps
# eqcheck refuses paths through a link and inputs in its own folder, so
# each proof runs in a real folder under build/ with every input, the
# libraries too, copied one folder below. Where the reference reports an
# x, any value of the netlist may stand for it.
# $(call equiv_proof,FOLDER,TEMPLATE,LEVEL)
define equiv_proof
	libs=; for lib in $(EQUIV_LIBS_$(3)); do cp $$lib $(1)/in/lib/ || exit 1; \
	  libs="$$libs$${libs:+, }'in/lib/$$(basename $$lib)'"; done; \
	golden_x=free; grep -qsE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt && golden_x=dont_care; \
	clocks=$$(printf "'%s', " $(EQUIV_CLOCKS_$(3))); \
	sed -e "s|@TOP@|$(EQUIV_TOP_$(3))|" -e "s|@LIBS@|$$libs|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@CLOCKS@|$${clocks%, }|" -e "s|@WALL@|$(EQUIV_WALL)|" $(2) > $(1)/job.yaml; \
	( cd $(1) && timeout $$(( $(EQUIV_WALL) + 300 )) $(EQCHECK) --config job.yaml > run.log 2>&1 ); status=$$?; \
	grep -E 'Verdict|diagnosis' $(1)/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-400
endef

define equiv_run
	@mkdir -p build/checks
	@run=$$(realpath build/checks)/equiv_$(1); rm -rf $$run; mkdir -p $$run/synth/in/lib $$run/layout/in/lib; \
	  [ -s build/$(1)/1_synth.v ] && [ -d build/$(1)/synth_stages ] \
	    || { echo "FAIL  equiv $(1): no synthesized netlist or stages in build/$(1)"; exit 1; }; \
	  $(GATESYN_REF) --top $(EQUIV_TOP_$(1)) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) \
	    --findings $$run/synth/in/findings.txt -o $$run/synth/in/ref.v $(EQUIV_RTL_$(1)) \
	    > $$run/synth/ref.log 2>&1 || { tail -20 $$run/synth/ref.log; exit 1; }; \
	  cp build/$(1)/1_synth.v $$run/synth/in/netlist.v && cp -r build/$(1)/synth_stages $$run/synth/in/stages || exit 1; \
	  $(call equiv_proof,$$run/synth,tools/equiv/synth.yaml.in,$(1)); \
	  [ $$status -eq 0 ] || { echo "FAIL  equiv $(1): synthesized netlist against the RTL, exit $$status"; exit 1; }; \
	  for netlist in synth:build/$(1)/1_synth.v netlist:last; do \
	    LEVEL=$(1) INPUT=$${netlist#*:} OUT=$$run/layout/in/$${netlist%%:*}.v DROP='scan_out*' HOLD=scan_en \
	      $(PNR) scripts/write_netlist.tcl > $$run/layout/$${netlist%%:*}.log 2>&1 \
	      || { tail -20 $$run/layout/$${netlist%%:*}.log; exit 1; }; \
	  done; \
	  last=$$(sed -n 's/^netlist from //p' $$run/layout/netlist.log); \
	  echo "equiv $(1): $$last"; \
	  $(call equiv_proof,$$run/layout,tools/equiv/layout.yaml.in,$(1)); \
	  [ $$status -eq 0 ] || { echo "FAIL  equiv $(1): $$last against the synthesized netlist, exit $$status"; exit 1; }; \
	  echo "PASS  equiv $(1): $$last equals the RTL"
endef

.PHONY: equiv-quad equiv-chip

equiv-quad: quad-final
	$(call equiv_run,quad)

equiv-chip: chip-final
	$(call equiv_run,chip)
