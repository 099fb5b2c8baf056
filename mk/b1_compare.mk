# the B1 layout against A0: layers through M1, landings of the new V1 cuts, gates per change and the spares
# that remain

A0_BUILD ?= $(BUILD_DIR)
B1_BUILD ?= $(A0_BUILD)/b1
B1_COMPARE_DIR := build/b1_compare

.PHONY: b1-layers b1-via-landings b1-gates b1-spares b1-compare-bad

b1-layers:
	$(PYTHON_EXE) scripts/compare_layers.py $(A0_BUILD)/vdsp_tile.gds $(B1_BUILD)/vdsp_tile_b1.gds

b1-via-landings:
	python3 scripts/check_via_landings.py $(A0_BUILD)/7_route.def $(B1_BUILD)/8_b1.def

b1-gates:
	python3 eco/count_gates.py --a0 $(A0_BUILD)/7_route.v --b1 $(B1_BUILD)/8_b1.v \
	  --a0-def $(A0_BUILD)/7_route.def --b1-def $(B1_BUILD)/8_b1.def

b1-spares:
	python3 scripts/check_spares.py $(B1_BUILD)/8_b1.def --used $(A0_BUILD)/7_route.v $(B1_BUILD)/8_b1.v

# a run of $(1) logged as $(2), which must end with the status $(3)
define b1_expect
	$(1) > $(B1_COMPARE_DIR)/$(2).log 2>&1; status=$$?; tail -1 $(B1_COMPARE_DIR)/$(2).log; \
	  test $$status -eq $(3) || { echo "$(2): exit $$status, expected $(3)"; exit 1; }
endef

# a copy of the A0 GDS with the change $(1), compared with A0 and removed, which must end with the status $(2)
define b1_layers_case
	$(PYTHON_EXE) tests/cases/gds_moved_cell.py $(1) $(A0_BUILD)/vdsp_tile.gds $(B1_COMPARE_DIR)/a0_$(1).gds
	$(call b1_expect,$(PYTHON_EXE) scripts/compare_layers.py $(A0_BUILD)/vdsp_tile.gds $(B1_COMPARE_DIR)/a0_$(1).gds,layers_$(1),$(2))
	rm -f $(B1_COMPARE_DIR)/a0_$(1).gds
endef

# every bad input must fail with exit 1, since exit 2 means that the check could not run. An unchanged
# copy and a change on M2 alone must pass, with M2 listed as differing.
b1-compare-bad:
	mkdir -p $(B1_COMPARE_DIR)
	$(call b1_layers_case,copy,0)
	$(call b1_layers_case,move,1)
	$(call b1_layers_case,m1,1)
	$(call b1_layers_case,m2,0)
	grep -Eq "^ +20 +0  M2 drawing .* differs$$" $(B1_COMPARE_DIR)/layers_m2.log
	for kind in extra-cell spare-renamed spares-spent; do \
	  python3 tests/cases/bad_eco_netlist.py $$kind $(B1_BUILD)/8_b1.v $(B1_COMPARE_DIR)/$$kind.v || exit 1; \
	done
	$(call b1_expect,python3 eco/count_gates.py --a0 $(A0_BUILD)/7_route.v --b1 $(B1_COMPARE_DIR)/extra-cell.v,gates_extra_cell,1)
	$(call b1_expect,python3 eco/count_gates.py --a0 $(A0_BUILD)/7_route.v --b1 $(B1_COMPARE_DIR)/spare-renamed.v,gates_spare_renamed,1)
	$(call b1_expect,python3 scripts/check_spares.py $(B1_BUILD)/8_b1.def --used $(A0_BUILD)/7_route.v $(B1_COMPARE_DIR)/spares-spent.v,spares_spent,1)
	python3 tests/cases/via_off_pin.py $(A0_BUILD)/7_route.def $(B1_BUILD)/8_b1.def $(B1_COMPARE_DIR)/via_off_pin.def
	$(call b1_expect,python3 scripts/check_via_landings.py $(A0_BUILD)/7_route.def $(B1_COMPARE_DIR)/via_off_pin.def,via_off_pin,1)
	grep -q "OUTSIDE at" $(B1_COMPARE_DIR)/via_off_pin.log
	rm -f $(B1_COMPARE_DIR)/via_off_pin.def
