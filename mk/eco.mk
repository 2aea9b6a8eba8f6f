# ECO
# Timing repair at SS and FF in both modes on the extracted routed design, and the incremental route of what it
# changed. The routed database is extracted in a session of its own, because extraction drops the router's patches.
# The repair and route session runs alone, like detailed routing, and takes its thread count: in run r12 its route's
# first round covers the whole design (10% in 4 min 47 s at eight threads) although only 59 nets had no wires.
.PHONY: eco

eco: $(FLOW_DIR)/12_eco.odb

$(FLOW_DIR)/12_eco.sha: $(FLOW_DIR)/11_drt.odb flow/eco.tcl $(COMMON) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	@$(STAMP) $@ THREADS=$(THREADS) DRT_THREADS=$(DRT_THREADS) DRT_END_ITER=$(DRT_END_ITER) ALLOCATOR=jemalloc \
	  -- $(filter-out FORCE,$^)

$(FLOW_DIR)/12_eco.odb: $(FLOW_DIR)/12_eco.sha
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE_INPUT=11_drt.odb THREADS=$(THREADS) ECO_STEP=extract $(OPENROAD) flow/eco.tcl \
	  > $(LOGS)/12_eco_extract.log 2>&1 || { tail -20 $(LOGS)/12_eco_extract.log; false; }
	STAGE_INPUT=11_drt.odb THREADS=$(DRT_THREADS) SDC_SHIFT=$(SDC_SHIFT) DRT_END_ITER=$(DRT_END_ITER) \
	  $(ROUTER) flow/eco.tcl > $(LOGS)/12_eco.log 2>&1 || { tail -20 $(LOGS)/12_eco.log; false; }
