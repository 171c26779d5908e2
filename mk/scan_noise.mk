# Chip bench on the routed netlists with noise on the scan inputs

include tools/scan_noise.mk

SCAN_NOISE_OUT ?= $(CHECKS)/scan_noise

# The routed netlists are taken as they stand, since a prerequisite would
# start the flow. make quad chip brings them up to date.
SCAN_NOISE_QUAD ?= build/quad/final.v
SCAN_NOISE_CHIP ?= build/chip/final.v

SCAN_NOISE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_NOISE_MODELS = \
  $(SCAN_NOISE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SCAN_NOISE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCAN_NOISE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SCAN_NOISE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(SCAN_NOISE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SCAN_NOISE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SCAN_NOISE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_NOISE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SCAN_NOISE_KIT)/sg13g2_io/verilog/sg13g2_io.v
SCAN_NOISE_SOURCES = tb/scan/bondpad_70x70.v $(SCAN_NOISE_QUAD) $(SCAN_NOISE_CHIP) \
  model/evcat_model_pkg.sv model/evcat_chip_model_pkg.sv tb/chip/evcat_chip_tb.sv

# $(call scan_noise_run,FOLDER,PLUSARGS)
define scan_noise_run
	@mkdir -p $(1)
	@for netlist in $(SCAN_NOISE_QUAD) $(SCAN_NOISE_CHIP); do \
	  test -s $$netlist || { echo "FAIL  input: no netlist $$netlist"; exit 1; }; \
	  grep -q ' sg13g2_sdf' $$netlist || { echo "FAIL  input: no scan registers in $$netlist"; exit 1; }; \
	done
	@{ $(call scan_noise_options,$(SCAN_NOISE_MODELS),$(SCAN_NOISE_SOURCES)); } > $(1)/files.f
	@echo "scan noise on $(SCAN_NOISE_QUAD) and $(SCAN_NOISE_CHIP)$(if $(2), with $(2))"
	@$(call scan_noise_command,$(1)/files.f) +test=scan_noise $(2) > $(1)/sim.log 2>&1; echo $$? > $(1)/status
endef

.PHONY: scan-noise scan-noise-selftest

# The run test=scan_noise on the stitched chains of the partitions and the
# top. The sign-off command's netlist runs simulate the partitions as RTL,
# where the scan ports are unused, so they leave those chains out.
scan-noise:
	$(call scan_noise_run,$(SCAN_NOISE_OUT)/clean,)
	@grep -E 'MISMATCH|^scan noise:|scan_noise:|^BENCH' $(SCAN_NOISE_OUT)/clean/sim.log
	@[ "$$(cat $(SCAN_NOISE_OUT)/clean/status)" = 0 ] && [ "$$(grep '^BENCH' $(SCAN_NOISE_OUT)/clean/sim.log | tail -1)" = "BENCH PASS" ] \
	  || { tail -20 $(SCAN_NOISE_OUT)/clean/sim.log; exit 1; }

# The same run must fail when scan_en rises for one core cycle in mid-traffic.
scan-noise-selftest: scan-noise
	$(call scan_noise_run,$(SCAN_NOISE_OUT)/selftest,+scan_en_cycles=1)
	@log=$(SCAN_NOISE_OUT)/selftest/sim.log; \
	  grep -m 6 -E 'scan_en was high|MISMATCH' $$log; grep -E 'scan_noise:|^BENCH' $$log; \
	  if [ "$$(cat $(SCAN_NOISE_OUT)/selftest/status)" != 0 ] && grep -q 'MISMATCH' $$log && grep -qx 'BENCH FAIL' $$log; then \
	    echo "PASS  the scan noise run failed with scan_en high for one core cycle"; \
	  else \
	    echo "FAIL  the scan noise run did not fail on mismatches with scan_en high for one core cycle"; tail -20 $$log; exit 1; \
	  fi
