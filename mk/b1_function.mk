# own checks on the patched copy. The scripts add +test to the simulator command, so the stepping is
# given there.
B1_RTL_SIM = $(RTL_SIM) +stepping=b1

.PHONY: b1-xprop b1-latency

b1-xprop: b1-rtl
	python3 scripts/check_xprop.py --root $(B1_DIR)/src --simulator "$(B1_RTL_SIM)" --work $(CHECK_DIR)/b1/xprop

b1-latency: b1-rtl
	python3 scripts/check_latency.py --root $(B1_DIR)/src --simulator "$(B1_RTL_SIM)" --work $(CHECK_DIR)/b1/latency
