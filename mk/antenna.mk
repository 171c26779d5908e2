# Antenna rules without the drivers' diffusion
# The kit's antenna deck counts any diffusion on a net as its diode, also a
# driver that only a higher metal reaches, so a long net into a partition's
# input can break the rule in the layout and still pass. We run the deck at
# its own limits with only antenna diodes counted as protection, on the
# merged layout that the sign-off command checked. The deck is written into
# the build folder from the kit's at run time.

ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT := build/checks/antenna
ANTENNA_BUILD ?= build
ANTENNA_THREADS ?= 2
ANTENNA_RUN = klayout -b -rd threads=$(ANTENNA_THREADS)

$(ANTENNA_OUT)/strict.drc: $(ANTENNA_KIT_DECKS)/antenna.drc mk/antenna.mk
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
	  -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.tmp
	@grep -q "put('has_diode', 0)" $@.tmp && grep -q '{ "d" => diode, var =>' $@.tmp \
	  && grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.tmp \
	  && grep -q "^script_dir = '$(ANTENNA_KIT_DECKS)'" $@.tmp \
	  || { echo "FAIL  antenna: the kit's deck no longer takes the edits"; exit 1; }
	@mv $@.tmp $@

# Self-test deck: the metal rule at a tenth of its limit must find markers
$(ANTENNA_OUT)/probe.drc: $(ANTENNA_OUT)/strict.drc
	@sed "s/^ant_b_ratio = drc_rules\['Ant_b'\].to_f/ant_b_ratio = 20.0/" $< > $@.tmp
	@grep -q "^ant_b_ratio = 20.0" $@.tmp || { echo "FAIL  antenna: probe edit not applied"; exit 1; }
	@mv $@.tmp $@

.PHONY: antenna-strict antenna-strict-selftest
antenna-strict: $(ANTENNA_OUT)/strict.drc
	@status=0; \
	for level in quad chip; do \
	  layout=$(abspath $(ANTENNA_BUILD))/signoff/$$level/drc/checked.gds; \
	  report=$(abspath $(ANTENNA_OUT))/$$level.lyrdb; \
	  rm -f $$report; \
	  if [ ! -s $$layout ]; then echo "FAIL  antenna $$level: no checked layout $$layout"; status=1; continue; fi; \
	  $(ANTENNA_RUN) -r $< -rd input=$$layout -rd topcell=evcat_$$level -rd report=$$report \
	    > $(ANTENNA_OUT)/$$level.log 2>&1 || { echo "FAIL  antenna $$level: deck ended with an error"; status=1; continue; }; \
	  $(PYTHON_EXE) scripts/antenna_count.py $$report --label "antenna $$level" || status=1; \
	done; exit $$status

antenna-strict-selftest: $(ANTENNA_OUT)/probe.drc
	@layout=$(abspath $(ANTENNA_BUILD))/signoff/quad/drc/checked.gds; \
	  report=$(abspath $(ANTENNA_OUT))/probe.lyrdb; rm -f $$report; \
	  test -s $$layout || { echo "FAIL  antenna self-test: no checked layout $$layout"; exit 1; }; \
	  $(ANTENNA_RUN) -r $< -rd input=$$layout -rd topcell=evcat_quad -rd report=$$report \
	    > $(ANTENNA_OUT)/probe.log 2>&1 || { echo "FAIL  antenna self-test: deck ended with an error"; exit 1; }; \
	  $(PYTHON_EXE) scripts/antenna_count.py $$report --label "antenna probe" --expect-markers \
	    || { echo "FAIL  antenna self-test: the probe found nothing"; exit 1; }; \
	  $(PYTHON_EXE) scripts/antenna_count.py $$report --label "antenna probe" > /dev/null \
	    && { echo "FAIL  antenna self-test: the check passed a report with markers"; exit 1; }; \
	  $(PYTHON_EXE) scripts/antenna_count.py $(ANTENNA_OUT)/missing.lyrdb --label "antenna none" > /dev/null \
	    && { echo "FAIL  antenna self-test: the check passed a missing report"; exit 1; }; \
	  echo "PASS  antenna self-test: markers found at a tenth of the limit, a missing report fails"
