FLOW_DIR ?= build/flow
THREADS ?= 8
# Detailed routing runs alone, so it takes more of the 15 cores.
DRT_THREADS ?= 12
DRT_END_ITER ?= 64
# repair: one full round, then rounds that rip up only nets at a violation (flow/drt.tcl); default: the router's
# own schedule. In run r12 the repair schedule routed to no violation in four rounds and 2 h 05 min (26,233, 425,
# 9, 0), where the router's own schedule took seven rounds and 4 h 46 min in run r08.
DRT_SCHEDULE ?= repair
LANES ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc

export FLOW_DIR LANES SDC_FUNC
export RTL_FILES := $(RTL_FILES)
export FLOW_SCRIPTS := $(CURDIR)/flow
export TMPDIR := /tmp

STAMP := flow/stamp.sh
LOGS := $(FLOW_DIR)/logs
# Every tool call adds its target, wall time and peak memory to logs/stages.txt.
TIMED = /usr/bin/time -a -o $(LOGS)/stages.txt -f "$(notdir $@) %e s %M kB"
OPENROAD = $(TIMED) openroad -no_init -no_splash -exit
PYTHON_OPENROAD = $(TIMED) openroad -no_splash -python -exit
# The detailed router and the ECO stage run with jemalloc. Under glibc each router thread keeps an arena of its
# own, and at a tenth of run r09's first round these held 19 GB of the router's 25 GB, which glibc kept to the end.
# jemalloc hands memory back between batches of workers, but the peak within a round stays (run r10: 34.0 GB).
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTER = $(if $(wildcard $(JEMALLOC)),LD_PRELOAD=$(JEMALLOC) $(OPENROAD),$(error $(JEMALLOC) is missing (libjemalloc2)))
REPORTS := $(FLOW_DIR)/reports
COMMON := flow/settings.tcl $(STAMP)
OPEN := flow/open.tcl $(COMMON)

.PHONY: all synth floorplan pdn scan place cts grt drt eco final ci-flow ci-func ci-shift ci-floorplan check-floorplan \
  clock-report FORCE
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

all: place

synth: $(FLOW_DIR)/1_synth.v $(REPORTS)/1_synth.txt
floorplan: $(FLOW_DIR)/2_2_pins.odb $(REPORTS)/2_1_floorplan.txt $(REPORTS)/2_2_pins.txt
pdn: $(FLOW_DIR)/3_pdn.odb $(REPORTS)/3_pdn.txt $(REPORTS)/3_pdn_grid.txt
scan: $(FLOW_DIR)/4_scan.odb $(REPORTS)/4_scan.txt
place: $(FLOW_DIR)/6_dpl.odb $(REPORTS)/5_gpl.txt $(REPORTS)/6_dpl.txt $(FLOW_DIR)/6_dpl.png
cts: $(FLOW_DIR)/9_cts.odb $(REPORTS)/9_cts.txt
grt: $(FLOW_DIR)/10_grt.odb $(REPORTS)/10_grt.txt $(FLOW_DIR)/10_grt_congestion.png
drt: $(FLOW_DIR)/11_drt.odb
# final also writes the reports and pictures of the earlier stages, so that make signoff leaves every one of them.
final: $(REPORTS)/3_pdn_grid.txt place cts grt $(FLOW_DIR)/final.gds $(REPORTS)/final.txt $(FLOW_DIR)/final.png

# STAGES
# Each stage has a stamp holding the digest of its inputs and settings, and is redone only when that changes.
$(FLOW_DIR)/1_synth.sha: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/synth_units.py $(COMMON) FORCE
	@$(STAMP) $@ LANES=$(LANES) -- $(filter-out FORCE,$^)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	$(TIMED) yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; false; }
	python3 flow/synth_units.py $(FLOW_DIR)/1_synth_modules.txt > $(REPORTS)/1_synth_units.txt

