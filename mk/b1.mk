# B1 stepping: the RTL patch on a copy of the sources, and the benches with the B1 cases on it

B1_DIR := build/b1
B1_PATCH := eco/b1_rtl.patch
B1_BENCH_FILES := tb/vdsp_tile_tb.sv tests/models/fakeram7_256x32.sv tests/models/ICGx2_ASAP7_75t_L.sv

.PHONY: b1-rtl b1-bench b1-a0-bench b1-fault-bench

# a copy of the sources in $(1), with the patch $(2) applied when one is given
define b1_copy
	rm -rf $(1) && mkdir -p $(1)/tests
	cp -r rtl tb $(1)/
	cp -r tests/models tests/cases $(1)/tests/
	$(if $(2),patch -s -p1 -d $(1) < $(2))
endef

b1_simulator = $(subst {files},$(abspath $(1))/files.f,$(subst {top},vdsp_tile_tb,$(RTL_SIM)))

# every run of the list on the copy in $(1) with the B1 cases, ending with the status $(2). A run fails
# when it ends with BENCH FAIL and exit 1; a run that ends any other way proves nothing and gives status 2.
define b1_runs
	sed -e '/^#/d' -e '/^$$/d' -e 's|^|$(abspath $(1))/|' $(1)/rtl/files.f > $(1)/files.f
	for file in $(B1_BENCH_FILES); do echo $(abspath $(1))/$$file; done >> $(1)/files.f
	rm -rf $(1)/runs && mkdir -p $(1)/runs
	cd $(1) && status=0; \
	while read -r run; do \
	  log=runs/$$(echo $$run | tr -d + | tr ' =' '__').log; \
	  $(call b1_simulator,$(1)) $$run +stepping=b1 < /dev/null > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -qiE "^(%error|error|\[error\])" $$log; then \
	    result=PASS; \
	  elif [ $$code -eq 1 ] && grep -qx "BENCH FAIL" $$log; then \
	    result=FAIL; [ $$status -eq 2 ] || status=1; \
	  else \
	    result="did not run, exit $$code"; status=2; \
	  fi; \
	  echo "B1 bench $$run: $$result"; grep "^B1 case" $$log | sed 's/^/  /'; \
	done < $(CURDIR)/tb/runs.txt; \
	test $$status -eq $(2)
endef

# the dispatcher unit bench under the B1 rule on the copy in $(1), built and logged as $(2), ending with the status $(3)
define b1_control
	mkdir -p $(B1_DIR)/control
	python3 tests/unit/control/run.py --stepping b1 --rtl $(1)/rtl --build $(B1_DIR)/control/$(2) \
	  > $(B1_DIR)/control/$(2).log 2>&1; status=$$?; \
	grep "cases match\|differs\|cannot" $(B1_DIR)/control/$(2).log | tail -4; \
	test $$status -eq $(3)
endef

# the patched copy is refreshed only where its content changes, so that the B1 synthesis and layout
# that follow from it are redone only then
b1-rtl:
	$(call b1_copy,$(B1_DIR)/src.new,$(B1_PATCH))
	mkdir -p $(B1_DIR)/src
	rsync -rc --delete $(B1_DIR)/src.new/ $(B1_DIR)/src/
	rm -rf $(B1_DIR)/src.new

b1-bench: b1-rtl
	$(call b1_runs,$(B1_DIR)/src,0)
	$(call b1_control,$(B1_DIR)/src,b1,0)

# the bench with the B1 cases on the A0 RTL must fail, and so must each of the B1 cases that A0 lacks
b1-a0-bench:
	$(call b1_copy,$(B1_DIR)/a0,)
	$(call b1_runs,$(B1_DIR)/a0,1)
	grep -q "^B1 case release_at_last_read: FAIL" $(B1_DIR)/a0/runs/test_chain.log
	grep -q "^B1 case sticky_saturation: FAIL" $(B1_DIR)/a0/runs/test_regs.log
	grep -q "^B1 case set_wins_over_clear: FAIL" $(B1_DIR)/a0/runs/test_regs.log
	$(call b1_control,$(B1_DIR)/a0,a0,1)

