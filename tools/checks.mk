# Scan shift, reset, get payload and epoch race checks in poppy, four-state

CHECK_SIM ?= poppy
CHECK_THREADS := 3
CHECKS_DIR := build/checks/$(VARIANT)

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad get-payload get-payload-bad
.PHONY: epoch-race epoch-race-revision epoch-race-bad

# scan shift
# The stitched netlist runs with the kit's cell models and without their specify blocks. The
# routed netlist takes the place of the placed one once the late stages exist.
SCAN_NETLIST ?= $(or $(FINAL_NETLIST),$(PLACED_NETLIST),$(BUILD)/place/$(TOP).v)
SCAN_CHAIN_FILE ?= $(or $(SCAN_CHAINS),$(BUILD)/scan_stitch/scan_chains.tsv)
SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODELS := $(foreach macro,$(MACROS),tb/macros/$(macro).sv)
SCAN_SIMULATOR := $(CHECK_SIM) sim -nospecify --top scan_shift_tb --threads $(CHECK_THREADS) \
    --build-threads $(CHECK_THREADS) -f {files}
scan_shift = SCAN_SIMULATOR='$(SCAN_SIMULATOR)' python3 scripts/scan_shift.py --netlist $(1) \
    --chains $(SCAN_CHAIN_FILE) --kit $(SCAN_KIT_MODELS) --macros $(SCAN_MACRO_MODELS) --work $(2)

scan-shift:
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS_DIR)/scan)

# The same check must fail on a copy of the netlist with two links of chain 7 swapped, and name
# that chain.
scan-shift-bad:
	rm -rf $(CHECKS_DIR)/scan_bad
	mkdir -p $(CHECKS_DIR)/scan_bad
	python3 tests/cases/scan_bad.py $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(CHECKS_DIR)/scan_bad/$(TOP).v
	! $(call scan_shift,$(CHECKS_DIR)/scan_bad/$(TOP).v,$(CHECKS_DIR)/scan_bad/run) > $(CHECKS_DIR)/scan_bad/check.txt 2>&1
	cat $(CHECKS_DIR)/scan_bad/check.txt
	grep -q '^SCAN SHIFT FAIL' $(CHECKS_DIR)/scan_bad/check.txt
	grep -q '^chain 7 ' $(CHECKS_DIR)/scan_bad/check.txt

