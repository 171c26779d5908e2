# Continuous integration after the tests: the flow at full size and the checks
# that hold the placed design to its plan.

# The sign-off runs and the formal proofs need only the sources and go side
# by side with the flow (make -j6 ci). The checks of the built levels then
# run one at a time.
CI_FORMAL := formal-host-rx-fifo formal-count-sync formal-lane-enable formal-scrub-slots \
  formal-plan-repeat
CI_SOURCE_RUNS := mutants-quad mutants-chip coverage-quad coverage-chip $(CI_FORMAL)
CI_CHECKS := early-quad early-chip \
  check-floorplan-quad check-floorplan-chip check-floorplan-selftest \
  equiv-quad equiv-chip scan-noise-selftest

.PHONY: ci
ci: $(CI_SOURCE_RUNS) ci-flow
	$(MAKE) -j1 $(CI_CHECKS)
