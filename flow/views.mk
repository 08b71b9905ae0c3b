# Pin match against the base revision

.PHONY: pin-match pin-match-bad

# pin and outline match
PIN_MATCH_BASE ?= build/base/final/$(TOP).def
PIN_MATCH_REVISION ?= build/final/final/$(TOP).def
PIN_MATCH_DIR ?= build/final/pin_match

pin-match:
	mkdir -p $(PIN_MATCH_DIR)
	python3 scripts/pin_match.py $(PIN_MATCH_BASE) $(PIN_MATCH_REVISION) > $(PIN_MATCH_DIR)/pin_match.txt; \
	    status=$$?; cat $(PIN_MATCH_DIR)/pin_match.txt; exit $$status

# The same check must fail on a copy of the base with one pin moved by a track, and on one
# with the die a site wider.
pin-match-bad:
	rm -rf $(PIN_MATCH_DIR)/bad
	mkdir -p $(PIN_MATCH_DIR)/bad
	python3 tests/cases/pin_match_bad.py $(PIN_MATCH_BASE) $(PIN_MATCH_DIR)/bad/pin_moved.def \
	    $(PIN_MATCH_DIR)/bad/die_wider.def
	! python3 scripts/pin_match.py $(PIN_MATCH_BASE) $(PIN_MATCH_DIR)/bad/pin_moved.def \
	    > $(PIN_MATCH_DIR)/bad/pin_moved.txt 2>&1
	cat $(PIN_MATCH_DIR)/bad/pin_moved.txt
	grep -q '^PIN MATCH FAIL' $(PIN_MATCH_DIR)/bad/pin_moved.txt
	grep -q '^pin host_wdata\[255\] position' $(PIN_MATCH_DIR)/bad/pin_moved.txt
	! python3 scripts/pin_match.py $(PIN_MATCH_BASE) $(PIN_MATCH_DIR)/bad/die_wider.def \
	    > $(PIN_MATCH_DIR)/bad/die_wider.txt 2>&1
	cat $(PIN_MATCH_DIR)/bad/die_wider.txt
	grep -q '^PIN MATCH FAIL' $(PIN_MATCH_DIR)/bad/die_wider.txt
	grep -q '^die: ' $(PIN_MATCH_DIR)/bad/die_wider.txt
	rm -f $(PIN_MATCH_DIR)/bad/*.def
