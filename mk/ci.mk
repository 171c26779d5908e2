# Continuous integration after the tests: the flow at full size and the checks
# that hold the placed design to its plan.

# The sign-off runs that need only the sources go side by side with the
# flow (make -j5 ci); the checks of the built levels then run one at a time.
CI_SOURCE_RUNS := mutants-quad mutants-chip coverage-quad coverage-chip
CI_CHECKS := early-quad early-chip \
  check-floorplan-quad check-floorplan-chip check-floorplan-selftest \
  equiv-quad equiv-chip scan-noise-selftest formal

.PHONY: ci
ci: $(CI_SOURCE_RUNS) ci-flow
	$(MAKE) -j1 $(CI_CHECKS)
