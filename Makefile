BUILD_DIR ?= build/vdsp_tile
LANES ?= 2
FILE_LIST ?= rtl/files.f
RTL_FILES = $(shell grep -v "^\#" $(FILE_LIST) 2>/dev/null)
FUNC_SDC ?= constraints/vdsp_tile.func.sdc
GRADE ?=
SRAM_MACRO ?= fakeram7_256x32
SIGNOFF_CONFIG = signoff/vdsp_tile.toml
CHECK_DIR = build/checks

.PHONY: bumps picture all synth floorplan pdn place early check check-floorplan check-spares check-bad equiv ci model clean review \
  own-checks own-checks-bad check-scan xprop check-vt check-power check-latency \
  cts route gds views views-a0 view-corner signoff picture-routed clock-report clock-report-corner
.DELETE_ON_ERROR:

all: place

include tools/tools.mk
-include mk/model.mk
include mk/b1.mk
include mk/b1_function.mk
include mk/b1_compare.mk
include mk/grade.mk
include mk/compact.mk
include mk/parity.mk
include mk/picture.mk

synth: $(BUILD_DIR)/synth/vdsp_tile.v

# the flow's settings, with those of the grade that GRADE names
FLOW_SETTINGS = flow/settings.tcl flow/grade.tcl $(if $(GRADE),flow/grade_$(GRADE).tcl)

$(BUILD_DIR)/1_floorplan.odb $(BUILD_DIR)/1_floorplan.def &: $(BUILD_DIR)/synth/vdsp_tile.v flow/floorplan.tcl $(FLOW_SETTINGS) $(OUTLINE_DEF) \
    flow/pins_a0.tcl flow/pin_plan.tcl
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

$(BUILD_DIR)/6_cts.odb $(BUILD_DIR)/6_cts.def &: $(BUILD_DIR)/5_place.odb flow/cts.tcl flow/corners.tcl $(FLOW_SETTINGS)
	$(call layout_stage,cts)

$(BUILD_DIR)/7_route.odb $(BUILD_DIR)/7_route.def $(BUILD_DIR)/7_route.v $(BUILD_DIR)/7_route.spef &: $(BUILD_DIR)/6_cts.odb flow/route.tcl
	$(call layout_stage,route)

# cells from the platform's GDS as instances, the SRAMs as black boxes
PYTHON_EXE ?= python3
$(BUILD_DIR)/vdsp_tile.gds: $(BUILD_DIR)/7_route.def flow/gds.py
	SRAM_MACRO=$(SRAM_MACRO) $(PYTHON_EXE) flow/gds.py $< $@ > $(BUILD_DIR)/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/gds.log; exit 1)
	tail -1 $(BUILD_DIR)/gds.log

floorplan: $(BUILD_DIR)/1_floorplan.odb
pdn: $(BUILD_DIR)/2_pdn.odb
place: $(BUILD_DIR)/5_place.odb
cts: $(BUILD_DIR)/6_cts.odb
route: $(BUILD_DIR)/7_route.odb
gds: $(BUILD_DIR)/vdsp_tile.gds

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

# bench runs of the cases that catch known faults, on the design and on copies with each fault put back
review:
	python3 tests/unit/review/run.py --simulator "$(RTL_SIM)" --work build/review

# the four placements run side by side and share the cores (a placement is the same at any thread count),
# and so do the four equivalence checks and the four early runs
CI_PLACE_THREADS ?= 4
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci
	$(MAKE) review
	$(MAKE) b1-bench b1-a0-bench b1-fault-bench
	signoff run $(SIGNOFF_CONFIG_B1) --only lock,design,bench -j 6 --out build/signoff/ci_b1
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 6 --out build/signoff/ci_1g
	signoff run $(COMPACT_CONFIG) --only lock,design,bench -j 6 --out build/signoff/ci_compact
	$(MAKE) parity-files
	signoff run $(PARITY_CONFIG) --only lock,design,bench -j 6 --out build/signoff/ci_parity
	$(MAKE) floorplan
	$(MAKE) -j 4 place grade-place compact-place parity-place LAYOUT_THREADS=$(CI_PLACE_THREADS)
	$(MAKE) -j 4 equiv grade-equiv compact-equiv parity-equiv
	$(MAKE) -j 4 early grade-early compact-early parity-early
	$(MAKE) check check-bad grade-check compact-check compact-check-bad parity-check parity-check-bad

clean:
	rm -rf $(BUILD_DIR)

picture: $(BUILD_DIR)/5_place.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen SRAM_MACRO=$(SRAM_MACRO) PICTURE_DEF=$(BUILD_DIR)/5_place.def PICTURE_PNG=$(CURDIR)/doc/images/vdsp_tile_placed.png \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1

