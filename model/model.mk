PROJECT_DIR ?= $(CURDIR)
MODEL_BUILD ?= $(PROJECT_DIR)/build/model
PYTHON ?= python3
RUMUR ?= rumur
RUMUR_FLAGS ?= --threads 2 --deadlock-detection stuck --set-capacity 1073741824
MODEL_CFLAGS ?= -O2 -mcx16

MURPHI_MODELS := rtx_messages window_pipeline

.PHONY: model cases
.PRECIOUS: $(MODEL_BUILD)/%.c

# MURPHI MODELS

$(MODEL_BUILD)/%.c: $(PROJECT_DIR)/model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.check: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.check)
	@for name in $(MURPHI_MODELS); do \
	  echo "model $$name"; \
	  if ! $(MODEL_BUILD)/$$name.check > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v -e "states explored" -e "liveness constraints proved" $(MODEL_BUILD)/$$name.log | tail -n 60; \
	    echo "model $$name FAILED (log in $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  grep -e 'cover "' -e 'states, ' $(MODEL_BUILD)/$$name.log; \
	done

# VECTORS

cases:
	$(PYTHON) $(PROJECT_DIR)/model/mrtx_model.py --self-test
	$(PYTHON) $(PROJECT_DIR)/model/make_cases.py --output $(PROJECT_DIR)/tests/cases
