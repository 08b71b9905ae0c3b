# Protocol models of the window engine

ROOT := $(abspath $(CURDIR)/..)
BUILD := $(ROOT)/build/model
THREADS ?= 1
TIME_LIMIT ?= 300
CC ?= cc
MURPHI ?= rumur
MODELS := messages pipeline pipeline_turns pipeline_reads pipeline_read_order pipeline_base \
    pipeline_base_reads pipeline_base_read_order
DERIVED := $(filter-out messages pipeline,$(MODELS))

# The message model proves progress itself and ends in a state with nothing
# left to do, while the clocked pipeline model must never stand still.
DEADLOCK_messages := stuck
DEADLOCK_pipeline := stuttering
DEADLOCK_pipeline_turns := stuttering
DEADLOCK_pipeline_base := stuttering
DEADLOCK_pipeline_reads := stuttering
DEADLOCK_pipeline_base_reads := stuttering
DEADLOCK_pipeline_read_order := stuttering
DEADLOCK_pipeline_base_read_order := stuttering

# Runs made from pipeline.m by changing its constants. A turn of three items
# beside a ready entry needs a fourth host event, which the turns run affords
# with two windows and full-line stores. The reads runs keep one entry and one
# buffer line, and add a second sync slot and acknowledgements of other
# counter words, so that a forced completion read meets sync reads. The base
# revision needs four windows for two entries and a third window's request to
# collide with the queue full. The read order runs put two entries, two sync
# slots and four host events together, so that a forced read can wait behind
# sync reads and a lower entry's read.
SET_pipeline_turns := FULL_LINES=true WINDOWS=2 HOST_EVENTS=4
SET_pipeline_base := FINAL=false WINDOWS=4 INDEXES=1
SET_pipeline_reads := READS_ONLY=true WINDOWS=2 ENTRIES=1 SLOTS=2 BUFFERS=1 INDEXES=1 \
    QUEUE_MAX=4 FOREIGN_RESPONSES=2
SET_pipeline_base_reads := READS_ONLY=true FINAL=false WINDOWS=2 ENTRIES=1 SLOTS=2 BUFFERS=1 \
    INDEXES=1 QUEUE_MAX=4 FOREIGN_RESPONSES=1
SET_pipeline_read_order := READS_ONLY=true FULL_LINES=true RESERVE_HIGHEST=true SLOTS=2 BUFFERS=2 \
    INDEXES=1 HOST_EVENTS=4 FOREIGN_RESPONSES=2
SET_pipeline_base_read_order := READS_ONLY=true FULL_LINES=true RESERVE_HIGHEST=true FINAL=false \
    SLOTS=2 BUFFERS=2 INDEXES=1 HOST_EVENTS=4 FOREIGN_RESPONSES=1

# The read order runs are too large for one thread and 5 minutes. They take
# windows that differ only in name as one state, run on four threads, and
# most of their time goes into the liveness proof after the search. The other
# runs keep the figures and failures measured without symmetry reduction.
SYMMETRY_pipeline_read_order := heuristic
SYMMETRY_pipeline_base_read_order := heuristic
THREADS_pipeline_read_order := 4
THREADS_pipeline_base_read_order := 4
TIME_LIMIT_pipeline_read_order := 1500
TIME_LIMIT_pipeline_base_read_order := 600

setting_name = $(word 1,$(subst =, ,$(1)))
setting_value = $(word 2,$(subst =, ,$(1)))

.PHONY: model test $(MODELS)

model: $(MODELS)

test:
	cd $(ROOT) && python3 -m pytest -q model

# A verifier that finds an error, or runs past the time limit, fails the target.
$(MODELS): %: $(BUILD)/%
	cd $(BUILD) && timeout $(or $(TIME_LIMIT_$*),$(TIME_LIMIT)) ./$* > $*.log 2>&1 || { tail -40 $*.log; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log
	@tail -1 $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'

# Every constant must be found once, or the run would check another size.
$(addprefix $(BUILD)/,$(addsuffix .m,$(DERIVED))): $(BUILD)/%.m: murphi/pipeline.m Makefile | $(BUILD)
	sed $(foreach s,$(SET_$*),-e 's/^  $(call setting_name,$(s)): [^;]*;/  $(call setting_name,$(s)): $(call setting_value,$(s));/') $< > $@
	test $$(grep -c $(foreach s,$(SET_$*),-e '^  $(call setting_name,$(s)): $(call setting_value,$(s));') $@) = $(words $(SET_$*))

$(addprefix $(BUILD)/,$(DERIVED)): %: %.m
	$(MURPHI) --deadlock-detection $(DEADLOCK_$(notdir $*)) --symmetry-reduction $(or $(SYMMETRY_$(notdir $*)),off) \
	    --threads $(or $(THREADS_$(notdir $*)),$(THREADS)) --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(BUILD)/%: murphi/%.m | $(BUILD)
	$(MURPHI) --deadlock-detection $(DEADLOCK_$*) --symmetry-reduction off --threads $(THREADS) --output $@.c $<
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

$(BUILD):
	mkdir -p $@