picture-routed: $(BUILD_DIR)/7_route.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen SRAM_MACRO=$(SRAM_MACRO) PICTURE_DEF=$(BUILD_DIR)/7_route.def PICTURE_PNG=$(CURDIR)/$(BUILD_DIR)/routed.png \
	  openroad -no_init -exit flow/picture_routed.tcl > $(BUILD_DIR)/picture_routed.log 2>&1
	convert $(BUILD_DIR)/routed.png -resize 800x -colors 32 PNG8:doc/images/vdsp_tile_routed.png

# feed points for the drop analysis follow the straps, so they are written again after a floorplan change
bumps: $(BUILD_DIR)/5_place.def
	python3 scripts/bump_sites.py $(BUILD_DIR)/5_place.def > signoff/vdsp_tile.bumps.toml

# own checks of the targets that sign-off does not measure. They take the layout as it stands and fail
# where it is missing, and CHECK_NETLIST, CHECK_DEF and CHECK_SPEF point them at the final one.
CHECK_NETLIST ?= $(BUILD_DIR)/5_place.v
CHECK_DEF ?= $(BUILD_DIR)/5_place.def
CHECK_SPEF ?=
CELL_MODELS = $(CHECK_DIR)/cells.v
NETLIST_MODELS = --model $(CELL_MODELS) --model tests/models/$(SRAM_MACRO).sv
OWN_CHECKS = check-scan xprop check-vt check-power check-latency

$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(CHECK_DIR)
	python3 scripts/cell_models.py $@

# every check runs, and the target fails if one of them failed
own-checks:
	status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

check-scan: $(CELL_MODELS)
	python3 scripts/check_scan.py $(CHECK_NETLIST) $(NETLIST_MODELS) --simulator "$(NETLIST_SIM)" --work $(CHECK_DIR)/scan

check-vt:
	python3 scripts/check_vt.py $(if $(CHECK_LEVEL),--level $(CHECK_LEVEL)) $(CHECK_DEF)

check-power: $(CELL_MODELS)
	python3 scripts/check_power.py $(CHECK_NETLIST) $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  $(NETLIST_MODELS) --macro $(SRAM_MACRO) --simulator "$(NETLIST_ACTIVITY)" --threads $(CHECK_THREADS) --work $(CHECK_DIR)/power \
	  $(if $(CHECK_PLUSARGS),--plusargs "$(CHECK_PLUSARGS)") $(if $(CHECK_SDC),--sdc $(CHECK_SDC))

check-latency:
	python3 scripts/check_latency.py --simulator "$(RTL_SIM)" --work $(CHECK_DIR)/latency

# a copy of the sources with one patch of tests/cases applied
define patched_copy
	rm -rf $(CHECK_DIR)/bad/$(1) && mkdir -p $(CHECK_DIR)/bad/$(1)/tests
	cp -r rtl tb $(CHECK_DIR)/bad/$(1)/
	cp -r tests/models tests/cases $(CHECK_DIR)/bad/$(1)/tests/
	patch -s -p1 -d $(CHECK_DIR)/bad/$(1) < $(2)
endef

# each check must fail on its bad input with exit 1; exit 2 means it could not run, which proves nothing
own-checks-bad: $(CELL_MODELS)
	mkdir -p $(CHECK_DIR)/bad
	python3 tests/cases/bad_netlists.py broken-chain $(CHECK_NETLIST) $(CHECK_DIR)/bad/broken_chain.v
	python3 scripts/check_scan.py $(CHECK_DIR)/bad/broken_chain.v $(NETLIST_MODELS) --simulator "$(NETLIST_SIM)" \
	  --work $(CHECK_DIR)/bad/scan; test $$? -eq 1
	$(call patched_copy,xprop,tests/cases/xprop_queue_reset.patch)
	python3 scripts/check_xprop.py --root $(CHECK_DIR)/bad/xprop --simulator "$(RTL_SIM)" \
	  --work $(CHECK_DIR)/bad/xprop/run; test $$? -eq 1
	python3 scripts/check_vt.py tests/cases/vt_bad.def; test $$? -eq 1
	python3 tests/cases/bad_netlists.py gates-open $(CHECK_NETLIST) $(CHECK_DIR)/bad/gates_open.v
	python3 scripts/check_power.py $(CHECK_DIR)/bad/gates_open.v $(CHECK_DEF) $(NETLIST_MODELS) \
	  --simulator "$(NETLIST_ACTIVITY)" --threads $(CHECK_THREADS) --work $(CHECK_DIR)/bad/power; test $$? -eq 1
	$(call patched_copy,latency,tests/cases/lane_latency_late.patch)
	python3 scripts/check_latency.py --root $(CHECK_DIR)/bad/latency --simulator "$(RTL_SIM)" \
	  --work $(CHECK_DIR)/bad/latency/run; test $$? -eq 1

