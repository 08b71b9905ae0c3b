# Protocol models of the window engine

ROOT := $(abspath $(CURDIR)/..)
BUILD := $(ROOT)/build/model
THREADS ?= 1
TIME_LIMIT ?= 300
CC ?= cc
MURPHI ?= rumur
MODELS := messages pipeline pipeline_base

# The message model proves progress itself and ends in a state with nothing
# left to do, while the clocked pipeline model must never stand still.
DEADLOCK_messages := stuck
DEADLOCK_pipeline := stuttering
DEADLOCK_pipeline_base := stuttering

.PHONY: model test $(MODELS)

model: $(MODELS)

test:
	cd $(ROOT) && python3 -m pytest -q model

# A verifier that finds an error, or runs past the time limit, fails the target.
$(MODELS): %: $(BUILD)/%
	cd $(BUILD) && timeout $(TIME_LIMIT) ./$* > $*.log 2>&1 || { tail -40 $*.log; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log
	@tail -1 $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'

# The base revision's pipeline is the same model without the final
# revision's probe lane and second entry, which leaves room for a fourth host
# event.
$(BUILD)/pipeline_base.m: murphi/pipeline.m | $(BUILD)
	sed -e 's/^  FINAL: true;/  FINAL: false;/' -e 's/^  ENTRIES: 2;/  ENTRIES: 1;/' \
	    -e 's/^  HOST_EVENTS: 3;/  HOST_EVENTS: 4;/' $< > $@
	test $$(grep -c -e '^  FINAL: false;' -e '^  ENTRIES: 1;' -e '^  HOST_EVENTS: 4;' $@) = 3

$(BUILD)/pipeline_base: $(BUILD)/pipeline_base.m
	$(MURPHI) --deadlock-detection $(DEADLOCK_pipeline_base) --threads $(THREADS) --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(BUILD)/%: murphi/%.m | $(BUILD)
	$(MURPHI) --deadlock-detection $(DEADLOCK_$*) --threads $(THREADS) --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(BUILD):
	mkdir -p $@
