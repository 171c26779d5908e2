# Tests and sign-off runs that need only the sources

SIGNOFF ?= signoff
LEVELS := quad chip

# Static pattern rules, since make looks for no implicit rule of a phony target
BENCH_TARGETS := $(addprefix bench-,$(LEVELS))
MUTANT_TARGETS := $(addprefix mutants-,$(LEVELS))
COVERAGE_TARGETS := $(addprefix coverage-,$(LEVELS))

.PHONY: test lock $(BENCH_TARGETS) $(MUTANT_TARGETS) $(COVERAGE_TARGETS)

test: lock unit unit-selftest $(BENCH_TARGETS)

lock:
	$(SIGNOFF) lock

$(BENCH_TARGETS): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j 4 --out build/signoff/$*.bench

$(MUTANT_TARGETS): mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants -j 4 --out build/signoff/$*.mutants

$(COVERAGE_TARGETS): coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage -j 4 --out build/signoff/$*.coverage
