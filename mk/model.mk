MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 3
MODEL_SECONDS := 300

# Build and run one model: name, source file, stream editor command
define model_run
	@sed '$(3)' $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	@rumur --quiet --threads $(MODEL_THREADS) --pack-state off --set-capacity 1000000000 --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  echo "model $(1): FAIL, exit $$status after $$seconds s, see $(MODEL_BUILD)/$(1).log"; \
	  grep -m3 -E 'Assertion failed|Invariant|deadlock|liveness property|error:' $(MODEL_BUILD)/$(1).log; \
	  exit 1; \
	fi; \
	echo "model $(1): pass, $$(grep -E -o '[0-9]+ states' $(MODEL_BUILD)/$(1).log | tail -1) in $$seconds s"
endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(call model_run,ring_slots,ring_slots,s/^//)
	$(call model_run,ring_write,ring_write,s/^//)
	$(call model_run,ring_write_two_lanes,ring_write,s/LANES: 4;/LANES: 2;/)
