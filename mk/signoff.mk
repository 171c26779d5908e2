# Whole sign-off: both levels rebuilt to GDS, the sign-off command at each
# level (the partition first, since the chip reads its report), then every
# check of the project's own with its self-test. Runs outside CI. It goes on
# past a failure and fails at the end if anything failed.

OWN_CHECKS := check-floorplan-quad check-floorplan-chip check-floorplan-selftest \
  xprop-quad xprop-chip xprop-selftest equiv-quad equiv-chip \
  scan-flush scan-noise scan-noise-selftest clock-skew port-skew flat-timing lane-window board-edge tm2-spacing ir-sum \
  scripts-selftest skew-report-selftest power-units power-units-selftest lockup-sce lockup-sce-selftest formal \
  antenna-strict antenna-strict-selftest

# Eight jobs fit the chip's DRC decks in this machine's memory. A closing
# run adds --record (make signoff SIGNOFF_FLAGS='-j 8 --record').
SIGNOFF_FLAGS ?= -j 8

.PHONY: signoff own-checks
signoff: flow
	@status=0; \
	$(SIGNOFF) run signoff/quad.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/chip.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)
