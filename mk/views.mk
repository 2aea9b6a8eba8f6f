# HAND-OFF VIEWS
# Every view is written from the final database into VIEWS_DIR, and nothing goes into FLOW_DIR. Like the own
# checks, the views read the database that is there and never start the flow: make final (or make signoff) first.
# The stamps hash the database, so a new one rebuilds every view.
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 2
VIEWS_DB ?= $(FLOW_DIR)/final.odb
# VIEWS_RUN names the run that made the database, for the title of the model check.
VIEWS_RUN ?=
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_REPORTS := $(VIEWS_DIR)/reports
VIEWS_COMMON := flow/views_open.tcl $(COMMON)
export VIEWS_DIR VIEWS_DB

# A stem such as func_ss names the mode and the corner; each has an early and a late timing model.
VIEWS_STEMS := func_ss func_ff shift_ss shift_ff
VIEWS_LIBS := $(foreach stem,$(VIEWS_STEMS),$(VIEWS_DIR)/psu_$(stem)_late.lib $(VIEWS_DIR)/psu_$(stem)_early.lib)
VIEWS := $(addprefix $(VIEWS_DIR)/,psu.gds psu.lef psu.v psu_pg.v psu_ss.spef psu_ff.spef psu_func.sdc psu_shift.sdc) \
  $(VIEWS_LIBS)

# Each tool call adds its step, wall time and peak memory to the views' own stages.txt. A step is named after its
# first prerequisite, the stamp or the SDC.
views_timed = /usr/bin/time -a -o $(VIEWS_LOGS)/stages.txt -f "$(1) %e s %M kB"
views_step = $(basename $(notdir $<))
views_run = mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK); $(2) $(call views_timed,$(views_step)) openroad -no_init -no_splash \
  -exit $(1) > $(VIEWS_LOGS)/$(views_step).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(views_step).log; false; }
views_stamp = @test -f $(VIEWS_DB) || { echo "views: no database $(VIEWS_DB)"; exit 1; }; \
  $(STAMP) $@ $(1) -- $(VIEWS_DB) $(filter-out FORCE,$^)

# A stem such as func_ss names the mode and the corner.
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))
views_sdc = $(if $(filter func,$(call views_mode,$(1))),$(SDC_FUNC),$(SDC_SHIFT))

.PHONY: views views-check

views: $(VIEWS) $(VIEWS_REPORTS)/pins.txt $(VIEWS_REPORTS)/gds.txt
	@cat $(VIEWS_REPORTS)/gds.txt
	@ls -l $(VIEWS)

# ABSTRACT, NETLISTS AND THE DEF FOR THE GDS
$(VIEWS_WORK)/abstract.sha: flow/views_abstract.tcl $(COMMON) FORCE
	$(call views_stamp)

$(VIEWS_DIR)/psu.lef $(VIEWS_DIR)/psu.v $(VIEWS_DIR)/psu_pg.v $(VIEWS_WORK)/psu.def &: $(VIEWS_WORK)/abstract.sha
	$(call views_run,flow/views_abstract.tcl)

$(VIEWS_REPORTS)/pins.txt: $(VIEWS_DIR)/psu.lef flow/views_pins.py
	@mkdir -p $(VIEWS_REPORTS)
	python3 flow/views_pins.py $< > $@.tmp || { tail -5 $@.tmp; false; }
	mv $@.tmp $@

# GDS
# KLayout finds the LEFs relative to the DEF's folder, so its technology file is written beside the DEF. The kit
# has no layout for either SRAM, so both stay references to empty cells.
$(VIEWS_WORK)/klayout.lyt:
	@mkdir -p $(VIEWS_WORK)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(LEFS) --reference-dir $(VIEWS_WORK)

$(VIEWS_DIR)/psu.gds: $(VIEWS_WORK)/psu.def $(VIEWS_WORK)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(call views_timed,gds) klayout -zz -rd design_name=psu -rd in_def=$(VIEWS_WORK)/psu.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(VIEWS_WORK)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(VIEWS_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/gds.log; false; }

$(VIEWS_REPORTS)/gds.txt: $(VIEWS_DIR)/psu.gds flow/views_gds.py
	@mkdir -p $(VIEWS_REPORTS)
	klayout -zz -rd gds=$< -rd top=psu -rd empty='fakeram.*' -r flow/views_gds.py > $@.tmp 2>&1 \
	  || { cat $@.tmp; false; }
	mv $@.tmp $@

