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