$(FLOW_DIR)/2_1_floorplan.sha: $(FLOW_DIR)/1_synth.v flow/floorplan.py flow/macros.py $(COMMON) FORCE
	@$(STAMP) $@ -- $(filter-out FORCE,$^)

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.sha
	$(PYTHON_OPENROAD) flow/floorplan.py > $(LOGS)/2_1_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_1_floorplan.log; false; }

$(FLOW_DIR)/2_2_pins.sha: $(FLOW_DIR)/2_1_floorplan.odb flow/pins.py flow/macros.py $(COMMON) FORCE
	@$(STAMP) $@ -- $(filter-out FORCE,$^)

$(FLOW_DIR)/2_2_pins.odb: $(FLOW_DIR)/2_2_pins.sha
	$(PYTHON_OPENROAD) flow/pins.py > $(LOGS)/2_2_pins.log 2>&1 || { tail -20 $(LOGS)/2_2_pins.log; false; }

$(FLOW_DIR)/3_pdn.sha: $(FLOW_DIR)/2_2_pins.odb flow/pdn.tcl flow/rail_taps.tcl $(COMMON) FORCE
	@$(STAMP) $@ -- $(filter-out FORCE,$^)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.sha
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; false; }

# The grid's connectivity check reads 3_pdn.odb and changes nothing, so it runs beside the later stages.
$(REPORTS)/3_pdn_grid.sha: $(FLOW_DIR)/3_pdn.odb flow/pdn_check.tcl $(COMMON) FORCE
	@$(STAMP) $@ -- $(filter-out FORCE,$^)

$(REPORTS)/3_pdn_grid.txt: $(REPORTS)/3_pdn_grid.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn_check.tcl > $@.log 2>&1 || { tail -20 $@.log; false; }
	mv $@.log $@

$(FLOW_DIR)/4_scan.sha: $(FLOW_DIR)/3_pdn.odb flow/scan.py $(COMMON) FORCE
	@$(STAMP) $@ -- $(filter-out FORCE,$^)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/4_scan.sha
	$(PYTHON_OPENROAD) flow/scan.py > $(LOGS)/4_scan.log 2>&1 || { tail -20 $(LOGS)/4_scan.log; false; }

$(FLOW_DIR)/5_gpl.sha: $(FLOW_DIR)/4_scan.odb flow/gpl.tcl $(OPEN) $(SDC_FUNC) FORCE
	@$(STAMP) $@ THREADS=$(THREADS) -- $(filter-out FORCE,$^)

$(FLOW_DIR)/5_gpl.odb: $(FLOW_DIR)/5_gpl.sha
	STAGE_INPUT=4_scan.odb THREADS=$(THREADS) $(OPENROAD) flow/gpl.tcl > $(LOGS)/5_gpl.log 2>&1 \
	  || { tail -20 $(LOGS)/5_gpl.log; false; }

$(FLOW_DIR)/6_dpl.sha: $(FLOW_DIR)/5_gpl.odb flow/dpl.tcl $(OPEN) $(SDC_FUNC) FORCE
	@$(STAMP) $@ THREADS=$(THREADS) -- $(filter-out FORCE,$^)

$(FLOW_DIR)/6_dpl.odb: $(FLOW_DIR)/6_dpl.sha
	STAGE_INPUT=5_gpl.odb THREADS=$(THREADS) $(OPENROAD) flow/dpl.tcl > $(LOGS)/6_dpl.log 2>&1 \
	  || { tail -20 $(LOGS)/6_dpl.log; false; }

$(FLOW_DIR)/7_tree.sha: $(FLOW_DIR)/6_dpl.odb flow/tree.tcl flow/clock_trunk.tcl $(OPEN) $(SDC_FUNC) FORCE
	@$(STAMP) $@ THREADS=$(THREADS) -- $(filter-out FORCE,$^)

$(FLOW_DIR)/7_tree.odb: $(FLOW_DIR)/7_tree.sha
	STAGE_INPUT=6_dpl.odb THREADS=$(THREADS) $(OPENROAD) flow/tree.tcl > $(LOGS)/7_tree.log 2>&1 \
	  || { tail -20 $(LOGS)/7_tree.log; false; }

