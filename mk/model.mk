# Murphi models of the surface pipeline and the configuration packets

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_NAMES := surface packets
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_FAULTS_surface := 1 2 3 4 5 6 7 8 9 10
MODEL_FAULTS_packets := 1 2 3 4 5

.PHONY: model model-faults

model: $(foreach m,$(MODEL_NAMES),$(MODEL_OUT)/$(m).log)

$(MODEL_OUT):
	mkdir -p $@

$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m | $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --counterexample-trace diff --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error or a deadlock, and timeout on an overrun.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || { grep -v Undefined $@.part | tail -60; exit 1; }
	grep -E 'No error found|states, ' $@.part
	mv $@.part $@

# Every fault variant must fail, to show that the checks can fail.
MODEL_VARIANTS := $(foreach m,$(MODEL_NAMES),$(foreach f,$(MODEL_FAULTS_$(m)),$(m)_fault$(f)))

model-faults: | $(MODEL_OUT)
	@set -e; for variant in $(MODEL_VARIANTS); do \
	  model=$${variant%_fault*}; fault=$${variant#*_fault}; \
	  base=$(MODEL_OUT)/$$variant; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' $(MODEL_SRC)/$$model.m > $$base.m; \
	  grep -q "^  FAULT: $$fault;" $$base.m; \
	  rumur --threads $(MODEL_THREADS) --counterexample-trace diff --output $$base.c $$base.m; \
	  cc -O2 -mcx16 -o $$base.verifier $$base.c -lpthread; \
	  timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $$base.log; then \
	    echo "$$variant: expected a failing check, got exit $$status"; exit 1; \
	  fi; \
	  echo "$$variant: $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
