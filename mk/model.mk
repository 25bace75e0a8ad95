MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODELS := rebind_protocol port_pipeline
MODEL_NEGATIVE := rebind_protocol.1 rebind_protocol.2 rebind_protocol.3 port_pipeline.1 port_pipeline.2

.PHONY: model model-negative model-tools

model-tools:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	@command -v rumur >/dev/null || { echo "rumur is not installed"; exit 1; }
	@command -v cc >/dev/null || { echo "no C compiler"; exit 1; }

# a checker passes only on a clean status line; a timeout or crash fails
model: model-tools
	@mkdir -p $(MODEL_DIR)
	@for name in $(MODELS); do \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off \
	    --output $(MODEL_DIR)/$$name.c model/murphi/$$name.m || exit 1; \
	  cc -O2 -mcx16 -pthread -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c || exit 1; \
	  start=$$(date +%s); \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(awk '/ states, .* rules fired/ {n = $$1} END {print n}' $(MODEL_DIR)/$$name.log); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "$$name: pass, $$states states, $$seconds s"; \
	  else \
	    echo "$$name: FAIL (exit $$status), see $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	done

# every variant breaks one rule and must fail
model-negative: model-tools
	@mkdir -p $(MODEL_DIR)/negative
	@for case in $(MODEL_NEGATIVE); do \
	  name=$${case%.*}; variant=$${case#*.}; \
	  sed 's/^  VARIANT: 0;/  VARIANT: '$$variant';/' model/murphi/$$name.m > $(MODEL_DIR)/negative/$$case.m; \
	  grep -q "^  VARIANT: $$variant;" $(MODEL_DIR)/negative/$$case.m || exit 1; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off \
	    --output $(MODEL_DIR)/negative/$$case.c $(MODEL_DIR)/negative/$$case.m || exit 1; \
	  cc -O2 -mcx16 -pthread -o $(MODEL_DIR)/negative/$$case $(MODEL_DIR)/negative/$$case.c || exit 1; \
	  timeout 300 $(MODEL_DIR)/negative/$$case > $(MODEL_DIR)/negative/$$case.log 2>&1; \
	  if grep -q 'No error found' $(MODEL_DIR)/negative/$$case.log; then \
	    echo "$$case: FAIL, the broken rule was not caught"; exit 1; \
	  fi; \
	  reason=$$(grep -A2 -E 'error trace for|liveness property' $(MODEL_DIR)/negative/$$case.log | grep -vE 'error trace for|^--|^$$' | head -1 | sed 's/^[[:space:]]*//'); \
	  echo "$$case: caught, $$reason"; \
	done