$(FLOW_DIR)/8_chains.sha: $(FLOW_DIR)/7_tree.odb flow/chains.py flow/port_buffers.tcl $(COMMON) FORCE
	@$(STAMP) $@ -- $(filter-out FORCE,$^)

$(FLOW_DIR)/8_chains.odb: $(FLOW_DIR)/8_chains.sha
	$(PYTHON_OPENROAD) flow/chains.py > $(LOGS)/8_chains.log 2>&1 || { tail -20 $(LOGS)/8_chains.log; false; }

# From the clock tree on, timing repair sees SS and FF.
$(FLOW_DIR)/9_cts.sha: $(FLOW_DIR)/8_chains.odb flow/cts.tcl flow/clock_trunk.tcl $(OPEN) $(SDC_FUNC) FORCE
	@$(STAMP) $@ THREADS=$(THREADS) -- $(filter-out FORCE,$^)

$(FLOW_DIR)/9_cts.odb: $(FLOW_DIR)/9_cts.sha
	STAGE_INPUT=8_chains.odb THREADS=$(THREADS) CORNERS="ss ff" $(OPENROAD) flow/cts.tcl > $(LOGS)/9_cts.log 2>&1 \
	  || { tail -20 $(LOGS)/9_cts.log; false; }

$(FLOW_DIR)/10_grt.sha: $(FLOW_DIR)/9_cts.odb flow/grt.tcl flow/route_layers.tcl $(OPEN) $(SDC_FUNC) FORCE
	@$(STAMP) $@ THREADS=$(THREADS) -- $(filter-out FORCE,$^)

$(FLOW_DIR)/10_grt.odb: $(FLOW_DIR)/10_grt.sha
	STAGE_INPUT=9_cts.odb THREADS=$(THREADS) CORNERS="ss ff" CLOCK_TREE_BUILT=1 $(OPENROAD) flow/grt.tcl \
	  > $(LOGS)/10_grt.log 2>&1 || { tail -20 $(LOGS)/10_grt.log; false; }

$(FLOW_DIR)/11_drt.sha: $(FLOW_DIR)/10_grt.odb flow/drt.tcl $(OPEN) $(SDC_FUNC) FORCE
	@$(STAMP) $@ THREADS=$(DRT_THREADS) DRT_END_ITER=$(DRT_END_ITER) DRT_SCHEDULE=$(DRT_SCHEDULE) ALLOCATOR=jemalloc \
	  -- $(filter-out FORCE,$^)

$(FLOW_DIR)/11_drt.odb: $(FLOW_DIR)/11_drt.sha
	STAGE_INPUT=10_grt.odb THREADS=$(DRT_THREADS) DRT_END_ITER=$(DRT_END_ITER) DRT_SCHEDULE=$(DRT_SCHEDULE) \
	  CLOCK_TREE_BUILT=1 $(ROUTER) flow/drt.tcl > $(LOGS)/11_drt.log 2>&1 \
	  || { tail -20 $(LOGS)/11_drt.log; false; }

$(FLOW_DIR)/final.sha: $(FLOW_DIR)/12_eco.odb flow/final.tcl $(OPEN) $(SDC_FUNC) FORCE
	@$(STAMP) $@ -- $(filter-out FORCE,$^)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.sha
	STAGE_INPUT=12_eco.odb THREADS=$(THREADS) CLOCK_TREE_BUILT=1 $(OPENROAD) flow/final.tcl > $(LOGS)/final.log 2>&1 \
	  || { tail -20 $(LOGS)/final.log; false; }

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so its technology file is written there. The SRAMs have
# no layout and stay empty cells.
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_64x256.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

$(FLOW_DIR)/klayout.lyt:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) klayout -zz -rd design_name=psu -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/final_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/final_gds.log; false; }

# REPORTS AND PICTURES
stage_file = $(if $(filter 1_synth,$(1)),$(FLOW_DIR)/1_synth.v,$(FLOW_DIR)/$(1).odb)
# final.tcl writes the final DEF before extraction, which drops the router's patches, so its report writes none.
PICTURES := 6_dpl final
DROP := 6_dpl final
TREE := 9_cts 10_grt final