# B1 copies with one fault each: the twiddle set released with the source banks, and a clear of ERROR bit 15
# that wins over its set. Each must fail its case.
b1-fault-bench:
	$(call b1_copy,$(B1_DIR)/twiddle,$(B1_PATCH))
	sed -i "s/if (done_q\[int'(UNIT_LANES)\]) begin/if (source_release[int'(UNIT_LANES)]) begin/" $(B1_DIR)/twiddle/rtl/vdsp_dispatch.sv
	grep -q "if (source_release\[int'(UNIT_LANES)\]) begin" $(B1_DIR)/twiddle/rtl/vdsp_dispatch.sv || exit 2
	$(call b1_runs,$(B1_DIR)/twiddle,1)
	grep -q "^B1 case twiddle_at_completion: FAIL" $(B1_DIR)/twiddle/runs/test_chain.log
	$(call b1_control,$(B1_DIR)/twiddle,twiddle,1)
	grep -q "b1_twiddle_at_completion: RTL differs" $(B1_DIR)/control/twiddle.log
	$(call b1_copy,$(B1_DIR)/clear,$(B1_PATCH))
	sed -i "s/^      error_q <= (error_q & ~error_clear) | error_set;/&\n      error_q[15] <= (error_q[15] || error_set[15]) \&\& !error_clear[15];/" $(B1_DIR)/clear/rtl/vdsp_evtq.sv
	grep -q "error_q\[15\] <=" $(B1_DIR)/clear/rtl/vdsp_evtq.sv || exit 2
	$(call b1_runs,$(B1_DIR)/clear,1)
	grep -q "^B1 case set_wins_over_clear: FAIL" $(B1_DIR)/clear/runs/test_regs.log
	$(call b1_control,$(B1_DIR)/clear,clear,1)
	grep -q "b1_set_wins: RTL differs" $(B1_DIR)/control/clear.log

# synthesis of the patched copy, for the comparison of register cones with A0 and for equivalence
B1_SYNTH_BUILD := $(B1_DIR)/synth_build
B1_FILE_LIST := $(B1_DIR)/synth/files.f
B1_SYNTH := $(B1_SYNTH_BUILD)/synth/vdsp_tile.v

.PHONY: b1-files b1-synth
b1-files: b1-rtl
	mkdir -p $(B1_DIR)/synth
	sed -e 's|^rtl/|$(B1_DIR)/src/rtl/|' rtl/files.f > $(B1_FILE_LIST).new
	cmp -s $(B1_FILE_LIST).new $(B1_FILE_LIST) || cp $(B1_FILE_LIST).new $(B1_FILE_LIST)

b1-synth: b1-files
	$(MAKE) --no-print-directory synth BUILD_DIR=$(B1_SYNTH_BUILD) FILE_LIST=$(B1_FILE_LIST) SYNTH_THREADS=4

# the layout change on the routed A0 database, in $(B1_BUILD): the plan and edit file, the edit with one
# timing session for each mode and corner (the divided clock's latency mixes corners in one session), the
# touched nets routed with every other wire held, those routes put back into the edited DEF, and the
# database, netlist, parasitics, timing and GDS of the result
A0_BUILD ?= $(BUILD_DIR)
B1_BUILD := $(A0_BUILD)/b1

.PHONY: b1-plan b1-eco b1-route b1-gds b1-layout b1-equiv
b1-plan: b1-synth
	$(MAKE) --no-print-directory $(B1_BUILD)/b1_edit.tcl

