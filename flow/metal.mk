# Metal revision: the revision's released routed layout with a change in wires alone

START_BUILD := build/$(REVISION)
START_DB := $(START_BUILD)/final/$(TOP).odb
START_DEF := $(START_BUILD)/final/$(TOP).def
START_GDS := $(START_BUILD)/final/$(TOP).gds
# The change is made on exactly the layout of release 1.3, whose DEF hashes are kept here.
START_HASHES := eco/metal/start_layouts.txt
METAL_CHANGE := eco/metal/$(REVISION)_change.tcl

FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
FINAL_GDS := $(BUILD)/final/$(TOP).gds
# The spare flops that become registers take their RTL names, in the chain table too.
START_SCAN_CHAINS := $(START_BUILD)/cts/scan_chains.tsv
ROUTED_SCAN_CHAINS := $(BUILD)/final/scan_chains.tsv
SCAN_CHAIN_FILE ?= $(ROUTED_SCAN_CHAINS)

.PHONY: start-layout final gds check-floorplan check-floorplan-bad picture-final

# The revision's own flow builds the start, and redoes nothing where it is up to date.
start-layout:
	$(MAKE) VARIANT=$(REVISION) $(START_DB) $(START_GDS)

$(STAMPS)/metal: start-layout $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ --words "$$($(PNR_VERSION)) $(PNR) $(FLOW_HOME)" \
	    flow/metal.tcl flow/settings.tcl flow/corners.tcl flow/libraries.tcl flow/checks.tcl $(TOOL_COMMANDS) $(WIRING_COMMANDS) \
	    $(METAL_CHANGE) $(START_HASHES) $(START_DEF) $(START_SCAN_CHAINS) $(SYNTH_NETLIST) $(FUNC_SDC)

$(FINAL_DB): $(STAMPS)/metal
	rm -rf $(@D)
	mkdir -p $(@D)
	@hash=$$(sha256sum $(START_DEF) | cut -c1-16); \
	  expected=$$(awk '$$1 == "$(REVISION)" { print $$2 }' $(START_HASHES)); \
	  echo "start layout $(START_DEF): $$hash, release 1.3: $$expected"; \
	  [ -n "$$expected" ] && [ "$$hash" = "$$expected" ] || { echo "the start layout is not release 1.3's"; exit 1; }
	STAGE_DIR=$(@D) SDC=$(FUNC_SDC) INPUT_DB=$(START_DB) CHANGE=$(METAL_CHANGE) CHAINS=$(START_SCAN_CHAINS) \
	    SYNTH_NETLIST=$(SYNTH_NETLIST) \
	    $(PNR) flow/metal.tcl > $(@D)/metal.log 2>&1 || { tail -n 30 $(@D)/metal.log; exit 1; }

$(FINAL_DEF) $(FINAL_NETLIST) $(ROUTED_SCAN_CHAINS): $(FINAL_DB) ;

final: $(FINAL_DB)

# GDS by KLayout, as for the revision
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

# The placement is the start's, so its floorplan and scan check is the revision's.
check-floorplan check-floorplan-bad:
	$(MAKE) VARIANT=$(REVISION) $@

# changed masks
REFERENCE_GDS := $(START_GDS)
CHANGED_GDS := $(FINAL_GDS)
GDS_TOP := $(TOP)
-include flow/gds_layers.mk

# The final revision's pins are matched against the base revision of the same release.
ifeq ($(REVISION),final)
PIN_MATCH_BASE := build/base-metal/final/$(TOP).def
PIN_MATCH_REVISION := $(FINAL_DEF)
PIN_MATCH_DIR := $(BUILD)/pin_match
endif
