BUILD_DIR ?= build/vdsp_tile
LANES ?= 2
FILE_LIST ?= rtl/files.f
RTL_FILES = $(shell grep -v "^\#" $(FILE_LIST) 2>/dev/null)
SIGNOFF_CONFIG = signoff/vdsp_tile.toml

.PHONY: bumps picture all synth floorplan pdn place early check check-floorplan check-spares check-bad equiv ci model clean
.DELETE_ON_ERROR:

all: place

include tools/tools.mk
-include mk/model.mk

synth: $(BUILD_DIR)/synth/vdsp_tile.v

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/synth/vdsp_tile.v flow/floorplan.tcl flow/settings.tcl
	$(call layout_stage,floorplan)

$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/1_floorplan.odb flow/pdn.tcl
	$(call layout_stage,pdn)

$(BUILD_DIR)/3_scan_swap.odb: $(BUILD_DIR)/2_pdn.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap)

$(BUILD_DIR)/4_spares.odb: $(BUILD_DIR)/3_scan_swap.odb flow/spares.tcl
	$(call layout_stage,spares)

$(BUILD_DIR)/5_place.odb $(BUILD_DIR)/5_place.def $(BUILD_DIR)/5_place.v &: $(BUILD_DIR)/4_spares.odb flow/place.tcl flow/scan_stitch.tcl flow/read_stage.tcl
	$(call layout_stage,place)
	test ! -s $(BUILD_DIR)/place_check_setup.rpt || (cat $(BUILD_DIR)/place_check_setup.rpt; exit 1)

floorplan: $(BUILD_DIR)/1_floorplan.odb
pdn: $(BUILD_DIR)/2_pdn.odb
place: $(BUILD_DIR)/5_place.odb

early: $(BUILD_DIR)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_place.def

check-floorplan: $(BUILD_DIR)/5_place.def
	python3 scripts/check_floorplan.py $(BUILD_DIR)/5_place.def

check-spares: $(BUILD_DIR)/5_place.def
	python3 scripts/check_spares.py $(BUILD_DIR)/5_place.def

check: check-floorplan check-spares

# the checks must reject the bad floorplan and spare cases
check-bad:
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def
	! python3 scripts/check_spares.py tests/cases/spares_bad.def

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check check-bad

clean:
	rm -rf $(BUILD_DIR)

picture: $(BUILD_DIR)/5_place.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/5_place.def PICTURE_PNG=$(CURDIR)/doc/images/vdsp_tile_placed.png \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

# feed points for the drop analysis follow the straps, so they are written again after a floorplan change
bumps: $(BUILD_DIR)/5_place.def
	python3 scripts/bump_sites.py $(BUILD_DIR)/5_place.def > signoff/vdsp_tile.bumps.toml
