# OWN CHECKS
# Gate-level simulations that the sign-off command does not make. Each netlist can be pointed elsewhere,
# for example at the routed one.
CHECK_DIR ?= $(FLOW_DIR)/checks
RESET_NETLIST ?= $(FLOW_DIR)/1_synth.v
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_REPORT ?= $(FLOW_DIR)/reports/8_chains.txt

.PHONY: check-reset-x check-scan

# A check reads the netlist that is there and never starts the flow: a missing netlist fails.
check-reset-x:
	@test -f $(RESET_NETLIST) || { echo "check-reset-x: no netlist $(RESET_NETLIST)"; exit 1; }
	python3 scripts/check_reset_x.py --netlist $(RESET_NETLIST) --out $(CHECK_DIR)/reset_x --jobs 2

check-scan:
	@test -f $(SCAN_NETLIST) || { echo "check-scan: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_REPORT) || { echo "check-scan: no chain report $(SCAN_REPORT)"; exit 1; }
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --report "$(SCAN_REPORT)" --out $(CHECK_DIR)/scan --jobs 2
