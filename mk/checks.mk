# OWN CHECKS
# Gate-level simulations that the sign-off command does not make. Each netlist can be pointed elsewhere,
# for example at the routed one.
CHECK_DIR ?= $(FLOW_DIR)/checks
RESET_NETLIST ?= $(FLOW_DIR)/1_synth.v
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_REPORT ?= $(FLOW_DIR)/reports/8_chains.txt

.PHONY: check-reset-x check-scan

check-reset-x: $(RESET_NETLIST)
	python3 scripts/check_reset_x.py --netlist $(RESET_NETLIST) --out $(CHECK_DIR)/reset_x --jobs 2

check-scan: $(SCAN_NETLIST)
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --report "$(SCAN_REPORT)" --out $(CHECK_DIR)/scan --jobs 2
