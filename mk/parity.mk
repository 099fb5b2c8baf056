# Parity derivative: the B1 function with a parity bit on each half of every bank word, in 256x34 SRAMs,
# at the base clock in the A0 outline and with the A0 pins. Its stages are the A0 rules, run on a patched
# copy of the sources in a folder of its own with the settings of flow/grade_parity.tcl, so no input of
# the other levels changes.
PARITY_DIR := build/parity
PARITY_PATCH ?= eco/parity_rtl.patch
PARITY_BUILD ?= build/vdsp_tile_parity
PARITY_CONFIG = signoff/vdsp_tile_parity.toml
PARITY_MACRO = fakeram7_256x34
PARITY_FILE_LIST := $(PARITY_DIR)/synth/files.f
parity_make = $(MAKE) --no-print-directory BUILD_DIR=$(PARITY_BUILD) GRADE=parity FILE_LIST=$(PARITY_FILE_LIST) \
  SRAM_MACRO=$(PARITY_MACRO) OUTLINE_DEF=$(OUTLINE_FROM)

.PHONY: parity-rtl parity-files parity-synth parity-place parity-early parity-equiv parity-check parity-route \
  parity-gds parity-clock-report parity-macro-timing parity-picture

# the B1 patch and then the parity patch on a copy of the sources, refreshed only where its content
# changes, as for B1
parity-rtl:
	$(call b1_copy,$(PARITY_DIR)/src.new,$(B1_PATCH))
	patch -s -p1 -d $(PARITY_DIR)/src.new < $(PARITY_PATCH)
	mkdir -p $(PARITY_DIR)/src
	rsync -rc --delete $(PARITY_DIR)/src.new/ $(PARITY_DIR)/src/
	rm -rf $(PARITY_DIR)/src.new

# the patch adds a source file, so the list comes from the patched copy, and a source that it leaves out
# stops the build
parity-files: parity-rtl
	mkdir -p $(PARITY_DIR)/synth
	sed -e '/^#/d' -e '/^$$/d' -e 's|^rtl/|$(PARITY_DIR)/src/rtl/|' $(PARITY_DIR)/src/rtl/files.f > $(PARITY_FILE_LIST).new
	for file in $(PARITY_DIR)/src/rtl/*.sv; do \
	  grep -qx $$file $(PARITY_FILE_LIST).new || { echo "parity-files: $$file is not in the patched files.f"; exit 1; }; \
	done
	cmp -s $(PARITY_FILE_LIST).new $(PARITY_FILE_LIST) || cp $(PARITY_FILE_LIST).new $(PARITY_FILE_LIST)

parity-synth: parity-files
	$(parity_make) synth

parity-place: parity-files grade-outline
	$(parity_make) place

parity-early: parity-place
	signoff run $(PARITY_CONFIG) --early $(PARITY_BUILD)/5_place.def -D build=$(PARITY_BUILD)

parity-equiv: parity-place
	$(parity_make) equiv

parity-check: parity-place
	python3 scripts/check_floorplan.py --level parity $(PARITY_BUILD)/5_place.def
	python3 scripts/check_spares.py $(PARITY_BUILD)/5_place.def

# the level's floorplan check must fail on A0's placement, whose macros are the 256x32 SRAM
.PHONY: parity-check-bad
parity-check-bad:
	python3 scripts/check_floorplan.py --level parity $(A0_BUILD)/5_place.def; test $$? -eq 1

parity-route: parity-files grade-outline
	$(parity_make) route

parity-gds: parity-files grade-outline
	$(parity_make) gds

parity-clock-report: parity-route
	$(parity_make) clock-report

parity-macro-timing: parity-route
	$(parity_make) macro-timing

# the placement, drawn as make picture draws A0's, kept in the build folder
parity-picture: parity-place
	QT_QPA_PLATFORM=offscreen SRAM_MACRO=$(PARITY_MACRO) PICTURE_DEF=$(PARITY_BUILD)/5_place.def \
	  PICTURE_PNG=$(CURDIR)/$(PARITY_BUILD)/placed.png openroad -no_init -exit flow/picture.tcl \
	  > $(PARITY_BUILD)/picture.log 2>&1 || (tail -20 $(PARITY_BUILD)/picture.log; exit 1)
	ls -l $(PARITY_BUILD)/placed.png

# hand-off views of the derivative, with the base constraints
.PHONY: views-parity
views-parity: parity-gds
	$(parity_make) views-a0

# the own checks on the derivative's routed layout and patched sources, with the bench's parity option,
# and the SRAM inputs' setup and hold, since the wider macros move every channel
PARITY_CHECK_DIR := $(CHECK_DIR)/parity
PARITY_PLUSARGS = +stepping=b1 +parity
PARITY_RTL_SIM = $(RTL_SIM) $(PARITY_PLUSARGS)

.PHONY: own-checks-parity parity-xprop parity-latency parity-spares parity-floorplan-check
own-checks-parity:
	status=0; \
	for check in check-scan check-vt check-power; do \
	  $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(PARITY_BUILD)/7_route.v CHECK_DEF=$(PARITY_BUILD)/7_route.def \
	    CHECK_SPEF=$(PARITY_BUILD)/7_route.spef CHECK_DIR=$(PARITY_CHECK_DIR) CHECK_PLUSARGS="$(PARITY_PLUSARGS)" \
	    CHECK_LEVEL=parity SRAM_MACRO=$(PARITY_MACRO) || status=1; \
	done; \
	for check in parity-xprop parity-latency parity-spares parity-floorplan-check parity-macro-timing; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

parity-xprop: parity-rtl
	python3 scripts/check_xprop.py --root $(PARITY_DIR)/src --simulator "$(PARITY_RTL_SIM)" --work $(PARITY_CHECK_DIR)/xprop

parity-latency: parity-rtl
	python3 scripts/check_latency.py --root $(PARITY_DIR)/src --simulator "$(PARITY_RTL_SIM)" \
	  --work $(PARITY_CHECK_DIR)/latency

parity-spares:
	python3 scripts/check_spares.py $(PARITY_BUILD)/7_route.def

parity-floorplan-check:
	python3 scripts/check_floorplan.py --level parity $(PARITY_BUILD)/7_route.def

# the whole sign-off of the derivative, with the A0 layout whose outline and pins it keeps
.PHONY: parity-signoff
parity-signoff: views-parity
	signoff run $(PARITY_CONFIG) -D build=$(PARITY_BUILD) -D a0=$(A0_BUILD)
