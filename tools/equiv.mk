# Equivalence of a netlist with the RTL by eqcheck, against a reference written by gatesyn

EQCHECK ?= eqcheck
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(BUILD)/equiv
# Layout repair may add SLVT cells, so their views are read too.
EQUIV_LIBS ?= $(LIBERTY_SS) $(filter-out $(LIBERTY_SS), \
    $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_211120.lib.gz))
EQUIV_WALL_S ?= 900
# Tap cells have no function and no Liberty view.
EQUIV_IGNORED_CELLS ?= TAPCELL_ASAP7_75t_L

# The netlist is a prerequisite, so that a stale one is rebuilt before the reference is written
# from the RTL of the moment.
$(STAMPS)/equiv: $(EQUIV_NETLIST) FORCE
	@$(STAMP) $@ --words "$$($(EQCHECK) --version) $$($(GATESYN) --version) $(EQUIV_LIBS) $(EQUIV_NETLIST)" \
	    tools/equiv.mk scripts/remove_ports.py $(EQUIV_NETLIST) $(RTL_LIST) $(RTL_FILES)

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with everything it reads one level below. Scan outputs are stitched only in layout, so
# they leave both designs, and the scan controls are held low.
$(EQUIV_DIR)/equivalent: $(STAMPS)/equiv
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@echo "gatesyn ref > $(EQUIV_DIR)/in/ref.v"
	@$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	python3 scripts/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top $(TOP) --port scan_out
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages; fi
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  if [ -n "$(EQUIV_IGNORED_CELLS)" ]; then echo "ignored_cells: [$$(printf "'%s', " $(EQUIV_IGNORED_CELLS) | sed 's/, $$//')]"; fi; \
	  if [ -d $(EQUIV_DIR)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.out 2>&1; status=$$?; \
	    tail -n 3 run.out; \
	    if [ $$status -ne 0 ]; then echo "equivalence check failed with exit $$status"; exit 1; fi
	touch $@

# A mutant of the RTL against the RTL
# scripts/mutant_equiv.py makes the named edit of tests/cases/mutants.tsv on a copy of the
# revision's RTL, synthesis runs on the copy, and the recipe above compares that netlist with
# the reference of the unchanged RTL. Registers pair by name and macros are compared at their
# pins, so an edit whose effect stays behind a macro port ends as a difference at that pin or
# as no answer, and says nothing of the block's ports.
MUTANT_NETLIST_EQUIV = $(MUTANT_WORK)/$(MUTANT)/eqcheck

.PHONY: mutant-netlist-equiv
mutant-netlist-equiv:
	@test -n "$(MUTANT)" || { echo "name an edit of $(MUTANT_TABLE): make mutant-netlist-equiv MUTANT=NAME"; exit 1; }
	rm -rf $(MUTANT_NETLIST_EQUIV)
	$(call mutant_equiv,$(MUTANT)) --copy-only --work $(MUTANT_NETLIST_EQUIV)/copy
	mkdir -p $(MUTANT_NETLIST_EQUIV)/synth
	@echo "gatesyn tools/synth.tcl > $(MUTANT_NETLIST_EQUIV)/synth/synth.log"
	@LIBERTY="$(LIBERTY_SS)" LEF="$(LEFS)" \
	    $(GATESYN) tools/synth.tcl $(MUTANT_NETLIST_EQUIV)/copy/gate/files.f $(FUNC_SDC) $(MUTANT_NETLIST_EQUIV)/synth $(THREADS) \
	    > $(MUTANT_NETLIST_EQUIV)/synth/synth.log 2>&1 || { tail -n 40 $(MUTANT_NETLIST_EQUIV)/synth/synth.log; exit 1; }
	$(MAKE) STAMPS=$(MUTANT_NETLIST_EQUIV)/stamps SYNTH_DIR=$(MUTANT_NETLIST_EQUIV)/synth EQUIV_DIR=$(MUTANT_NETLIST_EQUIV)/run \
	    EQUIV_NETLIST=$(MUTANT_NETLIST_EQUIV)/synth/$(TOP).v $(MUTANT_NETLIST_EQUIV)/run/equivalent
