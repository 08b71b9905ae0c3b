# Pin match against the base revision, and the hand-off views of each revision

.PHONY: pin-match pin-match-bad pin-table pin-table-bad views read-views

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

# outline and pins against release 1.2
# The table was written by scripts/pin_table.py from release 1.2's routed base layout, and
# both revisions of every later release must match it line for line.
PIN_TABLE := runs/pins_release_1_2.txt
PIN_TABLE_DEF ?= $(BUILD)/final/$(TOP).def

pin-table:
	mkdir -p $(BUILD)/pin_table
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) --check $(PIN_TABLE) > $(BUILD)/pin_table/pin_table.txt; \
	    status=$$?; cat $(BUILD)/pin_table/pin_table.txt; exit $$status

# The check must fail on a copy of the layout with one pin moved by a track.
pin-table-bad:
	rm -rf $(BUILD)/pin_table/bad
	mkdir -p $(BUILD)/pin_table/bad
	python3 tests/cases/pin_match_bad.py $(PIN_TABLE_DEF) $(BUILD)/pin_table/bad/pin_moved.def \
	    $(BUILD)/pin_table/bad/die_wider.def
	! python3 scripts/pin_table.py $(BUILD)/pin_table/bad/pin_moved.def --check $(PIN_TABLE) \
	    > $(BUILD)/pin_table/bad/pin_moved.txt 2>&1
	cat $(BUILD)/pin_table/bad/pin_moved.txt
	grep -q '^PIN TABLE FAIL' $(BUILD)/pin_table/bad/pin_moved.txt
	grep -q '^+pin host_wdata\[255\] ' $(BUILD)/pin_table/bad/pin_moved.txt
	rm -f $(BUILD)/pin_table/bad/*.def

# hand-off views
# The views are taken from the signed-off layout as it stands. Its files are named by their full
# path, which no layout rule matches, so that make never rebuilds a signed-off layout for them.
VIEWS := $(BUILD)/views
VIEW_LAYOUT := $(CURDIR)/$(BUILD)/final
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_THREADS := 3
VIEW_SESSION = VIEW_THREADS=$(VIEW_THREADS) VIEWS_DIR=$(VIEWS) INPUT_DB=$(VIEW_LAYOUT)/$(TOP).odb $(PNR) flow/views.tcl
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v \
    $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP).$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP).$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP).$(mode).$(corner).lib))

views: $(VIEW_FILES)

$(VIEWS)/$(TOP).gds: $(VIEW_LAYOUT)/$(TOP).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).v: $(VIEW_LAYOUT)/$(TOP).v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).lef: $(VIEW_LAYOUT)/$(TOP).odb flow/views.tcl
	mkdir -p $(VIEWS)/logs
	VIEW=lef $(VIEW_SESSION) > $(VIEWS)/logs/lef.log 2>&1 || { tail -n 20 $(VIEWS)/logs/lef.log; exit 1; }

# The timing models are written from a copy of each mode's constraints with no driving cell on the
# clock ports, so that the chip's clock buffer is never counted into the model's arcs.
$(VIEWS)/model/$(TOP).%.sdc: constraints/$(TOP).%.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/ s/\[all_inputs\]/[all_inputs -no_clocks]/' $< > $@
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]' $@

# The func session of a corner extracts its parasitics, and the shift session reads them.
$(VIEWS)/$(TOP).func.%.lib $(VIEWS)/$(TOP).%.spef: $(VIEW_LAYOUT)/$(TOP).odb $(VIEWS)/model/$(TOP).func.sdc flow/views.tcl
	mkdir -p $(VIEWS)/logs
	VIEW=timing MODE=func CORNER=$* EXTRACT=1 SDC=$(VIEWS)/model/$(TOP).func.sdc $(VIEW_SESSION) \
	    > $(VIEWS)/logs/func.$*.log 2>&1 || { tail -n 20 $(VIEWS)/logs/func.$*.log; exit 1; }

$(VIEWS)/$(TOP).shift.%.lib: $(VIEWS)/$(TOP).%.spef $(VIEWS)/model/$(TOP).shift.sdc flow/views.tcl
	VIEW=timing MODE=shift CORNER=$* EXTRACT=0 SDC=$(VIEWS)/model/$(TOP).shift.sdc $(VIEW_SESSION) \
	    > $(VIEWS)/logs/shift.$*.log 2>&1 || { tail -n 20 $(VIEWS)/logs/shift.$*.log; exit 1; }

# each view read once, as the chip will read it
# KLayout's Python module opens the GDS.
VIEW_READS := $(VIEWS)/read
PYTHON_EXE ?= python3
VIEW_TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
VIEW_MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
view_libs = $(foreach vt,L SL,$(foreach group,AO OA SIMPLE INVBUF SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_*.lib*))) \
    $(VIEW_MACRO_LIBS)

# The fast model's clock-to-output must come out below the typical one's, and that below the slow one's.
read-views: $(VIEW_FILES)
	rm -rf $(VIEW_READS)
	mkdir -p $(VIEW_READS)
	TECH_LEF=$(VIEW_TECH_LEF) LEF=$(VIEWS)/$(TOP).lef DEF=$(VIEW_LAYOUT)/$(TOP).def \
	    $(PNR) scripts/read_lef.tcl > $(VIEW_READS)/lef.txt 2>&1 || { tail -n 20 $(VIEW_READS)/lef.txt; exit 1; }
	grep '^LEF ' $(VIEW_READS)/lef.txt
	$(PYTHON_EXE) scripts/read_gds.py $(VIEWS)/$(TOP).gds $(TOP) $(VIEW_LAYOUT)/$(TOP).def | tee $(VIEW_READS)/gds.txt
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    LIBERTY=$(VIEWS)/$(TOP).$$mode.$$corner.lib WRAPPER=tests/cases/view_wrapper.v \
	    sta -no_init -exit scripts/read_timing_model.tcl > $(VIEW_READS)/model.$$mode.$$corner.txt 2>&1 \
	    || { tail -n 20 $(VIEW_READS)/model.$$mode.$$corner.txt; exit 1; }; \
	    grep '^MODEL ' $(VIEW_READS)/model.$$mode.$$corner.txt; done; done
	cat $(VIEW_READS)/model.func.*.txt | awk '/^MODEL / { late[$$3] = $$7 } \
	    END { if (!(late["ff"] < late["tt"] && late["tt"] < late["ss"])) { print "clock-to-output not ordered ff < tt < ss"; exit 1 } }'
	LIBS="$(call view_libs,SS)" CORNER=ss NETLIST=$(VIEWS)/$(TOP).v SPEF=$(VIEWS)/$(TOP).ss.spef \
	    SDC=$(VIEWS)/$(TOP).func.sdc sta -no_init -exit scripts/read_netlist.tcl > $(VIEW_READS)/netlist.ss.txt 2>&1 \
	    || { tail -n 20 $(VIEW_READS)/netlist.ss.txt; exit 1; }
	grep '^NETLIST ' $(VIEW_READS)/netlist.ss.txt
	LIBS="$(call view_libs,FF)" CORNER=ff NETLIST=$(VIEWS)/$(TOP).v SPEF=$(VIEWS)/$(TOP).ff.spef \
	    SDC=$(VIEWS)/$(TOP).func.sdc sta -no_init -exit scripts/read_netlist.tcl > $(VIEW_READS)/netlist.ff.txt 2>&1 \
	    || { tail -n 20 $(VIEW_READS)/netlist.ff.txt; exit 1; }
	grep '^NETLIST ' $(VIEW_READS)/netlist.ff.txt
