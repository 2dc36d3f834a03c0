# Murphi protocol models

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := update_messages engine_pipeline
RUMUR_FLAGS := --threads 4 --pack-state off


# Bound the message model's search depth to stay under five minutes
murphi_limit = $$(case $(1) in update_messages*) echo "--bound 22";; esac)

.PHONY: model model-counterexamples murphi-tool

murphi-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is missing (apt-get install rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }

# Check each model and require a clean verdict
model: murphi-tool
	@mkdir -p $(MURPHI_BUILD)
	@for name in $(MURPHI_MODELS); do \
	  echo "model: $$name"; \
	  rumur $(RUMUR_FLAGS) $(call murphi_limit,$$name) -o $(MURPHI_BUILD)/$$name.c $(MURPHI_DIR)/$$name.m; \
	  cc -O2 -mcx16 -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c -lpthread; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout 300 $(MURPHI_BUILD)/$$name > $(MURPHI_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -A2 "State Space Explored" $(MURPHI_BUILD)/$$name.log | tail -1; \
	  echo "model: $$name took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MURPHI_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done
	@echo "model: all models passed"

# Rerun each model with one rule as first planned and require its counterexample
model-counterexamples: murphi-tool
	@mkdir -p $(MURPHI_BUILD)
	@for case in update_messages:HOLD_KEY_UNTIL_BROADCAST:"table value is not the newest" \
	             update_messages:RECHECK_ANY_DECISION:"table value is not the newest" \
	             engine_pipeline:RESTORE_HIT_DELETE:"no hit is lost with its entry"; do \
	  name=$${case%%:*}; rest=$${case#*:}; switch=$${rest%%:*}; expected=$${rest#*:}; \
	  echo "model: $$name with $$switch false"; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $(MURPHI_DIR)/$$name.m > $(MURPHI_BUILD)/$$name.$$switch.m; \
	  grep -q "^  $$switch: false;" $(MURPHI_BUILD)/$$name.$$switch.m || { echo "model: $$switch not found"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) $(call murphi_limit,$$name) -o $(MURPHI_BUILD)/$$name.$$switch.c $(MURPHI_BUILD)/$$name.$$switch.m; \
	  cc -O2 -mcx16 -o $(MURPHI_BUILD)/$$name.$$switch $(MURPHI_BUILD)/$$name.$$switch.c -lpthread; \
	  status=0; \
	  timeout 300 $(MURPHI_BUILD)/$$name.$$switch > $(MURPHI_BUILD)/$$name.$$switch.log 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$expected" $(MURPHI_BUILD)/$$name.$$switch.log; then \
	    echo "model: counterexample found as expected"; \
	  else \
	    echo "model: $$name with $$switch false gave no counterexample (exit $$status)"; \
	    exit 1; \
	  fi; \
	done
	@echo "model: every counterexample reproduced"