# PARASITICS
$(VIEWS_WORK)/spef.sha: flow/views_spef.tcl $(COMMON) FORCE
	$(call views_stamp,THREADS=$(VIEWS_THREADS))

$(VIEWS_DIR)/psu_ss.spef $(VIEWS_DIR)/psu_ff.spef &: $(VIEWS_WORK)/spef.sha
	$(call views_run,flow/views_spef.tcl,THREADS=$(VIEWS_THREADS))

# TIMING MODELS
# Each mode and corner in a session of its own (with both corners loaded, the fast model would take the slow
# delays): flow/views_liberty.tcl measures every port of the extracted design over a grid of clock slews, input
# slews and loads, and flow/views_liberty.py writes the early and the late library from the table and from the
# flat design's arrivals at the inputs (for the early input capacitance).
$(VIEWS_WORK)/measure_%.sha: $(VIEWS_DIR)/psu_$$(call views_corner,$$*).spef flow/views_liberty.tcl $(VIEWS_COMMON) \
  $$(call views_sdc,$$*) FORCE
	$(call views_stamp,THREADS=$(VIEWS_THREADS))

$(VIEWS_WORK)/measure_%.tsv: $(VIEWS_WORK)/measure_%.sha
	$(call views_run,flow/views_liberty.tcl,MODE=$(call views_mode,$*) CORNER=$(call views_corner,$*) \
	  SDC=$(call views_sdc,$*) MEASURE_OUT=$@ THREADS=$(VIEWS_THREADS))

$(VIEWS_DIR)/psu_%_late.lib $(VIEWS_DIR)/psu_%_early.lib: $(VIEWS_WORK)/measure_%.tsv $(VIEWS_WORK)/source_%.tsv \
  flow/views_liberty.py
	python3 flow/views_liberty.py $< --flat $(word 2,$^) --sdc $(call views_sdc,$*) --late $(VIEWS_DIR)/psu_$*_late.lib \
	  --early $(VIEWS_DIR)/psu_$*_early.lib

# OpenROAD's write_timing_model, release 1.0's model (one arc per pin, from the longest path, without derates), is
# kept out of the hand-off. make views-check-stock runs the model check on it, which must fail.
$(VIEWS_WORK)/stock_%.sha: $(VIEWS_DIR)/psu_%.spef flow/views_model.tcl $(VIEWS_COMMON) $(SDC_FUNC) FORCE
	$(call views_stamp,THREADS=$(VIEWS_THREADS))

$(VIEWS_WORK)/psu_%_stock.lib: $(VIEWS_WORK)/stock_%.sha
	$(call views_run,flow/views_model.tcl,CORNER=$* MODE=func SDC=$(SDC_FUNC) MODEL_OUT=$@ THREADS=$(VIEWS_THREADS))

# FLAT TIMING
# Each mode and corner with the source SDC, as sign-off times it. The tables give the clock references that the
# hand-off SDC writes into its port delays, and the flat side of the model check.
$(VIEWS_WORK)/source_%.sha: $(VIEWS_DIR)/psu_$$(call views_corner,$$*).spef flow/views_timing.tcl $(VIEWS_COMMON) \
  $$(call views_sdc,$$*) FORCE
	$(call views_stamp,THREADS=$(VIEWS_THREADS))

$(VIEWS_WORK)/source_%.tsv: $(VIEWS_WORK)/source_%.sha
	$(call views_run,flow/views_timing.tcl,DESIGN=flat MODE=$(call views_mode,$*) CORNER=$(call views_corner,$*) \
	  SDC=$(call views_sdc,$*) TIMING_OUT=$@ THREADS=$(VIEWS_THREADS))

# SDC
# Late arrivals at SS go into the -max delays and early arrivals at FF into the -min delays, where setup and hold
# bind. Both modes take the clock references of func: the tree is the same, and in shift OpenSTA passes no clock
# through a clock gate whose test enable is held at 1, so its mean arrival there leaves out the gated registers,
# which sign-off counts (run r06's sign-off gives the same mean arrival in both modes).
$(VIEWS_DIR)/psu_%.sdc: $$(call views_sdc,$$*_ss) $(VIEWS_WORK)/source_func_ss.tsv $(VIEWS_WORK)/source_func_ff.tsv \
  flow/views_sdc.py
	python3 flow/views_sdc.py $< --max-timing $(word 2,$^) --min-timing $(word 3,$^) --out $@

