# Contagem-FMA build entry point

VARIANT ?= base
BUILD := build/$(VARIANT)
TOP := contagem_fma
THREADS ?= 4

RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's/[#].*//' -e '/^[[:space:]]*$$/d' $(RTL_LIST) 2>/dev/null)
FUNC_SDC := constraints/$(TOP).func.sdc
SHIFT_SDC := constraints/$(TOP).shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF := signoff
SIGNOFF_VARIANT ?= $(VARIANT)

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

# A stage depends on a stamp that changes only with the content of its inputs, so that a
# checkout or a copy that merely touches files redoes nothing.
STAMPS := $(BUILD)/stamps
STAMP := python3 scripts/stamp.py

# ASAP7 views at the slow corner
# Flops, clock gates and buffers are LVT. LOGIC_VTS may add SLVT for logic gates alone.
# The macros come last because the first Liberty file sets the units.
MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
LOGIC_VTS ?= LVT
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
VT_LEF_TAG_LVT := L
VT_LEF_TAG_SLVT := SL
VT_LEF_TAG_RVT := R
CELL_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $(foreach vt,$(LOGIC_VTS),$(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIBERTY_SS := $(CELL_LIBS) $(MACRO_LIBS)
LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
    $(sort $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(foreach vt,$(LOGIC_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_LEF_TAG_$(vt))_1x_220121a.lef)) \
    $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

.DELETE_ON_ERROR:
.PHONY: all synth equiv early check-design model ci ci-flow signoff FORCE

all: synth

include tools/synth.mk tools/equiv.mk
-include tools/pnr.mk tools/bench.mk flow/stages.mk
-include flow/late_stages.mk
-include tools/checks.mk

# CI checks the last netlist and DEF of the layout stages, which name them.
CI_EQUIV_NETLIST ?= $(or $(PLACED_NETLIST),$(BUILD)/place/$(TOP).v)
EARLY_DEF ?= $(or $(PLACED_DEF),$(BUILD)/place/$(TOP).def)
CI_PLACE_TARGET ?= place
FLOORPLAN_CHECK_TARGET ?= check-floorplan

# synthesis
synth: $(SYNTH_NETLIST) $(BUILD)/synth/units.txt

$(BUILD)/synth/units.txt: $(SYNTH_NETLIST) scripts/netlist_report.tcl
	@echo "sta scripts/netlist_report.tcl > $@"
	@LIBS="$(LIBERTY_SS)" NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) REPORT=$@ \
	    sta -no_init -exit scripts/netlist_report.tcl > $(BUILD)/synth/paths.txt 2>&1 \
	    || { tail -n 20 $(BUILD)/synth/paths.txt; exit 1; }
	@cat $@

# equivalence of the last netlist with the RTL
equiv: $(BUILD)/equiv/equivalent

# constraints and taps, on the placed DEF once there is one
early: $(SYNTH_NETLIST)
	input=$(EARLY_DEF); [ -f $$input ] || input=$(SYNTH_NETLIST); \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(THREADS) --out $(BUILD)/signoff/early --early $$input

# The testbench passes and the RTL is frozen, so mutants and coverage run on every landing.
DESIGN_CHECKS ?= lock,design,bench,coverage,mutants
check-design:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(THREADS) --out $(BUILD)/signoff/design --only $(DESIGN_CHECKS)

model:
	$(MAKE) -C model model

# Whole sign-off of the routed layout, outside CI, then the project's own checks. Every check
# runs even after one has failed, and the target fails if any did.
FINAL_DEF ?= $(BUILD)/final/$(TOP).def
FINAL_GDS ?= $(BUILD)/final/$(TOP).gds
OWN_CHECKS := scan-shift scan-shift-bad reset-x reset-x-bad
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(THREADS) --out $(BUILD)/signoff/full; \
	    echo $$? > $(BUILD)/signoff/full.status
	$(MAKE) -k $(OWN_CHECKS)
	test "$$(cat $(BUILD)/signoff/full.status)" = 0

# every landing
ci:
	$(MAKE) -C model test
	$(MAKE) check-design
	$(MAKE) reset-x
	$(MAKE) reset-x-bad
	$(MAKE) ci-flow

# Each step is its own make call so that the checks see the files of the step before.
ci-flow:
	$(MAKE) synth
	$(MAKE) $(CI_PLACE_TARGET)
	$(MAKE) equiv EQUIV_NETLIST=$(CI_EQUIV_NETLIST)
	$(MAKE) scan-shift SCAN_NETLIST=$(CI_EQUIV_NETLIST)
	$(MAKE) early
	$(MAKE) $(FLOORPLAN_CHECK_TARGET)

FORCE:
