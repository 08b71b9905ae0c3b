# Contagem-FMA build entry point

VARIANT ?= base
BUILD := build/$(VARIANT)
REVISION := $(VARIANT)
# Release 1.4's metal change is part of rtl/ and eco/ since release 1.5, so its metal revisions
# (base-metal, final-metal) build and sign off at commit e8e28e8 alone.
ifneq ($(filter %-metal,$(VARIANT)),)
$(error $(VARIANT) is a metal revision of release 1.4, which builds at commit e8e28e8)
endif
TOP := contagem_fma
THREADS ?= 4

# A later revision builds from a copy of rtl/ and tb/ with the patches of eco/ applied.
ifeq ($(VARIANT),base)
RTL_LIST := rtl/files.f
else
RTL_LIST := $(BUILD)/src/rtl/files.f
endif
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
.PHONY: all synth equiv early check-design model ci ci-flow signoff revision-signoff FORCE
.PHONY: long-workloads

all: synth

# patched sources of a later revision
# The copy is made again only when a frozen source or a patch changes. It is an included file,
# so make restarts on a fresh copy and every list of RTL files is read from it.
ECO_PATCHES := $(if $(filter final,$(REVISION)),$(sort $(wildcard eco/*.patch)))
ECO_SOURCE := $(BUILD)/src

$(STAMPS)/source: FORCE
	@$(STAMP) $@ --words "$(ECO_PATCHES)" $(shell find rtl tb -type f | LC_ALL=C sort) $(ECO_PATCHES)

$(ECO_SOURCE)/patches.mk: $(STAMPS)/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 -d $(ECO_SOURCE) < $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCE) < $$patch \
	    || { echo "$$patch does not apply to rtl/ and tb/"; exit 1; }; \
	done
	sed -i -E 's#^([[:space:]]*)rtl/#\1$(ECO_SOURCE)/rtl/#' $(ECO_SOURCE)/rtl/files.f
	echo "ECO_APPLIED := $(ECO_PATCHES)" > $@

$(ECO_SOURCE)/rtl/% $(ECO_SOURCE)/tb/%: $(ECO_SOURCE)/patches.mk ;

ifneq ($(VARIANT),base)
include $(ECO_SOURCE)/patches.mk
endif

include tools/synth.mk tools/equiv.mk
-include tools/pnr.mk tools/bench.mk
-include flow/stages.mk flow/late_stages.mk
-include flow/views.mk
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

# Whole sign-off of each revision from a clean checkout, outside CI: the layout to GDS, the
# sign-off command and the project's own checks. Every part runs even after one has failed,
# and the target fails if any did. The final revision is laid out on the base's floorplan.
REVISIONS := base final
FINAL_DEF ?= $(BUILD)/final/$(TOP).def
FINAL_GDS ?= $(BUILD)/final/$(TOP).gds
# Both revisions keep release 1.2's outline and pins, and the final revision also matches the
# base's routed layout.
OWN_CHECKS := scan-shift scan-shift-bad reset-x reset-x-bad check-floorplan pin-table pin-table-bad \
    $(if $(filter final,$(REVISION)),pin-match pin-match-bad) \
    views read-views
SIGNOFF_FAILED := $(BUILD)/signoff/failed.txt
# SIGNOFF_FLAGS=--release judges each revision with the release bars, where nothing may be open.
SIGNOFF_FLAGS ?=

signoff:
	@failed=""; \
	for revision in $(REVISIONS); do \
	  $(MAKE) VARIANT=$$revision revision-signoff || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed for:$$failed"; exit 1; fi

# The final revision's frozen table and pin match compare with the base's routed layout, so
# that layout is built first where it is missing or out of date.
ifneq ($(REVISION),base)
BASE_VARIANT := base
BASE_LAYOUT := build/$(BASE_VARIANT)/final/$(TOP).def
.PHONY: base-layout
base-layout:
	$(MAKE) VARIANT=$(BASE_VARIANT) $(BASE_LAYOUT)
pin-match pin-match-bad: base-layout $(FINAL_DEF)
endif

revision-signoff:
	rm -f $(SIGNOFF_FAILED)
	mkdir -p $(BUILD)/signoff
	$(MAKE) $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(if $(BASE_LAYOUT),base-layout) || echo layout >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full \
	    || echo sign-off >> $(SIGNOFF_FAILED)
	$(MAKE) -k $(OWN_CHECKS) || echo own checks >> $(SIGNOFF_FAILED)
	@if [ -f $(SIGNOFF_FAILED) ]; then echo "$(VARIANT) failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi

# Figures of the routed layout that sign-off does not judge: clock latency by tree level at SS
# and FF, hold cells by cause, standard-cell area by kind, and power by group from the
# sign-off run's own per-instance table.
FIGURES := $(BUILD)/figures
.PHONY: figures
figures: $(FINAL_DB)
	mkdir -p $(FIGURES)
	for corner in SS FF; do \
	  CORNER=$$corner ODB=$(FINAL_DB) SDC=$(FUNC_SDC) SPEF=$(BUILD)/final/$(TOP).spef REPORT=$(FIGURES)/tree_$$corner.txt \
	      $(PNR) scripts/tree_report.tcl > $(FIGURES)/tree_$$corner.log 2>&1 || { tail -n 20 $(FIGURES)/tree_$$corner.log; exit 1; }; \
	done
	ODB=$(FINAL_DB) SDC=$(FUNC_SDC) SPEF=$(BUILD)/final/$(TOP).spef REPORT=$(FIGURES)/hold_cells.txt \
	    $(PNR) scripts/hold_cells.tcl > $(FIGURES)/hold_cells.log 2>&1 || { tail -n 20 $(FIGURES)/hold_cells.log; exit 1; }
	python3 scripts/area_kinds.py $(FINAL_DEF) | tee $(FIGURES)/area.txt
	python3 scripts/power_groups.py $(BUILD)/signoff/full/power/instances.tsv --limits signoff/contagem_fma.limits.toml \
	    | tee $(FIGURES)/power.txt

# mutants against the RTL
# A named edit of tests/cases/mutants.tsv is made on a copy of the revision's RTL, and the copy
# is compared with the RTL at the block's ports, first by a search from reset for a cycle in
# which an output differs and then by a proof over every reachable state. mutant-equiv-bad runs
# the search on an edit that the testbench catches and must find the difference.
MUTANT ?=
MUTANT_TABLE := tests/cases/mutants.tsv
MUTANT_WORK ?= $(BUILD)/mutants
MUTANT_DEPTH ?= 40
MUTANT_SECONDS ?= 3600
MUTANT_REVISION ?= $(VARIANT)
MUTANT_BAD := fire_valid_$(MUTANT_REVISION)
MUTANT_MODELS := $(filter-out %/ICGx1_ASAP7_75t_L.sv,$(wildcard tb/macros/*.sv))
mutant_equiv = python3 scripts/mutant_equiv.py --rtl-list $(RTL_LIST) --models $(MUTANT_MODELS) \
    --table $(MUTANT_TABLE) --revision $(MUTANT_REVISION) --name $(1) --depth $(MUTANT_DEPTH) --seconds $(MUTANT_SECONDS)

.PHONY: mutant-equiv mutant-equiv-bad
mutant-equiv:
	@test -n "$(MUTANT)" || { echo "name an edit of $(MUTANT_TABLE): make mutant-equiv MUTANT=NAME"; exit 1; }
	$(call mutant_equiv,$(MUTANT)) --work $(MUTANT_WORK)/$(MUTANT)

mutant-equiv-bad:
	mkdir -p $(MUTANT_WORK)
	! $(call mutant_equiv,$(MUTANT_BAD)) --no-proof --work $(MUTANT_WORK)/$(MUTANT_BAD) > $(MUTANT_WORK)/$(MUTANT_BAD).txt 2>&1
	cat $(MUTANT_WORK)/$(MUTANT_BAD).txt
	grep -q '^MUTANT DIFFERS' $(MUTANT_WORK)/$(MUTANT_BAD).txt

# every landing
# The design checks of both revisions run side by side, each on half of the twelve cores that
# CI may take. The final revision's testbench fails on the base RTL, so its design checks wait
# until eco/rtl.patch is there, and CI says so. The get payload test and its failing case run
# for the base revision only, because the failing case is a patch to the base's packet builder.
# The epoch race test forces the race on rst_n in both revisions, and must fail on 1.4's epoch flops.
# Seed 1 of each long workload runs last, in one simulator, so that a rate below one write a
# cycle fails CI only after every other check has run.
CI_DESIGN_THREADS := 6
CI_DESIGN_VARIANTS := base $(if $(wildcard eco/rtl.patch),final)

ci:
	$(MAKE) -C model test
	$(if $(wildcard eco/rtl.patch),,@echo "final revision: eco/rtl.patch is missing, so its design checks did not run")
	$(MAKE) -j2 --output-sync=recurse $(addprefix ci-design-,$(CI_DESIGN_VARIANTS))
	$(MAKE) reset-x
	$(MAKE) reset-x-bad
	$(MAKE) get-payload
	$(MAKE) get-payload-bad
	$(MAKE) epoch-race
	$(MAKE) epoch-race-bad
	$(MAKE) VARIANT=final reset-x
	$(MAKE) ci-flow
	$(MAKE) -j3 long-workloads LONG_SEEDS=1 LONG_SIMULATORS=$(LONG_CI_SIMULATORS)

$(addprefix ci-design-,$(CI_DESIGN_VARIANTS)): ci-design-%:
	$(MAKE) VARIANT=$* THREADS=$(CI_DESIGN_THREADS) check-design

# Long workloads of both revisions, run side by side with make -j. The benches are built first,
# one after the other, and a failing run does not stop the others.
LONG_VARIANTS := base final

long-workloads:
	rm -rf $(LONG_DIR)
	$(MAKE) VARIANT=$(word 1,$(LONG_VARIANTS)) long-build
	$(MAKE) VARIANT=$(word 2,$(LONG_VARIANTS)) long-build
	-$(MAKE) $(addprefix long-workloads-,$(LONG_VARIANTS))
	$(long_summary)

$(addprefix long-workloads-,$(LONG_VARIANTS)): long-workloads-%:
	$(MAKE) VARIANT=$* long-runs

# Each step is its own make call so that the checks see the files of the step before.
ci-flow:
	$(MAKE) synth
	$(MAKE) $(CI_PLACE_TARGET)
	$(MAKE) equiv EQUIV_NETLIST=$(CI_EQUIV_NETLIST)
	$(MAKE) scan-shift SCAN_NETLIST=$(CI_EQUIV_NETLIST)
	$(MAKE) early
	$(MAKE) $(FLOORPLAN_CHECK_TARGET)

FORCE:
