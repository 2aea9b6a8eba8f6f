# CONGESTION MAP
# The worst layer's usage of the global router's capacity in each gcell, with its summary in the reports.
$(FLOW_DIR)/10_grt_congestion.png: $(FLOW_DIR)/10_grt.odb flow/congestion.py
	@mkdir -p $(LOGS) $(REPORTS)
	$(PYTHON_OPENROAD) flow/congestion.py $< $@ $(REPORTS)/10_grt_congestion.txt > $(LOGS)/10_grt_congestion.log 2>&1 \
	  || { tail -20 $(LOGS)/10_grt_congestion.log; false; }
