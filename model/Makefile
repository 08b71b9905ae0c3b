# Protocol models of the window engine

ROOT := $(abspath $(CURDIR)/..)
BUILD := $(ROOT)/build/model
THREADS ?= 3
TIME_LIMIT ?= 300
CC ?= cc
MURPHI ?= rumur
MODELS := messages pipeline

# The message model proves progress itself and ends in a state with nothing
# left to do, while the clocked pipeline model must never stand still.
DEADLOCK_messages := stuck
DEADLOCK_pipeline := stuttering

.PHONY: model test $(MODELS)

model: $(MODELS)

test:
	cd $(ROOT) && python3 -m pytest -q model

# A verifier that finds an error, or runs past the time limit, fails the target.
$(MODELS): %: $(BUILD)/%
	cd $(BUILD) && timeout $(TIME_LIMIT) ./$* > $*.log 2>&1 || { tail -40 $*.log; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log
	@tail -1 $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'

$(BUILD)/%: murphi/%.m | $(BUILD)
	$(MURPHI) --deadlock-detection $(DEADLOCK_$*) --threads $(THREADS) --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(BUILD):
	mkdir -p $@
