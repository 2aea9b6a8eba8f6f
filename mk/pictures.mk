# UNIT MAP
# Registers coloured by unit over the placed rows, the picture that runs/ and the README show.
$(FLOW_DIR)/%_units.png: $(FLOW_DIR)/%.odb flow/unit_boxes.py flow/unit_image.py
	$(PYTHON_OPENROAD) flow/unit_boxes.py $< $(FLOW_DIR)/$*_units.txt > $(LOGS)/$*_units.log 2>&1
	klayout -zz -r flow/unit_image.py -rd boxes=$(FLOW_DIR)/$*_units.txt -rd png=$@ >> $(LOGS)/$*_units.log 2>&1
