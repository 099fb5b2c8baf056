# tool commands behind the Makefile's targets

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
EQUIVALENCE ?= eqcheck
SIMULATOR ?= poppy
SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8

SS_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(SRAM_MACRO).lib

# synthesis, with the stages and hints that the equivalence check needs
$(BUILD_DIR)/synth/vdsp_tile.v: $(RTL_FILES) $(FILE_LIST) $(FUNC_SDC) constraints/vdsp_tile.ports.sdc tools/synth.tcl
	mkdir -p $(BUILD_DIR)/synth
	$(SYNTHESIS) tools/synth.tcl $(BUILD_DIR)/synth $(LANES) $(FILE_LIST) $(SYNTH_THREADS) $(FUNC_SDC) $(SRAM_MACRO) > $(BUILD_DIR)/synth/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth/synth.log; exit 1)
	grep -h "FLOW-040\|^cells\|^area" $(BUILD_DIR)/synth/synth.log
	python3 scripts/unit_cells.py $(BUILD_DIR)/synth/vdsp_tile.v > $(BUILD_DIR)/synth/unit_cells.txt
	cat $(BUILD_DIR)/synth/unit_cells.txt

# a layout script run to its end, for the targets outside this file
LAYOUT_RUN = $(LAYOUT) -exit

# one layout stage: STAGE is the script under flow/, and its log is checked for
# constraints that matched nothing and for tool errors
define layout_stage
	BUILD_DIR=$(BUILD_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) FLOW_GRADE=$(GRADE) SRAM_MACRO=$(SRAM_MACRO) OUTLINE_DEF=$(OUTLINE_DEF) $(LAYOUT) -exit flow/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || (tail -20 $(BUILD_DIR)/$(1).log; exit 1)
	! grep -E "^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing|no match)" $(BUILD_DIR)/$(1).log
	! grep -E "^\[ERROR" $(BUILD_DIR)/$(1).log
endef

# equivalence of the placed netlist with the RTL, scan held off and the scan outputs removed
EQUIV_DIR := $(BUILD_DIR)/equiv
equiv: $(BUILD_DIR)/5_place.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTHESIS) ref --top vdsp_tile -G LANES=$(LANES) $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $$(grep -v "^#" $(FILE_LIST))
	python3 scripts/strip_ports.py $(BUILD_DIR)/5_place.v scan_out > $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD_DIR)/synth/hints $(EQUIV_DIR)/in/hints
	sed -e "s|@LIBS@|$(foreach lib,$(SS_LIBS),'$(lib)',)|; s|,\]|]|" tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

# simulator commands of the own checks, whose scripts fill in {files}, {top} and the activity fields
CHECK_THREADS ?= 4
RTL_SIM = $(SIMULATOR) sim --threads $(CHECK_THREADS) -f {files} --top {top}
NETLIST_SIM = $(SIMULATOR) sim --threads $(CHECK_THREADS) -nospecify -f {files} --top {top}
NETLIST_ACTIVITY = $(NETLIST_SIM) --activity {activity} --activity-scope {scope} --activity-from {start}

# four-state run of the bench's idle test on the RTL
xprop:
	python3 scripts/check_xprop.py --simulator "$(RTL_SIM)" --work $(CHECK_DIR)/xprop