# four-state reset
# No random start state is drawn, so every register begins unknown.
RESET_MODELS := $(wildcard tb/macros/*.sv)
RESET_SIMULATOR := $(CHECK_SIM) sim --top reset_x_tb --threads 1 --build-threads $(CHECK_THREADS) -f {files}
reset_x = RESET_SIMULATOR='$(RESET_SIMULATOR)' python3 scripts/reset_x.py --rtl-list $(RTL_LIST) \
    --models $(RESET_MODELS) --root $(1) --work $(2)

reset-x:
	$(call reset_x,.,$(CHECKS_DIR)/reset)

# The same check must fail on a copy of the RTL whose response credit counter has no reset, and
# name rsp_credit. The copy keeps the folder of the revision's file list, which is build/final/src/rtl
# for the final revision.
RESET_BAD_DIR := $(CHECKS_DIR)/reset_bad
RESET_BAD_RTL := $(RESET_BAD_DIR)/$(dir $(RTL_LIST))

reset-x-bad:
	rm -rf $(RESET_BAD_DIR)
	mkdir -p $(RESET_BAD_RTL)
	cp -r $(dir $(RTL_LIST)). $(RESET_BAD_RTL)
	patch -p1 -d $(RESET_BAD_RTL).. < tests/cases/reset_x_bad.patch
	! $(call reset_x,$(CHECKS_DIR)/reset_bad,$(CHECKS_DIR)/reset_bad/run) > $(CHECKS_DIR)/reset_bad/check.txt 2>&1
	cat $(CHECKS_DIR)/reset_bad/check.txt
	grep -q '^RESET X FAIL' $(CHECKS_DIR)/reset_bad/check.txt
	grep -q 'rsp_credit unknown' $(CHECKS_DIR)/reset_bad/check.txt

# get payload
# The run passes when poppy exits with 0 and the testbench printed GET PAYLOAD PASS. The first
# argument is the folder that the paths of the file list start from, the second the work folder.
GET_PAYLOAD_SOURCES := $(wildcard tb/macros/*.sv) tests/get_payload/get_payload_tb.sv
GET_PAYLOAD_SIMULATOR := $(CHECK_SIM) sim --top get_payload_tb --threads 1 --build-threads $(CHECK_THREADS)
get_payload = mkdir -p $(2) \
    && printf '%s\n' $(abspath $(addprefix $(1)/,$(RTL_FILES)) $(GET_PAYLOAD_SOURCES)) > $(2)/files.f \
    && $(GET_PAYLOAD_SIMULATOR) -f $(2)/files.f > $(2)/sim.log 2>&1; status=$$?; \
    grep '^GET PAYLOAD' $(2)/sim.log || tail -n 20 $(2)/sim.log; \
    [ $$status -eq 0 ] && grep -q '^GET PAYLOAD PASS' $(2)/sim.log

get-payload:
	$(call get_payload,.,$(CHECKS_DIR)/get_payload)

# The same check must fail on a copy of the RTL in which a get is not read from the buffer at D1,
# and report the get's payload and return address.
GET_PAYLOAD_BAD_DIR := $(CHECKS_DIR)/get_payload_bad
GET_PAYLOAD_BAD_RTL := $(GET_PAYLOAD_BAD_DIR)/$(dir $(RTL_LIST))

get-payload-bad:
	rm -rf $(GET_PAYLOAD_BAD_DIR)
	mkdir -p $(GET_PAYLOAD_BAD_RTL)
	cp -r $(dir $(RTL_LIST)). $(GET_PAYLOAD_BAD_RTL)
	patch -p1 -d $(GET_PAYLOAD_BAD_RTL).. < tests/cases/get_payload_bad.patch
	! { $(call get_payload,$(GET_PAYLOAD_BAD_DIR),$(GET_PAYLOAD_BAD_DIR)/run); } > $(GET_PAYLOAD_BAD_DIR)/check.txt 2>&1
	cat $(GET_PAYLOAD_BAD_DIR)/check.txt
	grep -q '^GET PAYLOAD FAIL with credits: get payload ' $(GET_PAYLOAD_BAD_DIR)/check.txt
	grep -q '^GET PAYLOAD FAIL with credits: get return address ' $(GET_PAYLOAD_BAD_DIR)/check.txt

# epoch race
# The bench's epoch_race, built with EPOCH_RACE, forces the flop that samples the core reset's
# assertion. Sign-off cannot build it, because its design check keeps the bench out of the design,
# so it runs here on both revisions, the final one from its patched copy. A run passes when poppy
# exits with 0 and the bench printed BENCH PASS and no BENCH FAIL. The third argument adds defines.
EPOCH_RACE_REVISIONS := base final
EPOCH_RACE_SIMULATOR = $(CHECK_SIM) sim --top $(BENCH_TOP) --threads 1 --build-threads $(CHECK_THREADS) +define+EPOCH_RACE
epoch_race = mkdir -p $(2) \
    && printf '%s\n' $(abspath $(addprefix $(1)/,$(RTL_FILES)) $(BENCH_FILES)) > $(2)/files.f \
    && $(EPOCH_RACE_SIMULATOR) $(3) -f $(2)/files.f +test=epoch_race +period_ns=$(BENCH_PERIOD_NS) > $(2)/sim.log 2>&1; \
    status=$$?; \
    grep -e '^BENCH' -e ': race: ' $(2)/sim.log || tail -n 20 $(2)/sim.log; \
    [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(2)/sim.log && grep -q '^BENCH PASS' $(2)/sim.log

epoch-race:
	@failed=""; \
	for revision in $(EPOCH_RACE_REVISIONS); do \
	  $(MAKE) --no-print-directory VARIANT=$$revision epoch-race-revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "epoch race failed for:$$failed"; exit 1; fi

epoch-race-revision:
	$(call epoch_race,.,$(CHECKS_DIR)/epoch_race)

# The same run, with the response unit's epoch flops forced, must fail on a copy of the RTL with
# release 1.4's epoch logic, and report that STATUS[2] kept its value through rst_n alone.
EPOCH_RACE_BAD_DIR := $(CHECKS_DIR)/epoch_race_bad
EPOCH_RACE_BAD_RTL := $(EPOCH_RACE_BAD_DIR)/$(dir $(RTL_LIST))

epoch-race-bad:
	rm -rf $(EPOCH_RACE_BAD_DIR)
	mkdir -p $(EPOCH_RACE_BAD_RTL)
	cp -r $(dir $(RTL_LIST)). $(EPOCH_RACE_BAD_RTL)
	patch -p1 -d $(EPOCH_RACE_BAD_RTL).. < tests/cases/epoch_race_bad.patch
	! { $(call epoch_race,$(EPOCH_RACE_BAD_DIR),$(EPOCH_RACE_BAD_DIR)/run,+define+EPOCH_RACE_RESPONSE); } \
	    > $(EPOCH_RACE_BAD_DIR)/check.txt 2>&1
	cat $(EPOCH_RACE_BAD_DIR)/check.txt
	grep -q '^BENCH FAIL .* test epoch_race: STATUS after rst_n alone (round 0) reads 0x00000000, expected 0x00000004' \
	    $(EPOCH_RACE_BAD_DIR)/check.txt