$(B1_BUILD)/b1_edit.tcl: $(A0_BUILD)/7_route.v $(A0_BUILD)/7_route.def $(A0_BUILD)/synth/vdsp_tile.v $(B1_SYNTH) \
    eco/b1_plan.py eco/logic.py
	mkdir -p $(B1_BUILD)
	python3 eco/b1_plan.py --netlist $(A0_BUILD)/7_route.v --def $(A0_BUILD)/7_route.def \
	  --a0-synthesis $(A0_BUILD)/synth/vdsp_tile.v --b1-synthesis $(B1_SYNTH) \
	  --tcl $@.new --report $(B1_BUILD)/b1_plan.txt > $(B1_BUILD)/b1_plan.log 2>&1; \
	  status=$$?; cat $(B1_BUILD)/b1_plan.log; test $$status -eq 0
	mv $@.new $@

b1-eco: b1-plan
	$(MAKE) --no-print-directory $(B1_BUILD)/8_1_edit.def

$(B1_BUILD)/8_1_edit.def: $(B1_BUILD)/b1_edit.tcl $(A0_BUILD)/7_route.odb flow/eco_b1.tcl
	for mode in func shift; do \
	  for corner in slow fast; do \
	    ECO_DIR=$(B1_BUILD) ECO_MODE=$$mode LAYOUT_CORNER=$$corner BUILD_DIR=$(A0_BUILD) LAYOUT_THREADS=4 \
	      $(LAYOUT_RUN) flow/eco_b1.tcl > $(B1_BUILD)/eco_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(B1_BUILD)/eco_$${mode}_$$corner.log; exit 1; }; \
	    ! grep -E "^\[ERROR|^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing|no match)" \
	      $(B1_BUILD)/eco_$${mode}_$$corner.log || exit 1; \
	    grep "^eco:" $(B1_BUILD)/eco_$${mode}_$$corner.log; \
	  done; \
	done

$(B1_BUILD)/8_2_route.def: $(B1_BUILD)/8_1_edit.def flow/eco_b1_route.tcl
	ECO_DIR=$(B1_BUILD) BUILD_DIR=$(A0_BUILD) LAYOUT_THREADS=$(LAYOUT_THREADS) $(LAYOUT_RUN) flow/eco_b1_route.tcl \
	  > $(B1_BUILD)/eco_route.log 2>&1 || { tail -20 $(B1_BUILD)/eco_route.log; exit 1; }
	! grep -E "^\[ERROR" $(B1_BUILD)/eco_route.log
	grep "^eco:\|Number of violations" $(B1_BUILD)/eco_route.log | tail -2
	test ! -s $(B1_BUILD)/8_2_route_drc.rpt || { head -20 $(B1_BUILD)/8_2_route_drc.rpt; exit 1; }

$(B1_BUILD)/8_b1.def: $(B1_BUILD)/8_2_route.def flow/eco_splice.py
	python3 flow/eco_splice.py $(B1_BUILD)/8_1_edit.def $(B1_BUILD)/8_2_route.def $(B1_BUILD)/b1_edit.tcl $@

$(B1_BUILD)/8_b1.odb $(B1_BUILD)/8_b1.v $(B1_BUILD)/8_b1_logic.v $(B1_BUILD)/8_b1.spef &: $(B1_BUILD)/8_b1.def flow/eco_b1_final.tcl
	ECO_DIR=$(B1_BUILD) BUILD_DIR=$(A0_BUILD) LAYOUT_THREADS=$(LAYOUT_THREADS) $(LAYOUT_RUN) flow/eco_b1_final.tcl \
	  > $(B1_BUILD)/final.log 2>&1 || { tail -20 $(B1_BUILD)/final.log; exit 1; }
	! grep -E "^\[ERROR" $(B1_BUILD)/final.log
	grep "Number of violations\|ANT-0002" $(B1_BUILD)/final.log
	test ! -s $(B1_BUILD)/8_b1_drc.rpt || { head -20 $(B1_BUILD)/8_b1_drc.rpt; exit 1; }

$(B1_BUILD)/vdsp_tile_b1.gds: $(B1_BUILD)/8_b1.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ > $(B1_BUILD)/gds.log 2>&1 || (tail -20 $(B1_BUILD)/gds.log; exit 1)
	tail -1 $(B1_BUILD)/gds.log