# MODEL CHECK
# The models in a top module of the block's ports, under the flat design's port delays at the same corner and in
# the same mode, against the flat design with its SPEF. The hand-off SDC is timed on the flat design.
VIEWS_CHECK_TABLES := $(foreach stem,$(VIEWS_STEMS),$(VIEWS_WORK)/source_$(stem).tsv $(VIEWS_WORK)/model_$(stem).tsv \
  $(VIEWS_WORK)/handoff_$(stem).tsv)
VIEWS_CHECK = python3 flow/views_model_check.py --work $(VIEWS_WORK) --sdc $(SDC_FUNC) --shift-sdc $(SDC_SHIFT) \
  --run "$(VIEWS_RUN)"

views-check: $(VIEWS_REPORTS)/model_check.txt
	@cat $<

$(VIEWS_REPORTS)/model_check.txt: $(VIEWS_CHECK_TABLES) flow/views_model_check.py flow/views_sdc.py
	@mkdir -p $(VIEWS_REPORTS)
	$(VIEWS_CHECK) > $@.tmp || { cat $@.tmp; false; }
	mv $@.tmp $@

# The same check on release 1.0's model, in func only. It passes only if the check fails.
.PHONY: views-check-stock
views-check-stock: $(foreach corner,ss ff,$(VIEWS_WORK)/source_func_$(corner).tsv $(VIEWS_WORK)/stock_func_$(corner).tsv) \
  flow/views_model_check.py
	@mkdir -p $(VIEWS_REPORTS)
	$(VIEWS_CHECK) --model stock --modes func > $(VIEWS_REPORTS)/model_check_stock.txt; \
	  status=$$?; cat $(VIEWS_REPORTS)/model_check_stock.txt; \
	  test $$status = 1 && echo "views-check-stock: the check failed on the stock model, as it must" \
	  || { echo "views-check-stock: the check did not fail on the stock model (exit $$status)"; false; }

$(VIEWS_WORK)/handoff_%.sha: $(VIEWS_WORK)/source_%.tsv $(VIEWS_DIR)/psu_$$(call views_mode,$$*).sdc
	@$(STAMP) $@ -- $(VIEWS_WORK)/source_$*.sha $(VIEWS_DIR)/psu_$(call views_mode,$*).sdc

$(VIEWS_WORK)/handoff_%.tsv: $(VIEWS_WORK)/handoff_%.sha
	$(call views_run,flow/views_timing.tcl,DESIGN=flat MODE=$(call views_mode,$*) CORNER=$(call views_corner,$*) \
	  SDC=$(VIEWS_DIR)/psu_$(call views_mode,$*).sdc TIMING_OUT=$@ THREADS=$(VIEWS_THREADS))

# The model's SDC keeps only the constraints on ports, with the flat design's clock references at the same corner.
$(VIEWS_WORK)/model_%.sdc: $$(call views_sdc,$$*) $(VIEWS_WORK)/source_%.tsv flow/views_sdc.py
	python3 flow/views_sdc.py $< --max-timing $(word 2,$^) --min-timing $(word 2,$^) --ports-only --out $@

$(VIEWS_WORK)/model_%.tsv: $(VIEWS_WORK)/model_%.sdc $(VIEWS_DIR)/psu_%_late.lib $(VIEWS_DIR)/psu_%_early.lib \
  $(VIEWS_DIR)/psu.lef $(VIEWS_DIR)/psu.v flow/views_timing.tcl
	$(call views_run,flow/views_timing.tcl,DESIGN=model MODE=$(call views_mode,$*) CORNER=$(call views_corner,$*) \
	  SDC=$< MODEL_LATE=$(word 2,$^) MODEL_EARLY=$(word 3,$^) TIMING_OUT=$@ THREADS=$(VIEWS_THREADS))

$(VIEWS_WORK)/stock_func_%.tsv: $(VIEWS_WORK)/model_func_%.sdc $(VIEWS_WORK)/psu_%_stock.lib $(VIEWS_DIR)/psu.lef \
  $(VIEWS_DIR)/psu.v flow/views_timing.tcl
	$(call views_run,flow/views_timing.tcl,DESIGN=model MODE=func CORNER=$* SDC=$< MODEL_LATE=$(word 2,$^) \
	  MODEL_EARLY=$(word 2,$^) TIMING_OUT=$@ THREADS=$(VIEWS_THREADS))
