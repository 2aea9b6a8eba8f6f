# DATABASE CHECKS
# The floorplan and scan targets are held again on the final database, against the floorplan it started from.
DB_FINAL ?= $(FLOW_DIR)/final.odb
DB_FLOORPLAN ?= $(FLOW_DIR)/2_1_floorplan.odb

.PHONY: check-db report-stall report-tags

check-db:
	@for file in $(DB_FINAL) $(DB_FLOORPLAN); do \
	  test -f $$file || { echo "check-db: no database $$file"; exit 1; }; \
	done
	@mkdir -p $(REPORTS)
	@status=0; \
	$(PYTHON_OPENROAD) scripts/db_checks.py $(DB_FINAL) > $(REPORTS)/check_db.txt 2>&1 || status=1; \
	$(PYTHON_OPENROAD) flow/check_floorplan.py $(DB_FLOORPLAN) $(DB_FINAL) >> $(REPORTS)/check_db.txt 2>&1 || status=1; \
	grep -v "swig/python detected a memory leak" $(REPORTS)/check_db.txt; \
	if [ $$status -ne 0 ]; then echo "check-db: FAIL on $(DB_FINAL)"; exit 1; fi
	@echo "check-db: pass on $(DB_FINAL)"

# STALL AND BROADCAST REPORT
# STALL_INPUT names a database in FLOW_DIR. A SPEF given in STALL_SPEF is read instead of extracting the wires.
STALL_INPUT ?= final.odb
STALL_SPEF ?=
# A database from the clock tree on is timed with propagated clocks and the port budgets that follow the tree's
# mean arrival, as the flow's own stages time it; one before the tree with ideal clocks. Result (b) of runs r06
# and r14 was made before this, with ideal clocks on the final database.
PRE_TREE_STAGES := 1_% 2_% 3_% 4_% 5_% 6_% 7_% 8_%
stage_tree = $(if $(filter $(PRE_TREE_STAGES),$(1)),,CLOCK_TREE_BUILT=1)

report-stall:
	@mkdir -p $(REPORTS)
	STAGE_INPUT=$(STALL_INPUT) STALL_SPEF=$(STALL_SPEF) $(call stage_tree,$(STALL_INPUT)) THREADS=2 \
	  $(OPENROAD) scripts/db_stall_report.tcl > $(REPORTS)/stall_broadcast.txt.log 2>&1 \
	  || { tail -20 $(REPORTS)/stall_broadcast.txt.log; false; }
	grep -v "^\[INFO" $(REPORTS)/stall_broadcast.txt.log > $(REPORTS)/stall_broadcast.txt
	rm $(REPORTS)/stall_broadcast.txt.log
	cat $(REPORTS)/stall_broadcast.txt

# TAG SLOTS' PATHS
# The worst setup paths at SS from the launch and release ports, and into the ring's tag registers, with each
# net's routed (or, on a placed database, estimated) length, for the specification's floorplan section.
TAGS_INPUT ?= final.odb

report-tags:
	@mkdir -p $(REPORTS)
	STAGE_INPUT=$(TAGS_INPUT) $(call stage_tree,$(TAGS_INPUT)) THREADS=2 \
	  $(OPENROAD) scripts/db_tag_paths.tcl > $(REPORTS)/tag_paths.txt.log 2>&1 \
	  || { tail -20 $(REPORTS)/tag_paths.txt.log; false; }
	grep -v "^\[INFO" $(REPORTS)/tag_paths.txt.log > $(REPORTS)/tag_paths.txt
	rm $(REPORTS)/tag_paths.txt.log
	cat $(REPORTS)/tag_paths.txt

# STATIC DROP ESTIMATE
# OpenROAD's drop analysis of the placed database, fed at the sign-off configuration's points. An estimate
# ahead of routing; the ir check of sign-off decides.
# It reads a database that the flow has made and builds none, as a stage rebuilt with other settings would move.
IR_INPUT ?= 9_cts.odb

.PHONY: ir-estimate

ir-estimate:
	@test -f $(FLOW_DIR)/$(IR_INPUT) || { echo "ir-estimate: no database $(FLOW_DIR)/$(IR_INPUT)"; exit 1; }
	@mkdir -p $(REPORTS)
	STAGE_INPUT=$(IR_INPUT) SIGNOFF_CONFIG=signoff/psu.toml THREADS=2 $(OPENROAD) flow/ir.tcl \
	  > $(REPORTS)/ir_estimate.txt.log 2>&1 || { tail -20 $(REPORTS)/ir_estimate.txt.log; false; }
	grep -E "feed points|^Net|Total power|Worstcase IR|Average IR|Percentage" $(REPORTS)/ir_estimate.txt.log \
	  > $(REPORTS)/ir_estimate.txt
	cat $(REPORTS)/ir_estimate.txt
