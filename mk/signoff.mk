# SIGN-OFF
# Every stage to GDS, then the sign-off command, the own checks and the run table. It takes hours and runs
# outside CI. Each step runs whatever the one before it gave, and the target fails if any of them did.
SIGNOFF_OUT ?= build/signoff/psu
# Ten jobs: run r12t read nine classes at ten jobs in 81.5 min and 9.9 GB.
SIGNOFF_JOBS ?= 10
# The stages run in order; the reports, pictures and the grid check of a stage run beside the stages after it,
# and the final database's report and picture beside sign-off (in run r14 the report alone took 13.5 min).
# The own checks and reports of the final database (check-db, check-reset-x, check-scan, report-stall,
# report-tags) run beside sign-off too, since in run r15 they and the views took 26 min after it; the views and
# their model check follow the verdict.
SIGNOFF_FLOW_JOBS ?= 3
# The ECO stage stops after its threshold-voltage swaps (ECO_ROUTE=0): its incremental route took 1 h 32 min for a
# round on run r12e's route, and on run r14's route, for six changed cells, 25 min of pin access and 20 min for a
# tenth of its first round at two threads, with 27 GB. A miss that needs a new wire goes to sign-off as it stands.
# SIGNOFF_ECO_ROUTE=1 routes it, and make signoff then takes more than six and a half hours.
SIGNOFF_ECO_ROUTE ?= 0
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which the record check compares with later.
SIGNOFF_ARGS ?=
# The views and their model check follow the verdict, five sessions of two threads at a time.
SIGNOFF_VIEWS_JOBS ?= 5

.PHONY: signoff

signoff:
	@mkdir -p $(REPORTS)
	@status=0; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_FLOW_JOBS) build/flow/final.gds FLOW_DIR=build/flow \
	  ECO_ROUTE=$(SIGNOFF_ECO_ROUTE) || status=1; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_FLOW_JOBS) final FLOW_DIR=build/flow ECO_ROUTE=$(SIGNOFF_ECO_ROUTE) \
	  > $(REPORTS)/final_reports.log 2>&1 & \
	reports=$$!; \
	for check in check-db check-reset-x check-scan report-stall report-tags; do \
	  { $(MAKE) --no-print-directory $$check FLOW_DIR=build/flow RESET_NETLIST=build/flow/final.v \
	    SCAN_NETLIST=build/flow/final.v > $(REPORTS)/$$check.txt 2>&1; echo $$? > $(REPORTS)/$$check.rc; } & \
	done; \
	signoff run signoff/psu.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(REPORTS)/signoff.txt 2>&1 || status=1; \
	tail -n 3 $(REPORTS)/signoff.txt; \
	wait $$reports && echo "final reports: pass" || { echo "final reports: FAIL"; tail -n 20 $(REPORTS)/final_reports.log; status=1; }; \
	wait; \
	for check in check-db check-reset-x check-scan report-stall report-tags; do \
	  test "$$(cat $(REPORTS)/$$check.rc 2>/dev/null)" = 0 \
	    && echo "$$check: pass" || { echo "$$check: FAIL"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_VIEWS_JOBS) views FLOW_DIR=build/flow > $(REPORTS)/views.txt 2>&1 \
	  && echo "views: pass" || { echo "views: FAIL"; status=1; }; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_VIEWS_JOBS) views-check FLOW_DIR=build/flow \
	  > $(REPORTS)/views-check.txt 2>&1 \
	  && echo "views-check: pass" || { echo "views-check: FAIL"; tail -n 20 $(REPORTS)/views-check.txt; status=1; }; \
	python3 flow/run_table.py --flow build/flow --signoff $(SIGNOFF_OUT) > $(REPORTS)/run_table.rst || status=1; \
	cat $(REPORTS)/run_table.rst; \
	exit $$status
