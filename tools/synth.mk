# Synthesis by gatesyn

GATESYN ?= gatesyn
SYNTH_DIR := $(BUILD)/synth

$(STAMPS)/synth: FORCE
	@$(STAMP) $@ --words "$$($(GATESYN) --version) $(LIBERTY_SS) $(LEFS)" \
	    tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC)

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	@echo "gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log"
	@LIBERTY="$(LIBERTY_SS)" LEF="$(LEFS)" \
	    $(GATESYN) tools/synth.tcl $(RTL_LIST) $(FUNC_SDC) $(SYNTH_DIR) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0126]|PROOF-001" $(SYNTH_DIR)/synth.log
