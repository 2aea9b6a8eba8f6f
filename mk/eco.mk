# ECO
# Timing repair at SS and FF in both modes on the extracted routed design, and the incremental route of what it
# changed. The routed database is extracted in a session of its own, because extraction drops the router's patches.
# The repair and route session holds both modes' timing beside the router: in run r12 it took 32 GB at eight threads
# in its route's first round, which covers the whole design although only 59 nets had no wires, so it stays at
# THREADS and not at the router's twelve.
# ECO_ROUTE=0 stops the stage after its threshold-voltage swaps, with what they leave listed (flow/eco.tcl).
ECO_ROUTE ?= 1
.PHONY: eco

eco: $(FLOW_DIR)/12_eco.odb

$(FLOW_DIR)/12_eco.sha: $(FLOW_DIR)/11_drt.odb flow/eco.tcl flow/port_buffers.tcl $(COMMON) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	@$(STAMP) $@ THREADS=$(THREADS) DRT_END_ITER=$(DRT_END_ITER) ECO_ROUTE=$(ECO_ROUTE) ALLOCATOR=jemalloc -- $(filter-out FORCE,$^)

$(FLOW_DIR)/12_eco.odb: $(FLOW_DIR)/12_eco.sha
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE_INPUT=11_drt.odb THREADS=$(THREADS) ECO_STEP=extract $(OPENROAD) flow/eco.tcl \
	  > $(LOGS)/12_eco_extract.log 2>&1 || { tail -20 $(LOGS)/12_eco_extract.log; false; }
	rm -f $(FLOW_DIR)/12_eco_swapped.odb
	STAGE_INPUT=11_drt.odb THREADS=$(THREADS) SDC_SHIFT=$(SDC_SHIFT) DRT_END_ITER=$(DRT_END_ITER) ECO_ROUTE=$(ECO_ROUTE) \
	  $(ROUTER) flow/eco.tcl > $(LOGS)/12_eco.log 2>&1 || { tail -20 $(LOGS)/12_eco.log; false; }
# Where the swaps leave a miss for the repair, the first session saves them and the repair runs in a second one.
	if [ -f $(FLOW_DIR)/12_eco_swapped.odb ]; then \
	  STAGE_INPUT=12_eco_swapped.odb ECO_STEP=repair THREADS=$(THREADS) SDC_SHIFT=$(SDC_SHIFT) DRT_END_ITER=$(DRT_END_ITER) \
	    ECO_ROUTE=$(ECO_ROUTE) $(ROUTER) flow/eco.tcl > $(LOGS)/12_eco_repair.log 2>&1 \
	    || { tail -20 $(LOGS)/12_eco_repair.log; false; }; \
	fi
