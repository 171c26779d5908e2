# Murphi models of the surface pipeline and the configuration packets

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# Unpacked auxiliary state and -O3 took the phase 0 run from 263 to 175 s
# under load, for a third more memory (2.5 GB), with the same states.
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --counterexample-trace diff --pack-state off
MODEL_CC := cc -O3 -mcx16

# The surface model runs once for each column phase, twice with every
# phase mixed from event to event on a smaller surface, and once on the
# directed trace of faults 2 and 3 at phase 2, where the RTL hits it.
MODEL_COLUMNS := 0 1 2 3
MODEL_MIXED := surface_mixed_banks surface_mixed_pixels
MODEL_RUNS := $(foreach c,$(MODEL_COLUMNS),surface_column$(c)) $(MODEL_MIXED) surface_trace packets

MODEL_FAULTS_surface_column2 := 1 2 3 4 5 6 7 8 9 10
MODEL_FAULTS_surface_mixed_banks := 1 2 3 4 5 6 7 8 9 10
MODEL_FAULTS_surface_mixed_pixels := 1 2 3 4 5 6 7 8 9 10
MODEL_FAULTS_surface_trace := 2 3
MODEL_FAULTS_packets := 1 2 3 4 5

.PHONY: model model-faults

model: $(foreach r,$(MODEL_RUNS),$(MODEL_OUT)/$(r).log)

$(MODEL_OUT):
	mkdir -p $@

# Each variant changes constant lines and must find every one of them.
# COLUMNS holds one bit per column phase.
$(MODEL_OUT)/surface_column%.m: $(MODEL_SRC)/surface.m | $(MODEL_OUT)
	sed "s/^  COLUMNS: 2;/  COLUMNS: $$((1 << $*));/" $< > $@
	grep -q "^  COLUMNS: $$((1 << $*));" $@

# one pixel in each of the two data words
$(MODEL_OUT)/surface_mixed_banks.m: $(MODEL_SRC)/surface.m | $(MODEL_OUT)
	sed -e 's/^  COLUMNS: 2;/  COLUMNS: 15;/' -e 's/^  PIXELS_PER_WORD: 2;/  PIXELS_PER_WORD: 1;/' $< > $@
	grep -q '^  COLUMNS: 15;' $@
	grep -q '^  PIXELS_PER_WORD: 1;' $@

# one data word of two pixels, on bank 0
$(MODEL_OUT)/surface_mixed_pixels.m: $(MODEL_SRC)/surface.m | $(MODEL_OUT)
	sed -e 's/^  COLUMNS: 2;/  COLUMNS: 15;/' -e 's/^  DATA_BANKS: 2;/  DATA_BANKS: 1;/' $< > $@
	grep -q '^  COLUMNS: 15;' $@
	grep -q '^  DATA_BANKS: 1;' $@

$(MODEL_OUT)/surface_trace.m: $(MODEL_SRC)/surface.m | $(MODEL_OUT)
	sed -e 's/^  COLUMNS: 2;/  COLUMNS: 4;/' -e 's/^  TRACE: 0;/  TRACE: 1;/' $< > $@
	grep -q '^  COLUMNS: 4;' $@
	grep -q '^  TRACE: 1;' $@

$(MODEL_OUT)/packets.m: $(MODEL_SRC)/packets.m | $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# The verifier exits non-zero on an error, a deadlock or a cover that was
# never hit, and timeout on an overrun.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.verifier
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1; code=$$?; \
	echo "$*: exit $$code after $$(( $$(date +%s) - start )) s"; \
	if [ $$code -ne 0 ]; then \
	  [ $$code -ne 124 ] || echo "$*: no end within $(MODEL_TIMEOUT) s"; \
	  grep -A2 'error trace for' $@.part; grep -v Undefined $@.part | tail -60; exit 1; \
	fi
	grep -q 'No error found' $@.part
	grep -E 'No error found|states, ' $@.part
	mv $@.part $@

# Every fault variant must fail, to show that the checks can fail. The
# surface faults run at phase 2, because at phases 0 and 1 no read in cycle
# 7 meets a write-back on its bank and fault 2 passes, and in both mixed
# runs.
MODEL_FAULT_RUNS := surface_column2 $(MODEL_MIXED) surface_trace packets
MODEL_VARIANTS := $(foreach m,$(MODEL_FAULT_RUNS),$(foreach f,$(MODEL_FAULTS_$(m)),$(m)_fault$(f)))

model-faults: $(foreach m,$(MODEL_FAULT_RUNS),$(MODEL_OUT)/$(m).m)
	@set -e; for variant in $(MODEL_VARIANTS); do \
	  model=$${variant%_fault*}; fault=$${variant##*_fault}; \
	  base=$(MODEL_OUT)/$$variant; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' $(MODEL_OUT)/$$model.m > $$base.m; \
	  grep -q "^  FAULT: $$fault;" $$base.m; \
	  $(MODEL_RUMUR) --output $$base.c $$base.m; \
	  $(MODEL_CC) -o $$base.verifier $$base.c -lpthread; \
	  timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $$base.log; then \
	    echo "$$variant: expected a failing check, got exit $$status"; exit 1; \
	  fi; \
	  echo "$$variant: $$(grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
