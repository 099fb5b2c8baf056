# 1 GHz grade: the B1 function laid out anew at a 1.000 ns core clock, in the A0 outline and with the A0
# pins. Its stages are the A0 rules, run in a folder of its own with the grade's constraints and the
# settings of flow/grade_1g.tcl, so no input of the A0 build changes.
GRADE_BUILD ?= build/vdsp_tile_1g
GRADE_CONFIG = signoff/vdsp_tile_1g.toml
GRADE_SDC = constraints/vdsp_tile_1g.func.sdc
OUTLINE_FROM ?= $(A0_BUILD)/1_floorplan.def
grade_make = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_BUILD) GRADE=1g FILE_LIST=$(B1_FILE_LIST) \
  FUNC_SDC=$(GRADE_SDC) OUTLINE_DEF=$(OUTLINE_FROM)

.PHONY: grade-outline grade-synth grade-place grade-early grade-equiv grade-check grade-route grade-gds

# the A0 floorplan gives the outline, rows, tracks and pins
grade-outline:
	$(MAKE) --no-print-directory $(OUTLINE_FROM)

grade-synth: b1-files
	$(grade_make) synth

grade-place: b1-files grade-outline
	$(grade_make) place

grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/5_place.def -D build=$(GRADE_BUILD)

grade-equiv: grade-place
	$(grade_make) equiv

grade-check: grade-place
	python3 scripts/check_floorplan.py $(GRADE_BUILD)/5_place.def
	python3 scripts/check_spares.py $(GRADE_BUILD)/5_place.def

grade-route: b1-files grade-outline
	$(grade_make) route

grade-gds: b1-files grade-outline
	$(grade_make) gds

grade-clock-report: grade-route
	$(grade_make) clock-report

# hand-off views of the grade, with its own constraints
.PHONY: views-grade grade-clock-report
views-grade: grade-gds
	$(grade_make) views-a0

# the own checks on the grade's routed layout, with the bench at the grade's clock
GRADE_CHECK_DIR := $(CHECK_DIR)/1g
GRADE_PLUSARGS = +stepping=b1 +period_ns=1.0
GRADE_RTL_SIM = $(RTL_SIM) $(GRADE_PLUSARGS)

.PHONY: own-checks-grade grade-xprop grade-latency grade-spares
own-checks-grade:
	status=0; \
	for check in check-scan check-vt check-power; do \
	  $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(GRADE_BUILD)/7_route.v CHECK_DEF=$(GRADE_BUILD)/7_route.def \
	    CHECK_SPEF=$(GRADE_BUILD)/7_route.spef CHECK_DIR=$(GRADE_CHECK_DIR) CHECK_SDC=$(GRADE_SDC) \
	    CHECK_PLUSARGS="$(GRADE_PLUSARGS)" || status=1; \
	done; \
	for check in grade-xprop grade-latency grade-spares; do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

grade-xprop: b1-rtl
	python3 scripts/check_xprop.py --root $(B1_DIR)/src --simulator "$(GRADE_RTL_SIM)" --work $(GRADE_CHECK_DIR)/xprop

grade-latency: b1-rtl
	python3 scripts/check_latency.py --root $(B1_DIR)/src --simulator "$(GRADE_RTL_SIM)" --work $(GRADE_CHECK_DIR)/latency

grade-spares:
	python3 scripts/check_spares.py $(GRADE_BUILD)/7_route.def

# the whole sign-off of the grade, with the A0 layout whose outline and pins it keeps
.PHONY: grade-signoff
grade-signoff: views-grade
	signoff run $(GRADE_CONFIG) -D build=$(GRADE_BUILD) -D a0=$(A0_BUILD)
