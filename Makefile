# Pienza-PE: every result is rebuilt from committed files.

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

LEVELS := pe_tile pe_array

.PHONY: all ci bench lock model model-check route-arm-proof synth place check early signoff clean

all: place

# CHECKS RUN ON EVERY LANDING
ci: lock model-check bench flow-ci

lock:
	signoff lock

# Function checks of both levels, side by side; an item on the pending lists leaves the verdict
# OPEN.
bench:
	@mkdir -p $(BUILD_DIR)/ci
	@for level in $(LEVELS); do \
	  ( signoff run signoff/$$level.toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD_DIR)/ci/$$level \
	      > $(BUILD_DIR)/ci/$$level.log 2>&1; echo $$? > $(BUILD_DIR)/ci/$$level.status ) & \
	done; wait; \
	status=0; for level in $(LEVELS); do \
	  tail -25 $(BUILD_DIR)/ci/$$level.log; \
	  [ "$$(cat $(BUILD_DIR)/ci/$$level.status 2>/dev/null)" = 0 ] || status=1; \
	done; exit $$status

CI_CHECKS ?= lock,design,bench,mutants,coverage

# REFERENCE MODEL AGAINST THE HOST'S IEEE ARITHMETIC
model-check:
	@mkdir -p $(BUILD_DIR)/model
	$(SIM_CMD) model/pe_model_pkg.sv model/pe_model_check.sv model/fp_reference.c $(SIM_TOP) pe_model_check \
	  > $(BUILD_DIR)/model/model_check.log 2>&1 || { tail -20 $(BUILD_DIR)/model/model_check.log; exit 1; }
	@tail -1 $(BUILD_DIR)/model/model_check.log

# LINK PROTOCOL MODELS (outside CI; needs the rumur package)
MODELS := link_messages router_pipeline

# Deadlock detection is off because the pipeline model's finished state repeats itself; the
# models' liveness properties check for deadlock instead.
model:
	mkdir -p $(BUILD_DIR)/model
	for m in $(MODELS); do \
	  rumur --deadlock-detection off --threads 4 --pack-state off --output $(BUILD_DIR)/model/$$m.c formal/$$m.m && \
	  cc -O2 -mcx16 -o $(BUILD_DIR)/model/$$m $(BUILD_DIR)/model/$$m.c -lpthread && \
	  $(BUILD_DIR)/model/$$m > $(BUILD_DIR)/model/$$m.log 2>&1; status=$$?; \
	  grep -E "states, |No error|error\(s\) found" $(BUILD_DIR)/model/$$m.log; \
	  [ $$status -eq 0 ] || { tail -40 $(BUILD_DIR)/model/$$m.log; exit 1; }; \
	done

# BROADCAST TREE BRANCH AT THE EAST INPUT (outside CI; needs yosys)
# The branch for rows other than row 3 cannot be reached from the east input, which a surviving
# mutant at (6,3) rests on. The north input, where the branch is used, must show a difference.
route-arm-proof:
	sh formal/route_tree_arm.sh 1 $(BUILD_DIR)/formal/route_arm
	sh formal/route_tree_arm.sh 0 $(BUILD_DIR)/formal/route_arm; [ $$? -eq 1 ]

# LAYOUT
synth: synth-pe_tile synth-pe_array
place: place-pe_tile place-pe_array
check: check-pe_tile check-pe_array
early: early-pe_tile early-pe_array

clean:
	rm -rf $(BUILD_DIR)/*

# README PICTURES
# The top's floorplan from its GDS: the L, the tiles, and the top's own cells in the strip, the ring
# and the channel rows.
doc/images/pe_array_floorplan.png: $(ARRAY_DIR)/6_final.gds flow/common/floorplan_picture.py
	GDS=$< PNG=$@ WIDTH=600 $(KLAYOUT_PYTHON) flow/common/floorplan_picture.py

# The routed top from its GDS, M6 to M9 only, where the tiles' supply pins, the top's grid and the
# L show and the wires do not.
doc/images/pe_array_routed.png: $(ARRAY_DIR)/6_final.gds flow/common/gds_picture.py
	GDS=$< PNG=$@ WIDTH=600 LAYERS="60 70 80 90" $(KLAYOUT_PYTHON) flow/common/gds_picture.py

# The routed tile from its GDS, M4 to M6: the signal wiring over the four engines and the M6 straps.
doc/images/pe_tile_routed.png: $(TILE_DIR)/6_final.gds flow/common/gds_picture.py
	GDS=$< PNG=$@ WIDTH=600 LAYERS="40 50 60" $(KLAYOUT_PYTHON) flow/common/gds_picture.py

# The top's clock tree from its DEF, clock nets and tile outlines only, at 0.8 um a pixel.
doc/images/pe_array_clock.png: $(ARRAY_DIR)/6_final.def flow/common/clock_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ RESOLUTION=0.8 BLOCK_LEFS=$(TILE_DIR)/views/pe_tile.lef \
	  openroad -no_splash -exit flow/common/clock_picture.tcl > $(ARRAY_DIR)/logs/readme_clock_picture.log 2>&1

# Drawn at 0.3 um a pixel, where the placer's regions show and single cells do not.
doc/images/pe_tile_placed.png: $(TILE_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TILE_DIR)/3_place.def PNG=$@ RESOLUTION=0.3 \
	  openroad -no_splash -exit flow/common/picture.tcl > $(TILE_DIR)/logs/readme_picture.log 2>&1
