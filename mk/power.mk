# Power by unit at both levels, from the sign-off command's power table
# POWER_BUILD may point at another build folder, read only.

POWER_BUILD ?= build
POWER_SIGNOFF = $(POWER_BUILD)/signoff
POWER_OUT := build/power
POWER_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(QUAD_SRAMS) $(CHIP_SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib) \
  layout/chip/views/bondpad_70x70.lib $(POWER_BUILD)/quad/views/evcat_quad_typ.lib
POWER_UNITS = python3 scripts/power_units.py $(addprefix --lib ,$(POWER_LIBS))

.PHONY: power-units power-units-selftest
power-units:
	@mkdir -p $(POWER_OUT)
	@$(POWER_UNITS) $(POWER_SIGNOFF)/quad $(POWER_SIGNOFF)/chip | tee $(POWER_OUT)/units.txt; \
	  exit $${PIPESTATUS[0]}

# Self-test
# The partition's table cut after 90% of its lines must fail the sum and the
# layout match, cut inside a line must fail on that line (unparsed, or a
# total that its parts do not make, where the cut falls in the last
# number), and no table must fail as missing.
POWER_SELFTEST := $(POWER_OUT)/selftest
power-units-selftest:
	@rm -rf $(POWER_SELFTEST)
	@table=$(POWER_SIGNOFF)/quad/power/instances.tsv; \
	  test -s $$table || { echo "FAIL  no power table $$table"; exit 1; }; \
	  lines=$$(( $$(wc -l < $$table) * 9 / 10 )); \
	  for case in lines bytes none; do \
	    level=$(POWER_SELFTEST)/$$case/quad; \
	    mkdir -p $$level/power $$level/layout; \
	    ln -s $(abspath $(POWER_SIGNOFF))/quad/report.json $$level/report.json; \
	    ln -s $(abspath $(POWER_SIGNOFF))/quad/layout/final.def $$level/layout/final.def; \
	  done; \
	  head -n $$lines $$table > $(POWER_SELFTEST)/lines/quad/power/instances.tsv; \
	  head -c $$(( $$(stat -c %s $$table) / 2 )) $$table > $(POWER_SELFTEST)/bytes/quad/power/instances.tsv
	@failed=0; \
	  for case in "lines:^FAIL  quad: groups sum to" "lines:^FAIL  quad: [0-9]* instances of the layout have no row" \
	              "bytes:^FAIL  quad: .*(unparsed line|total is not the sum of its parts)" "none:^FAIL  quad: no power table"; do \
	    name=$${case%%:*}; expected=$${case#*:}; log=$(POWER_SELFTEST)/$$name.log; \
	    $(POWER_UNITS) $(POWER_SELFTEST)/$$name/quad > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -qE "$$expected" $$log; then \
	      echo "PASS  $$name: $$(grep -m1 -E "$$expected" $$log)"; \
	    else echo "FAIL  $$name: exit $$status without '$$expected'"; tail -5 $$log; failed=1; fi; \
	  done; \
	  exit $$failed
