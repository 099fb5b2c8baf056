# Compact derivative: the B1 function at the base clock, laid out anew in a smaller outline with pins
# planned for abutment on the stream edges. Its stages are the A0 rules, run in a folder of its own with
# its constraints and the settings of flow/grade_compact.tcl, so no input of the A0, B1 or grade builds
# changes.
COMPACT_BUILD ?= build/vdsp_tile_compact
COMPACT_CONFIG = signoff/vdsp_tile_compact.toml
COMPACT_SDC = constraints/vdsp_tile_compact.func.sdc
COMPACT_BUMPS = signoff/vdsp_tile_compact.bumps.toml
compact_make = $(MAKE) --no-print-directory BUILD_DIR=$(COMPACT_BUILD) GRADE=compact FILE_LIST=$(B1_FILE_LIST) \
  FUNC_SDC=$(COMPACT_SDC) OUTLINE_DEF=

.PHONY: compact-synth compact-floorplan compact-place compact-early compact-equiv compact-check compact-route \
  compact-gds compact-bumps compact-clock-report compact-macro-timing

compact-synth: b1-files
	$(compact_make) synth

compact-floorplan: b1-files
	$(compact_make) floorplan

compact-place: b1-files
	$(compact_make) place

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_BUILD)/5_place.def -D build=$(COMPACT_BUILD)

compact-equiv: compact-place
	$(compact_make) equiv

# the derivative's floorplan targets, its pin plan and its spares on the placed layout
compact-check: compact-place
	python3 scripts/check_floorplan.py --level compact $(COMPACT_BUILD)/5_place.def
	python3 scripts/check_pin_plan.py $(COMPACT_BUILD)/5_place.def
	python3 scripts/check_spares.py $(COMPACT_BUILD)/5_place.def

compact-route: b1-files
	$(compact_make) route

compact-gds: b1-files
	$(compact_make) gds

compact-clock-report: compact-route
	$(compact_make) clock-report

compact-macro-timing: compact-route
	$(compact_make) macro-timing

# feed points for the drop analysis, from this outline's own M9 straps
compact-bumps: compact-place
	python3 scripts/bump_sites.py $(COMPACT_BUILD)/5_place.def > $(COMPACT_BUMPS)

# hand-off views of the derivative, with its own constraints
.PHONY: views-compact
views-compact: compact-gds
	$(compact_make) views-a0

# the own checks on the derivative's routed layout, with the bench at the base clock, and the SRAM inputs'
# setup and hold, which the clock advance that the cts stage derives for this outline must leave
COMPACT_CHECK_DIR := $(CHECK_DIR)/compact
.PHONY: own-checks-compact compact-pins compact-spares compact-floorplan-check
own-checks-compact:
	status=0; \
	for check in check-scan check-vt check-power; do \
	  $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(COMPACT_BUILD)/7_route.v CHECK_DEF=$(COMPACT_BUILD)/7_route.def \
	    CHECK_SPEF=$(COMPACT_BUILD)/7_route.spef CHECK_DIR=$(COMPACT_CHECK_DIR) CHECK_SDC=$(COMPACT_SDC) \
	    CHECK_PLUSARGS=+stepping=b1 CHECK_LEVEL=compact || status=1; \
	done; \
	for check in b1-xprop b1-latency compact-spares compact-floorplan-check compact-pins compact-pair \
	  compact-macro-timing; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

compact-spares:
	python3 scripts/check_spares.py $(COMPACT_BUILD)/7_route.def

compact-floorplan-check:
	python3 scripts/check_floorplan.py --level compact $(COMPACT_BUILD)/7_route.def

compact-pins:
	python3 scripts/check_pin_plan.py $(COMPACT_BUILD)/7_route.def

# the pin-plan check must reject the A0 pins, which are in the pin placer's order
.PHONY: compact-pins-bad
compact-pins-bad:
	python3 scripts/check_pin_plan.py $(A0_BUILD)/7_route.def; test $$? -eq 1

# the whole sign-off of the derivative, with the A0 layout whose ports it keeps
.PHONY: compact-signoff
compact-signoff: views-compact
	signoff run $(COMPACT_CONFIG) -D build=$(COMPACT_BUILD) -D a0=$(A0_BUILD)

# the floorplan as built
.PHONY: picture-compact
picture-compact: $(COMPACT_BUILD)/7_route.def scripts/draw_floorplan.py scripts/layout_db.py
	mkdir -p doc/images
	python3 scripts/draw_floorplan.py $(COMPACT_BUILD)/7_route.def doc/images/vdsp_tile_compact_floorplan.png

# two derivative tiles abutted, timed flat from the hand-off views at the slow and fast corners: the
# range of clock skew between them in which the joined stream paths meet setup and hold must hold
# tile 1 from 81 ps early to 38 ps late, and timing 1 ps beyond either end of the range must fail
COMPACT_PAIR_DIR := $(COMPACT_CHECK_DIR)/pair
.PHONY: compact-pair compact-pair-bad
compact-pair:
	python3 scripts/abut_pair.py --views $(COMPACT_BUILD)/views --sdc $(COMPACT_SDC) --layout "$(LAYOUT_RUN)" \
	  --work $(COMPACT_PAIR_DIR) --threads $(CHECK_THREADS)

compact-pair-bad: compact-pair
	for end in early late; do \
	  python3 scripts/abut_pair.py --views $(COMPACT_BUILD)/views --sdc $(COMPACT_SDC) --layout "$(LAYOUT_RUN)" \
	    --work $(COMPACT_PAIR_DIR) --threads $(CHECK_THREADS) --beyond $$end; test $$? -eq 1 || exit 1; \
	done

# the derivative's floorplan and pin-plan checks must reject the A0 placement: its die is over the
# derivative's goal and off the 1.728 um step, and its pins are in the pin placer's order
.PHONY: compact-check-bad
compact-check-bad:
	python3 scripts/check_floorplan.py --level compact $(A0_BUILD)/5_place.def; test $$? -eq 1
	python3 scripts/check_pin_plan.py $(A0_BUILD)/5_place.def; test $$? -eq 1
