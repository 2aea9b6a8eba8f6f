# SUSTAINED THROUGHPUT
# The bench's workload run, with rast_ready low on a random quarter of cycles, on the RTL or, given
# NETLIST, on that netlist with the cell functions of the kit's liberty files. A netlist run of the
# final database is make throughput NETLIST=build/flow/final.v.
THROUGHPUT_DIR ?= build/throughput
THROUGHPUT_SEED ?= 1
THROUGHPUT_JOBS ?= 2
NETLIST ?=

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS := tests/models/fakeram_256x128.sv tests/models/fakeram7_64x256.sv tests/models/icg_cell.sv
LIBERTY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

ifeq ($(NETLIST),)
THROUGHPUT_RUN := $(THROUGHPUT_DIR)/rtl
THROUGHPUT_SOURCES := $(RTL_FILES)
THROUGHPUT_SOURCE_NAME := RTL
else
THROUGHPUT_RUN := $(THROUGHPUT_DIR)/netlist
THROUGHPUT_SOURCES := $(THROUGHPUT_RUN)/cells.v $(NETLIST)
THROUGHPUT_SOURCE_NAME := netlist $(NETLIST)
endif

.PHONY: throughput

throughput:
	@rm -rf $(THROUGHPUT_RUN)
	@mkdir -p $(THROUGHPUT_RUN)
ifneq ($(NETLIST),)
	@test -f $(NETLIST) || { echo "throughput: no netlist $(NETLIST)"; exit 1; }
	python3 scripts/cell_models.py --liberty $(LIBERTY_DIR) --defined $(SIM_MODELS) --out $(THROUGHPUT_RUN)/cells.v \
	  $(NETLIST) > $(THROUGHPUT_RUN)/cells.log 2>&1 || { cat $(THROUGHPUT_RUN)/cells.log; exit 1; }
endif
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
	  --x-assign unique --x-initial unique --top-module psu_tb -j $(THROUGHPUT_JOBS) --build-jobs $(THROUGHPUT_JOBS) \
	  -CFLAGS -O1 -Mdir $(THROUGHPUT_RUN)/obj -o bench $(SIM_MODELS) $(THROUGHPUT_SOURCES) $(BENCH_FILES) \
	  > $(THROUGHPUT_RUN)/build.log 2>&1 || { grep %Error $(THROUGHPUT_RUN)/build.log | head -20; exit 1; }
# A netlist's flops start from random values, so that nothing passes by starting from zero. The RTL
# starts from zeros, because its unique case assertions would fire on random values before the reset.
	@start=$$(date +%s); \
	$(THROUGHPUT_RUN)/obj/bench $(if $(NETLIST),+verilator+rand+reset+2 +verilator+seed+$(THROUGHPUT_SEED)) \
	  +test=workload +seed=$(THROUGHPUT_SEED) +period_ns=1 > $(THROUGHPUT_RUN)/workload.log 2>&1; \
	status=$$?; \
	log=$(THROUGHPUT_RUN)/workload.log; \
	echo "source:      $(THROUGHPUT_SOURCE_NAME)$(if $(NETLIST), (md5 $$(md5sum < $(NETLIST) | cut -c1-12)))"; \
	echo "commit:      $$(git rev-parse --short HEAD)$$(git --no-optional-locks status --porcelain -- rtl tb tests/cases tests/models design.json | grep -q . && echo ', with uncommitted changes to the RTL, bench or cases')"; \
	grep "^throughput:" $$log | sed 's/^throughput: /window:      /'; \
	grep "^FIGURE" $$log | sed 's/^FIGURE /figure:      /'; \
	echo "run time:    $$(( $$(date +%s) - start )) s, log $$log"; \
	if [ $$status -ne 0 ] || [ "$$(grep -c 'BENCH PASS' $$log)" -ne 1 ] || grep -q "BENCH FAIL" $$log \
	  || ! grep -q "^FIGURE prims_per_kcycle" $$log; then \
	  grep -m 1 "BENCH FAIL\|%Error" $$log; echo "throughput: FAIL"; exit 1; \
	fi; \
	echo "throughput: pass"
