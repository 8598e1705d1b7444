# Pienza-PE: every result is rebuilt from committed files.

include tools/tools.mk
include flow/flow.mk

LEVELS := pe_tile pe_array

.PHONY: all ci bench lock model synth place check early signoff clean

all: place

# CHECKS RUN ON EVERY LANDING
ci: lock bench flow-ci

lock:
	signoff lock

# Function checks of both levels; an item on the pending lists leaves the verdict OPEN.
bench:
	@mkdir -p $(BUILD_DIR)/ci
	@status=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) --out $(BUILD_DIR)/ci/$$level \
	    > $(BUILD_DIR)/ci/$$level.log 2>&1 || status=1; \
	  tail -25 $(BUILD_DIR)/ci/$$level.log; \
	done; exit $$status

CI_CHECKS ?= lock,design,bench

# LINK PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C formal

# LAYOUT
synth: synth-pe_tile synth-pe_array
place: place-pe_tile place-pe_array
check: check-pe_tile check-pe_array
early: early-pe_tile early-pe_array

clean:
	rm -rf $(BUILD_DIR)/*
