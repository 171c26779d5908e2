# Tests and sign-off runs that need only the sources

SIGNOFF ?= signoff
LEVELS := quad chip

.PHONY: test lock bench-quad bench-chip mutants-quad mutants-chip

test: lock bench-quad bench-chip

lock:
	$(SIGNOFF) lock

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants
