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

VIEWS := $(addprefix $(VIEWS_DIR)/,psu.gds psu.lef psu.v psu_pg.v psu_ss.lib psu_ff.lib psu_ss.spef psu_ff.spef \
  psu_func.sdc psu_shift.sdc)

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
# Each corner in a session of its own, in the functional mode.
$(VIEWS_WORK)/liberty_%.sha: $(VIEWS_DIR)/psu_%.spef flow/views_model.tcl $(VIEWS_COMMON) $(SDC_FUNC) FORCE
	$(call views_stamp,THREADS=$(VIEWS_THREADS))

$(VIEWS_DIR)/psu_%.lib: $(VIEWS_WORK)/liberty_%.sha
	$(call views_run,flow/views_model.tcl,CORNER=$* MODE=func SDC=$(SDC_FUNC) THREADS=$(VIEWS_THREADS))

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
# The models in a top module of the block's ports, under the flat design's port delays at the same corner, and
# both again without derates to separate what the derates add. The hand-off SDC is timed on the flat design.
VIEWS_CHECK_TABLES := $(foreach corner,ss ff,\
  $(foreach kind,source nderate model modelnd,$(VIEWS_WORK)/$(kind)_func_$(corner).tsv) \
  $(foreach mode,func shift,$(VIEWS_WORK)/handoff_$(mode)_$(corner).tsv $(VIEWS_WORK)/source_$(mode)_$(corner).tsv))

views-check: $(VIEWS_REPORTS)/model_check.txt
	@cat $<

$(VIEWS_REPORTS)/model_check.txt: $(VIEWS_CHECK_TABLES) flow/views_model_check.py flow/views_sdc.py
	@mkdir -p $(VIEWS_REPORTS)
	python3 flow/views_model_check.py --work $(VIEWS_WORK) --sdc $(SDC_FUNC) --shift-sdc $(SDC_SHIFT) \
	  --run "$(VIEWS_RUN)" > $@.tmp \
	  || { cat $@.tmp; false; }
	mv $@.tmp $@

# These stamps hash the source run's stamp. They list its table as the prerequisite, so that make settles the
# source run before it looks at them.
$(VIEWS_WORK)/nderate_%.sha: $(VIEWS_WORK)/source_%.tsv
	@$(STAMP) $@ -- $(VIEWS_WORK)/source_$*.sha

$(VIEWS_WORK)/nderate_%.tsv: $(VIEWS_WORK)/nderate_%.sha
	$(call views_run,flow/views_timing.tcl,DESIGN=flat NO_DERATE=1 MODE=$(call views_mode,$*) \
	  CORNER=$(call views_corner,$*) SDC=$(call views_sdc,$*) TIMING_OUT=$@ THREADS=$(VIEWS_THREADS))

$(VIEWS_WORK)/handoff_%.sha: $(VIEWS_WORK)/source_%.tsv $(VIEWS_DIR)/psu_$$(call views_mode,$$*).sdc
	@$(STAMP) $@ -- $(VIEWS_WORK)/source_$*.sha $(VIEWS_DIR)/psu_$(call views_mode,$*).sdc

$(VIEWS_WORK)/handoff_%.tsv: $(VIEWS_WORK)/handoff_%.sha
	$(call views_run,flow/views_timing.tcl,DESIGN=flat MODE=$(call views_mode,$*) CORNER=$(call views_corner,$*) \
	  SDC=$(VIEWS_DIR)/psu_$(call views_mode,$*).sdc TIMING_OUT=$@ THREADS=$(VIEWS_THREADS))

# The model's SDC keeps only the constraints on ports, with the flat design's clock references at the same corner.
$(VIEWS_WORK)/model_%.sdc: $$(call views_sdc,$$*) $(VIEWS_WORK)/source_%.tsv flow/views_sdc.py
	python3 flow/views_sdc.py $< --max-timing $(word 2,$^) --min-timing $(word 2,$^) --ports-only --out $@

$(VIEWS_WORK)/modelnd_%.sdc: $$(call views_sdc,$$*) $(VIEWS_WORK)/nderate_%.tsv flow/views_sdc.py
	python3 flow/views_sdc.py $< --max-timing $(word 2,$^) --min-timing $(word 2,$^) --ports-only --out $@

$(VIEWS_WORK)/model_%.tsv: $(VIEWS_WORK)/model_%.sdc $(VIEWS_DIR)/psu_$$(call views_corner,$$*).lib \
  $(VIEWS_DIR)/psu.lef $(VIEWS_DIR)/psu.v flow/views_timing.tcl
	$(call views_run,flow/views_timing.tcl,DESIGN=model MODE=$(call views_mode,$*) CORNER=$(call views_corner,$*) \
	  SDC=$< TIMING_OUT=$@ THREADS=$(VIEWS_THREADS))

$(VIEWS_WORK)/modelnd_%.tsv: $(VIEWS_WORK)/modelnd_%.sdc $(VIEWS_DIR)/psu_$$(call views_corner,$$*).lib \
  $(VIEWS_DIR)/psu.lef $(VIEWS_DIR)/psu.v flow/views_timing.tcl
	$(call views_run,flow/views_timing.tcl,DESIGN=model NO_DERATE=1 MODE=$(call views_mode,$*) \
	  CORNER=$(call views_corner,$*) SDC=$< TIMING_OUT=$@ THREADS=$(VIEWS_THREADS))
