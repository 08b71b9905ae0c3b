# Layout stages, each from the database of the stage before

LAYOUT_STAGES := floorplan pdn scan_swap global_place spares scan_stitch place
PLACED_NETLIST := $(BUILD)/place/$(TOP).v
PLACED_DEF := $(BUILD)/place/$(TOP).def
SCAN_CHAINS := $(BUILD)/scan_stitch/scan_chains.tsv
FLOW_COMMON := flow/libraries.tcl flow/checks.tcl $(TOOL_COMMANDS)

.PHONY: $(LAYOUT_STAGES) check-floorplan check-floorplan-bad picture
.PRECIOUS: $(STAMPS)/layout_% $(BUILD)/%/$(TOP).odb

# Each stage is stamped with its own part of the settings, with those of the platform and the
# floorplan, so that a change there restarts the flow from that stage.
SETTINGS_floorplan := Floorplan
SETTINGS_pdn := Power grid
SETTINGS_scan_swap := Scan
SETTINGS_global_place := Global placement
SETTINGS_spares := Spare cells
SETTINGS_scan_stitch := Scan
SETTINGS_place := Power grid|Placement repair
INPUTS_floorplan := $(SYNTH_NETLIST)
INPUTS_global_place := $(FUNC_SDC)
INPUTS_scan_stitch := $(FUNC_SDC)
INPUTS_place := $(FUNC_SDC)
# A section of the settings begins at a comment of words alone, such as "# Power grid".
stage_settings = awk '/^\# [A-Za-z ]+$$/ { on = /^\# (Platform|Floorplan|$(SETTINGS_$(1)))$$/ } on' flow/settings.tcl

# A stage runs flow/<stage>.tcl unless SCRIPT_<stage> names another script.
stage_script = $(or $(SCRIPT_$(1)),flow/$(1).tcl)

# A later revision takes its floorplan from the base revision's floorplan database, which is
# built first if it is missing.
ifneq ($(VARIANT),base)
BASE_FLOORPLAN_DB := build/base/floorplan/$(TOP).odb
SCRIPT_floorplan := flow/floorplan_from_base.tcl
INPUTS_floorplan += $(BASE_FLOORPLAN_DB)
$(STAMPS)/layout_floorplan: $(BASE_FLOORPLAN_DB)
$(BUILD)/floorplan/$(TOP).odb: export BASE_FLOORPLAN_DB := $(BASE_FLOORPLAN_DB)

$(BASE_FLOORPLAN_DB):
	$(MAKE) VARIANT=base floorplan
endif

$(STAMPS)/layout_%: FORCE
	@$(STAMP) $@ --words "$$($(PNR_VERSION)) $(PNR) $(FLOW_HOME) $$($(call stage_settings,$*))" \
	    $(call stage_script,$*) $(FLOW_COMMON) $(INPUTS_$*)

$(STAMPS)/layout_floorplan: $(SYNTH_NETLIST)

PREVIOUS_pdn := floorplan
PREVIOUS_scan_swap := pdn
PREVIOUS_global_place := scan_swap
PREVIOUS_spares := global_place
PREVIOUS_scan_stitch := spares
PREVIOUS_place := scan_stitch
$(BUILD)/pdn/$(TOP).odb: $(BUILD)/floorplan/$(TOP).odb
$(BUILD)/scan_swap/$(TOP).odb: $(BUILD)/pdn/$(TOP).odb
$(BUILD)/global_place/$(TOP).odb: $(BUILD)/scan_swap/$(TOP).odb
$(BUILD)/spares/$(TOP).odb: $(BUILD)/global_place/$(TOP).odb
$(BUILD)/scan_stitch/$(TOP).odb: $(BUILD)/spares/$(TOP).odb
$(BUILD)/place/$(TOP).odb: $(BUILD)/scan_stitch/$(TOP).odb

$(BUILD)/%/$(TOP).odb: $(STAMPS)/layout_%
	rm -rf $(@D)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) INPUT_DB=$(BUILD)/$(PREVIOUS_$*)/$(TOP).odb \
	    $(PNR) $(call stage_script,$*) > $(@D)/$*.log 2>&1 || { tail -n 30 $(@D)/$*.log; exit 1; }

$(LAYOUT_STAGES): %: $(BUILD)/%/$(TOP).odb

$(PLACED_NETLIST) $(PLACED_DEF) $(SCAN_CHAINS): $(BUILD)/place/$(TOP).odb

# floorplan and scan targets of the placed design
# The base revision sets the outline at 44%. The final revision adds about 8% more logic,
# which is 3.5 points more in the same core.
ifeq ($(VARIANT),base)
UTILIZATION_TARGET ?= 44
else
UTILIZATION_TARGET ?= 47.5
endif
UTILIZATION_TOLERANCE ?= 3

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl \
	    --chains $(SCAN_CHAINS) --utilization $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)
	python3 scripts/utilization.py --netlist $(SYNTH_NETLIST) --def $(PLACED_DEF)
	python3 scripts/vt_mix.py $(PLACED_DEF)

# The same check must fail on a copy of the placed DEF with two pins swapped and a macro turned.
check-floorplan-bad: $(PLACED_DEF)
	mkdir -p $(BUILD)/check_bad
	python3 tests/cases/floorplan_bad.py $(PLACED_DEF) $(BUILD)/check_bad/$(TOP).def
	! python3 scripts/check_floorplan.py --def $(BUILD)/check_bad/$(TOP).def --settings flow/settings.tcl \
	    --chains $(SCAN_CHAINS) > $(BUILD)/check_bad/check.txt 2>&1
	cat $(BUILD)/check_bad/check.txt
	grep -q "pin order" $(BUILD)/check_bad/check.txt
	grep -q "orientation" $(BUILD)/check_bad/check.txt

picture: $(BUILD)/place/$(TOP).png

# The picture is drawn at twice its size, because cells under about a pixel are left out, and
# then shrunk.
$(BUILD)/place/$(TOP).png: $(PLACED_DEF) flow/picture.tcl scripts/shrink_picture.py
	DEF=$(PLACED_DEF) IMAGE=$(BUILD)/place/$(TOP).large.png $(PICTURE) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/place/picture.log; exit 1; }
	python3 scripts/shrink_picture.py $(BUILD)/place/$(TOP).large.png $@