b1-route: b1-eco
	$(MAKE) --no-print-directory $(B1_BUILD)/8_b1.odb

b1-gds: b1-route
	$(MAKE) --no-print-directory $(B1_BUILD)/vdsp_tile_b1.gds

# the changed paths on the extracted B1 wires, one mode and corner a session
B1_PATHS := $(foreach mode,func shift,$(foreach corner,slow fast,$(B1_BUILD)/8_b1_paths_$(mode)_$(corner).txt))
$(B1_PATHS) &: $(B1_BUILD)/8_b1.odb $(B1_BUILD)/8_b1.spef flow/eco_b1_timing.tcl
	for mode in func shift; do \
	  for corner in slow fast; do \
	    ECO_DIR=$(B1_BUILD) ECO_MODE=$$mode LAYOUT_CORNER=$$corner BUILD_DIR=$(A0_BUILD) LAYOUT_THREADS=4 \
	      $(LAYOUT_RUN) flow/eco_b1_timing.tcl > $(B1_BUILD)/paths_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(B1_BUILD)/paths_$${mode}_$$corner.log; exit 1; }; \
	    ! grep -E "^\[ERROR|^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing|no match)" \
	      $(B1_BUILD)/paths_$${mode}_$$corner.log || exit 1; \
	    grep "^eco:" $(B1_BUILD)/paths_$${mode}_$$corner.log; \
	  done; \
	done

.PHONY: b1-timing
b1-timing: b1-route
	$(MAKE) --no-print-directory $(B1_PATHS)

b1-layout: b1-gds b1-timing

# equivalence of the B1 netlist with the patched RTL by the A0 rule, which reads its netlist as
# 5_place.v and its hints from synth/. The hints come from the B1 synthesis: with the A0 hints, which
# describe the old enables of the source registers, the search reached its 20-minute budget without an answer.
B1_EQUIV_BUILD := $(B1_DIR)/equiv_build
b1-equiv: b1-route
	rm -rf $(B1_EQUIV_BUILD) && mkdir -p $(B1_EQUIV_BUILD)/synth
	cp $(B1_BUILD)/8_b1_logic.v $(B1_EQUIV_BUILD)/5_place.v
	cp -r $(B1_SYNTH_BUILD)/synth/hints $(B1_EQUIV_BUILD)/synth/hints
	$(MAKE) --no-print-directory equiv BUILD_DIR=$(B1_EQUIV_BUILD) FILE_LIST=$(B1_FILE_LIST) -o $(B1_EQUIV_BUILD)/5_place.v

# hand-off views of the B1 layout, as for A0
.PHONY: views-b1 own-checks-b1
views-b1: b1-layout
	$(call stepping_views,$(B1_BUILD),8_b1,$(B1_BUILD)/vdsp_tile_b1.gds)

# the own checks on the B1 layout and the patched sources, with the comparison against A0
B1_CHECK_DIR := $(CHECK_DIR)/b1
B1_OWN_CHECKS = b1-xprop b1-latency b1-spares b1-gates b1-layers b1-via-landings
own-checks-b1:
	status=0; \
	for check in check-scan check-vt check-power; do \
	  $(MAKE) --no-print-directory $$check CHECK_NETLIST=$(B1_BUILD)/8_b1.v CHECK_DEF=$(B1_BUILD)/8_b1.def \
	    CHECK_SPEF=$(B1_BUILD)/8_b1.spef CHECK_DIR=$(B1_CHECK_DIR) CHECK_PLUSARGS=+stepping=b1 || status=1; \
	done; \
	for check in $(B1_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# clock branches and hold buffers of the B1 layout, as for A0
.PHONY: b1-clock-report
b1-clock-report: b1-route
	for corner in slow fast; do \
	  LAYOUT_CORNER=$$corner REPORT_STAGE=8_b1 $(MAKE) --no-print-directory clock-report-corner BUILD_DIR=$(B1_BUILD) || exit 1; \
	done
