# Clock tree, routing, ECO, fill and GDS, each from the database of the stage before

LATE_STAGES := cts route eco
LATE_COMMON := flow/corners.tcl scripts/clock_report.tcl
FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
FINAL_GDS := $(BUILD)/final/$(TOP).gds

# The clock tree stage orders the chains anew, so a scan check of the routed netlist reads
# that stage's chain table, and one of the placed netlist the table of the stitching.
ROUTED_SCAN_CHAINS := $(BUILD)/cts/scan_chains.tsv
SCAN_CHAIN_FILE ?= $(if $(filter $(FINAL_NETLIST),$(SCAN_NETLIST)),$(ROUTED_SCAN_CHAINS),$(SCAN_CHAINS))

.PHONY: $(LATE_STAGES) final gds picture-final

# A stage sources its hook from HOOKS if there is one, for work that only one tool offers.
HOOKS ?= tools/hooks
stage_hook = $(wildcard $(HOOKS)/$(1).tcl)

SETTINGS_cts := Placement repair|Clock tree
SETTINGS_route := Placement repair
SETTINGS_eco := Placement repair|ECO
SETTINGS_final := Placement repair
INPUTS_cts := $(FUNC_SDC) $(LATE_COMMON) $(call stage_hook,cts)
INPUTS_route := $(FUNC_SDC) $(LATE_COMMON) $(call stage_hook,route)
INPUTS_eco := $(FUNC_SDC) flow/corners.tcl
PREVIOUS_cts := place
PREVIOUS_route := cts
PREVIOUS_eco := route
$(BUILD)/cts/$(TOP).odb: $(BUILD)/place/$(TOP).odb
$(BUILD)/route/$(TOP).odb: $(BUILD)/cts/$(TOP).odb
$(BUILD)/eco/$(TOP).odb: $(BUILD)/route/$(TOP).odb
$(BUILD)/cts/$(TOP).odb: export STAGE_HOOK = $(call stage_hook,cts)
$(BUILD)/route/$(TOP).odb: export STAGE_HOOK = $(call stage_hook,route)

$(LATE_STAGES): %: $(BUILD)/%/$(TOP).odb

$(ROUTED_SCAN_CHAINS): $(BUILD)/cts/$(TOP).odb

# fill, final checks and the final views
$(STAMPS)/layout_final: FORCE
	@$(STAMP) $@ --words "$$($(PNR_VERSION)) $(PNR) $(FLOW_HOME) $$($(call stage_settings,final))" \
	    flow/finish.tcl $(FLOW_COMMON) $(WIRING_COMMANDS) $(LATE_COMMON) $(FUNC_SDC) $(call stage_hook,final)

$(FINAL_DB): export STAGE_HOOK = $(call stage_hook,final)
$(FINAL_DB): $(STAMPS)/layout_final $(BUILD)/eco/$(TOP).odb
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) INPUT_DB=$(BUILD)/eco/$(TOP).odb \
	    $(PNR) flow/finish.tcl > $(@D)/final.log 2>&1 || { tail -n 30 $(@D)/final.log; exit 1; }

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_DB) ;

final: $(FINAL_DB)

# GDS by KLayout, from the final DEF and the cells' layouts
GDS_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
GDS_CELLS := $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd design_def=$(FINAL_DEF) -rd gds=$@ -rd top=$(TOP) \
	    -rd platform=$(FLOW_HOME)/platforms/asap7 -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    > $(BUILD)/final/gds.log 2>&1 || { tail -n 20 $(BUILD)/final/gds.log; exit 1; }

picture-final: $(BUILD)/final/$(TOP).png

$(BUILD)/final/$(TOP).png: $(FINAL_DEF) flow/picture.tcl scripts/shrink_picture.py
	DEF=$(FINAL_DEF) IMAGE=$(BUILD)/final/$(TOP).large.png $(PICTURE) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/final/picture.log; exit 1; }
	python3 scripts/shrink_picture.py $(BUILD)/final/$(TOP).large.png $@