# hand-off views of each stepping; each corner's Liberty comes from a session of its own, and from
# constraints without the outside driver, which would otherwise be counted into every arc
views: views-a0 views-b1 views-grade views-compact views-parity

# views of one routed database: $(1) its folder, $(2) the stage that names its database and parasitics,
# $(3) its GDS
define stepping_views
	rm -rf $(1)/views && mkdir -p $(1)/views/sdc
	cp $(FUNC_SDC) constraints/vdsp_tile.shift.sdc $(1)/views/sdc/
	grep -v "^set_driving_cell" constraints/vdsp_tile.ports.sdc > $(1)/views/sdc/vdsp_tile.ports.sdc
	for corner in slow fast; do \
	  LAYOUT_CORNER=$$corner VIEWS_STAGE=$(2) $(MAKE) --no-print-directory view-corner BUILD_DIR=$(1) || exit 1; \
	done
	cp $(3) $(1)/views/

	# the platform has one set of extraction rules, so one SPEF serves both corners
	cp $(1)/$(2).spef $(1)/views/vdsp_tile.spef
	ls $(1)/views
endef

views-a0: $(BUILD_DIR)/vdsp_tile.gds $(BUILD_DIR)/7_route.odb flow/views.tcl
	$(call stepping_views,$(BUILD_DIR),7_route,$(BUILD_DIR)/vdsp_tile.gds)

view-corner:
	$(call layout_stage,views)
	mv $(BUILD_DIR)/views.log $(BUILD_DIR)/views_$(LAYOUT_CORNER).log

# insertion delay and skew of each clock branch, and the hold buffers by the endpoints they serve, one
# corner a session
clock-report: $(BUILD_DIR)/7_route.odb flow/clock_report.tcl
	for corner in slow fast; do \
	  LAYOUT_CORNER=$$corner $(MAKE) --no-print-directory clock-report-corner || exit 1; \
	done

clock-report-corner:
	$(call layout_stage,clock_report)
	sed -n "s/^clock_report: //p" $(BUILD_DIR)/clock_report.log > $(BUILD_DIR)/clock_report_$(LAYOUT_CORNER).txt
	cat $(BUILD_DIR)/clock_report_$(LAYOUT_CORNER).txt

# both steppings, the 1 GHz grade and the compact and parity derivatives from a clean checkout to GDS, the
# whole sign-off run and the own checks of each, and the DEFs against the released ones; every part runs
# before the target fails
SIGNOFF_CONFIG_B1 = signoff/vdsp_tile_b1.toml
signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(BUILD_DIR)/7_route.v CHECK_DEF=$(BUILD_DIR)/7_route.def \
	  CHECK_SPEF=$(BUILD_DIR)/7_route.spef || status=1; \
	signoff run $(SIGNOFF_CONFIG_B1) -D build=$(BUILD_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks-b1 || status=1; \
	signoff run $(GRADE_CONFIG) -D build=$(GRADE_BUILD) -D a0=$(BUILD_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks-grade || status=1; \
	signoff run $(COMPACT_CONFIG) -D build=$(COMPACT_BUILD) -D a0=$(BUILD_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks-compact || status=1; \
	signoff run $(PARITY_CONFIG) -D build=$(PARITY_BUILD) -D a0=$(BUILD_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks-parity || status=1; \
	$(MAKE) --no-print-directory release-digests || status=1; \
	exit $$status

# the DEFs of release 1.4, which every later build must equal byte for byte. The records of releases 1.0
# to 1.3 hold the layouts from before the chained-pair mend, which no build of this RTL gives again.
.PHONY: release-digests
release-digests:
	cd $(dir $(BUILD_DIR)) && sha256sum -c $(CURDIR)/runs/release_1_4.sha256

# setup and hold at the SRAM inputs, one corner a session
.PHONY: macro-timing macro-timing-corner
macro-timing: $(BUILD_DIR)/7_route.odb flow/macro_timing.tcl
	for corner in slow fast; do \
	  LAYOUT_CORNER=$$corner $(MAKE) --no-print-directory macro-timing-corner || exit 1; \
	done

macro-timing-corner:
	$(call layout_stage,macro_timing)
	sed -n "s/^macro_timing: //p" $(BUILD_DIR)/macro_timing.log > $(BUILD_DIR)/macro_timing_$(LAYOUT_CORNER).txt
	cat $(BUILD_DIR)/macro_timing_$(LAYOUT_CORNER).txt