$(REPORTS)/%.sha: $$(call stage_file,$$*) flow/report.tcl $(OPEN) $(SDC_FUNC) FORCE
	@$(STAMP) $@ -- $(filter-out FORCE,$^)

$(REPORTS)/%.txt: $(REPORTS)/%.sha
	STAGE_INPUT=$(notdir $(call stage_file,$*)) $(if $(filter $*,$(filter-out final,$(PICTURES))),STAGE_DEF=$(FLOW_DIR)/$*.def) \
	  $(if $(filter $*,$(DROP)),STAGE_DROP=1) $(if $(filter $*,$(TREE)),CLOCK_TREE_BUILT=1 CORNERS="ss ff") THREADS=2 \
	  $(OPENROAD) flow/report.tcl > $@.log 2>&1 || { tail -20 $@.log; false; }
	mv $@.log $@

$(FLOW_DIR)/%.png.sha: $(REPORTS)/%.txt flow/image.py FORCE
	@$(STAMP) $@ -- $(filter-out FORCE,$^)

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.png.sha
	klayout -zz -r flow/image.py -rd def_file=$(FLOW_DIR)/$*.def -rd png_file=$@ \
	  $(if $(filter final,$*),-rd routed=1) > $(LOGS)/$*.image.log 2>&1 \
	  || { tail -20 $(LOGS)/$*.image.log; false; }

# CLOCK REPORT
# Latency, port registers by edge, SRAM lead and clock slew of a named database, one session a corner, since a
# session with several corners mixes them. CLOCK_ROUTE=1 reads an unrouted tree on the wires of a global route.
CLOCK_DB ?= 9_cts.odb
CLOCK_CORNERS ?= SS TT FF
CLOCK_ROUTE ?= 0
clock-report:
	@test -f $(FLOW_DIR)/$(CLOCK_DB) || { echo "clock-report: no $(FLOW_DIR)/$(CLOCK_DB)"; false; }
	@mkdir -p $(LOGS) $(REPORTS)
	@for corner in $(CLOCK_CORNERS); do \
	  report=$(REPORTS)/clock_$(basename $(CLOCK_DB))_$${corner}$(if $(filter 1,$(CLOCK_ROUTE)),_route).txt; \
	  STAGE_INPUT=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_ROUTE=$(CLOCK_ROUTE) THREADS=$(THREADS) \
	    $(OPENROAD) flow/clock_report.tcl > $$report.log 2>&1 || { tail -20 $$report.log; exit 1; }; \
	  mv $$report.log $$report; \
	  grep "over the limit\|over 8 SRAMs\|Worst clock slew" $$report; \
	done

# CI
# Synthesis through global placement, then the constraint, macro and supply checks in both modes, and the
# floorplan and scan targets.
# The checks are separate targets, so that CI runs them side by side (make -j).
ci-flow: ci-func ci-shift ci-floorplan $(REPORTS)/5_gpl.txt $(REPORTS)/3_pdn_grid.txt
	@grep -h "^CHECK" $(LOGS)/ci_func.log $(LOGS)/ci_shift.log

ci-func ci-shift: ci-%: $(FLOW_DIR)/5_gpl.odb
	STAGE_INPUT=5_gpl.odb THREADS=2 MODE=$* SDC=$(if $(filter func,$*),$(SDC_FUNC),$(SDC_SHIFT)) $(OPENROAD) \
	  flow/ci_checks.tcl > $(LOGS)/ci_$*.log 2>&1 || { grep "CHECK FAIL\|WARNING STA\|ERROR" $(LOGS)/ci_$*.log; false; }

ci-floorplan: $(FLOW_DIR)/5_gpl.odb
	$(MAKE) --no-print-directory check-floorplan PLACED=5_gpl.odb

PLACED ?= 6_dpl.odb
check-floorplan: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/$(PLACED)
	$(PYTHON_OPENROAD) flow/check_floorplan.py $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/$(PLACED)

FORCE:

-include mk/*.mk
