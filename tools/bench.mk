# Testbench runs in poppy (four-state) and in Verilator, as sign-off runs them

POPPY ?= poppy
VERILATOR ?= verilator
BENCH_DESIGN ?= designs/$(VARIANT).json
BENCH_DIR := build/tb/$(VARIANT)
BENCH_PERIOD_NS ?= 0.952
BENCH_BUILD_THREADS ?= 3

# Top, files and runs come from the design file, the same list that sign-off reads.
BENCH_FIELD = python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(BENCH_DESIGN)
BENCH_TOP = $(shell $(BENCH_FIELD) top)
BENCH_FILES = $(shell $(BENCH_FIELD) files)
BENCH_RUNS_FILE := $(BENCH_DIR)/runs.txt

# A run passes when its last line of its own is BENCH PASS, it printed no BENCH FAIL and the
# simulator exited with 0. Each run's log, verdict and wall time land in the summary.
define bench_run_all
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN) > $(BENCH_RUNS_FILE)
	@: > $(1)/summary.txt; failed=0; \
	while read -r arguments; do \
	  name=$$(echo $$arguments | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(1)/run.$$name.log; start=$$(date +%s.%N); \
	  $(2) $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^[[:space:]]*$$' -e '^FIGURE ' -e '^- ' -e ': warning:' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$last" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict="FAIL: $$(grep -m 1 'BENCH FAIL' $$log || echo "$$last (exit $$status)")"; failed=1; fi; \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $$log); \
	  printf '%-24s %6.1f s %7s cycles  %s\n' "$$name" $$seconds "$${cycles:-?}" "$$verdict" | tee -a $(1)/summary.txt; \
	done < $(BENCH_RUNS_FILE); \
	grep -h '^FIGURE' $(1)/run.*.log | grep -v '^FIGURE cycles' | tee -a $(1)/summary.txt; \
	exit $$failed
endef

.PHONY: bench bench-sim bench-verilator

bench: bench-verilator bench-sim

# poppy compiles and runs in one call; its cache keeps the compiled design between runs.
bench-sim:
	@mkdir -p $(BENCH_DIR)/sim
	$(call bench_run_all,$(BENCH_DIR)/sim,$(POPPY) sim --top $(BENCH_TOP) --threads 1 --build-threads $(BENCH_BUILD_THREADS) --cache $(BENCH_DIR)/sim/cache $(RTL_FILES) $(BENCH_FILES))

# Verilator with sign-off's options: one build, then every run from the project's root.
$(BENCH_DIR)/verilator/bench: $(RTL_LIST) $(RTL_FILES) $(BENCH_DESIGN) $(shell $(BENCH_FIELD) files)
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing -j $(BENCH_BUILD_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator/obj -o ../bench $(RTL_FILES) $(BENCH_FILES) \
	    > $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/bench
	$(call bench_run_all,$(BENCH_DIR)/verilator,$(BENCH_DIR)/verilator/bench)

# Long workloads
# One run a workload, simulator and seed, each writing its log and a line with its verdict. The
# base revision runs its own mix of windows, and the final revision its workload on windows 1 to
# 16 and on the spread windows, whose completion counts share no counter word. A run passes as
# above, so only at one write a cycle or more over the whole window. Runs that fail do not stop
# the others, and the summary fails if any run failed or left no verdict.
LONG_CYCLES ?= 200000
LONG_SEEDS ?= 1 2 3 4 5 6 7 8
LONG_SIMULATORS ?= verilator sim
LONG_CI_SIMULATORS := verilator
LONG_DIR := build/tb/long
LONG_WORKLOADS_base := base
LONG_WORKLOADS_final := final spread
LONG_ARGUMENTS_base := +test=workload
LONG_ARGUMENTS_final := +test=workload
LONG_ARGUMENTS_spread := +test=workload +workload_windows=spread
LONG_RESULTS = $(foreach simulator,$(LONG_SIMULATORS),$(foreach workload,$(1),$(foreach seed,$(LONG_SEEDS),$(LONG_DIR)/$(simulator)/$(workload).$(seed).txt)))

# The four-state runs compile for themselves, with no shared cache, because they run side by side.
LONG_COMMAND_verilator = $(BENCH_DIR)/verilator/bench
LONG_COMMAND_sim = $(POPPY) sim --top $(BENCH_TOP) --threads 1 --build-threads 1 $(RTL_FILES) $(BENCH_FILES)

define long_run
	@mkdir -p $(dir $@)
	@log=$(basename $@).log; start=$$(date +%s.%N); \
	$(LONG_COMMAND_$(1)) $(LONG_ARGUMENTS_$(word 1,$(subst ., ,$*))) +seed=$(word 2,$(subst ., ,$*)) \
	    +workload_cycles=$(LONG_CYCLES) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v -e '^[[:space:]]*$$' -e '^FIGURE ' -e '^- ' -e ': warning:' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$last" = "BENCH PASS" ]; then verdict=pass; \
	else verdict="FAIL: $$(grep -m 1 'BENCH FAIL' $$log || echo "$$last (exit $$status)")"; fi; \
	rate=$$(sed -n 's/^FIGURE writes_per_cycle //p' $$log); \
	printf '%-7s %-10s seed %-2s %7.1f s  %5s writes a cycle  %s\n' $(word 1,$(subst ., ,$*)) $(1) $(word 2,$(subst ., ,$*)) \
	    $$seconds "$${rate:-none}" "$$verdict" | tee $@
endef

.PHONY: long-build long-runs

long-build: $(if $(filter verilator,$(LONG_SIMULATORS)),$(BENCH_DIR)/verilator/bench)

long-runs: $(call LONG_RESULTS,$(LONG_WORKLOADS_$(REVISION)))

$(LONG_DIR)/verilator/%.txt: $(BENCH_DIR)/verilator/bench
	$(call long_run,verilator)

$(LONG_DIR)/sim/%.txt: $(RTL_LIST)
	$(call long_run,sim)

define long_summary
	@mkdir -p $(LONG_DIR); failed=0; passed=0; : > $(LONG_DIR)/summary.txt; \
	for result in $(call LONG_RESULTS,$(LONG_WORKLOADS_base) $(LONG_WORKLOADS_final)); do \
	  if [ ! -f $$result ]; then echo "$$result: FAIL: no verdict" >> $(LONG_DIR)/summary.txt; failed=$$((failed + 1)); \
	  else cat $$result >> $(LONG_DIR)/summary.txt; \
	    if grep -q '  pass$$' $$result; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; fi; \
	done; \
	cat $(LONG_DIR)/summary.txt; \
	echo "long workloads over $(LONG_CYCLES) cycles: $$passed runs passed and $$failed failed" | tee -a $(LONG_DIR)/summary.txt; \
	[ $$failed -eq 0 ]
endef
