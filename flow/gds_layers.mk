# GDS layers changed by a metal revision

.PHONY: gds-layers gds-layers-bad

# A metal revision starts from release 1.3's routed layout and may change only what the router
# draws. That is M2 to M7 with V1 to V6, and the M1 pads of the VIA12 cells. V0 is drawn only
# inside the standard cells, and M8, M9, V7 and V8 only in the power grid.
REFERENCE_GDS ?= $(BUILD)/final/$(TOP).gds
CHANGED_GDS ?=
GDS_TOP ?= $(TOP)
GDS_ALLOWED ?= M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
GDS_LAYERS_DIR ?= $(BUILD)/gds_layers
PYTHON_EXE ?= python3
gds_layers = $(PYTHON_EXE) scripts/gds_layers.py --allow "$(GDS_ALLOWED)" \
    --names $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

# The GDS files are not prerequisites, so that a comparison never starts a layout build.
gds-layers:
	@test -n "$(CHANGED_GDS)" || { echo "name the metal revision's GDS: make gds-layers CHANGED_GDS=FILE"; exit 1; }
	mkdir -p $(GDS_LAYERS_DIR)
	$(gds_layers) $(REFERENCE_GDS) $(CHANGED_GDS) $(GDS_TOP) > $(GDS_LAYERS_DIR)/layers.txt 2>&1; \
	    status=$$?; cat $(GDS_LAYERS_DIR)/layers.txt; exit $$status

# The comparison must fail on a copy of the reference with one standard cell moved by a site,
# and name every layer of that cell outside the allowed ones.
gds-layers-bad:
	rm -rf $(GDS_LAYERS_DIR)/bad
	mkdir -p $(GDS_LAYERS_DIR)/bad
	$(gds_layers) --move-one-cell $(GDS_LAYERS_DIR)/bad/moved.gds $(REFERENCE_GDS) $(GDS_TOP) \
	    > $(GDS_LAYERS_DIR)/bad/moved.txt 2>&1; status=$$?; cat $(GDS_LAYERS_DIR)/bad/moved.txt; exit $$status
	! $(gds_layers) $(REFERENCE_GDS) $(GDS_LAYERS_DIR)/bad/moved.gds $(GDS_TOP) > $(GDS_LAYERS_DIR)/bad/layers.txt 2>&1
	cat $(GDS_LAYERS_DIR)/bad/layers.txt
	@layers=$$(sed -n 's/^base layers: //p' $(GDS_LAYERS_DIR)/bad/moved.txt); \
	failure=$$(grep '^GDS LAYERS FAIL, changed outside the allowed layers: ' $(GDS_LAYERS_DIR)/bad/layers.txt); \
	test -n "$$layers" || { echo "the moved cell has no layer outside the allowed ones"; exit 1; }; \
	for layer in $$layers; do \
	  echo "$$failure" | grep -qw "$$layer" || { echo "layer $$layer of the moved cell is not named"; exit 1; }; \
	done; \
	echo "gds-layers-bad: the moved cell's layers $$layers are named"
	rm -f $(GDS_LAYERS_DIR)/bad/moved.gds
