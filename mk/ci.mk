# Continuous integration after the tests: the flow at full size and the checks
# that hold the placed design to its plan.

CI_MUTANTS := mutants-quad
CI_CHECKS := early-quad early-chip \
  check-floorplan-quad check-floorplan-chip check-floorplan-selftest \
  equiv-quad equiv-chip scan-noise-selftest formal coverage-quad coverage-chip

.PHONY: ci
ci: $(CI_MUTANTS) ci-flow
	$(MAKE) $(CI_CHECKS)
