# PROJECT'S OWN CHECKS
# Targets that the sign-off command does not measure. Each check prints PASS or FAIL with its key and
# figures (NOTE for a figure without a limit), and fails on a miss or on a missing input.
CHECKS_DIR := $(BUILD_DIR)/checks
CHECKS_TILE_DIR ?= $(TILE_DIR)
CHECKS_ARRAY_DIR ?= $(ARRAY_DIR)

OWN_CHECKS := own-scan-pe_tile own-scan-pe_array own-reset-x own-layout-pe_tile own-layout-pe_array \
              own-clock-pe_tile own-clock-pe_array own-ir-pe_tile own-ir-pe_array own-flat-timing

.PHONY: own-checks $(OWN_CHECKS)

# DATABASES
# The routed views of each level. OWN_ALLOW_PLACED=1 lets the checks run on the placed views while
# routing is not done; every result line names the file it read.
TILE_ROUTED_DB ?= $(CHECKS_TILE_DIR)/6_final.odb
TILE_ROUTED_NETLIST ?= $(CHECKS_TILE_DIR)/6_final.v
TILE_ROUTED_SPEF_SS ?= $(CHECKS_TILE_DIR)/6_final_SS.spef
TILE_ROUTED_SPEF_FF ?= $(CHECKS_TILE_DIR)/6_final_FF.spef
ARRAY_ROUTED_DB ?= $(CHECKS_ARRAY_DIR)/6_final.odb
ARRAY_ROUTED_NETLIST ?= $(CHECKS_ARRAY_DIR)/6_final.v
ARRAY_ROUTED_SPEF_SS ?= $(CHECKS_ARRAY_DIR)/6_final_SS.spef
ARRAY_ROUTED_SPEF_FF ?= $(CHECKS_ARRAY_DIR)/6_final_FF.spef
TILE_PLACED_DB ?= $(CHECKS_TILE_DIR)/3_place.odb
TILE_PLACED_NETLIST ?= $(CHECKS_TILE_DIR)/3_place.v
ARRAY_PLACED_DB ?= $(CHECKS_ARRAY_DIR)/3_place.odb
ARRAY_PLACED_NETLIST ?= $(CHECKS_ARRAY_DIR)/3_place.v
OWN_ALLOW_PLACED ?=

# The routed file where it exists, else the placed one if allowed, else the routed name, which fails.
own_pick = $(if $(wildcard $(1)),$(1),$(if $(OWN_ALLOW_PLACED),$(2),$(1)))
own_routed = $(if $(wildcard $(1)),1,)
TILE_DB = $(call own_pick,$(TILE_ROUTED_DB),$(TILE_PLACED_DB))
TILE_NETLIST = $(call own_pick,$(TILE_ROUTED_NETLIST),$(TILE_PLACED_NETLIST))
ARRAY_DB = $(call own_pick,$(ARRAY_ROUTED_DB),$(ARRAY_PLACED_DB))
ARRAY_NETLIST = $(call own_pick,$(ARRAY_ROUTED_NETLIST),$(ARRAY_PLACED_NETLIST))
OWN_TILE_VIEWS = BLOCK_LEFS=$(CHECKS_TILE_DIR)/views/pe_tile.lef BLOCK_LIBS_SS=$(CHECKS_TILE_DIR)/views/pe_tile_SS.lib \
  BLOCK_LIBS_TT=$(CHECKS_TILE_DIR)/views/pe_tile_TT.lib BLOCK_LIBS_FF=$(CHECKS_TILE_DIR)/views/pe_tile_FF.lib

# Runs a check's command into its log, then turns the log into result lines.
# $(1) key, $(2) command, $(3) the bench's verdict word and $(4) the files it ran on, if a bench
define own_check
	@mkdir -p $(CHECKS_DIR)/logs $(CHECKS_DIR)/results
	@echo "run: $(1)"
	@( $(2) ) > $(CHECKS_DIR)/logs/$(1).log 2>&1; \
	  sh scripts/check_result.sh $(1) $$? $(CHECKS_DIR)/logs/$(1).log $(CHECKS_DIR)/results/$(1).txt "$(3)" "$(4)"
endef

# CELL MODELS
# The kit's models under every threshold flavour, a run-time copy outside the repository.
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v
$(CELL_MODELS): scripts/cell_models.sh
	sh scripts/cell_models.sh $@

# SCAN SHIFT
# A pattern through every chain of the stitched netlist, in shift mode at 100 MHz, with the kit's cell
# models and no delays. Chain lengths and inversions come from the chain order files. The tile's
# chains are first traced in the routed layout, through its hold buffers, and held to the order of the
# clock tree's leaves.
TILE_ROUTED_DEF ?= $(CHECKS_TILE_DIR)/6_final.def
own-scan-pe_tile: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_pe_tile
	$(call own_check,own_scan_pe_tile,\
	  LEVEL=pe_tile STAGE=routed DEF=$(TILE_ROUTED_DEF) RESULTS_DIR=$(CHECKS_TILE_DIR) $(PNR_CMD) scripts/check_floorplan.tcl && \
	  tclsh scripts/scan_chain_list.tcl pe_tile $(CHECKS_TILE_DIR)/scan_chains_tree.tsv "" $(CHECKS_DIR)/scan_pe_tile/chains.txt && \
	  { test -r $(TILE_NETLIST) || { echo "no netlist $(TILE_NETLIST)"; exit 1; }; } && \
	  $(SIM_CMD) $(CELL_MODELS) $(TILE_NETLIST) tb/pe_scan_shift_tb.sv $(SIM_TOP) pe_scan_shift_tb $(SIM_GATE_FLAGS) \
	    +chains=$(CHECKS_DIR)/scan_pe_tile/chains.txt,SCAN SHIFT,$(TILE_NETLIST))

own-scan-pe_array: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_pe_array
	$(call own_check,own_scan_pe_array,\
	  tclsh scripts/scan_chain_list.tcl pe_array $(CHECKS_TILE_DIR)/scan_chains_tree.tsv $(CHECKS_ARRAY_DIR)/scan_chains.tsv \
	    $(CHECKS_DIR)/scan_pe_array/chains.txt && \
	  for file in $(TILE_NETLIST) $(ARRAY_NETLIST); do test -r $$file || { echo "no netlist $$file"; exit 1; }; done && \
	  $(SIM_CMD) $(CELL_MODELS) $(TILE_NETLIST) $(ARRAY_NETLIST) tb/pe_scan_shift_tb.sv $(SIM_TOP) pe_scan_shift_tb -DPE_ARRAY \
	    $(SIM_GATE_FLAGS) +chains=$(CHECKS_DIR)/scan_pe_array/chains.txt,SCAN SHIFT,$(ARRAY_NETLIST) and $(TILE_NETLIST))

# RESET IN FOUR STATES
# The RTL of both levels from unknown state: every control output known from the first cycle after
# reset. RESET_RTL may name a changed copy of the RTL.
RESET_RTL ?= $(RTL_FILES)
own-reset-x: $(CELL_MODELS)
	$(call own_check,own_reset_x,\
	  $(SIM_CMD) $(SIM_LIBRARY) $(CELL_MODELS) $(RESET_RTL) tb/pe_reset_x_tb.sv $(SIM_TOP) pe_reset_x_tb $(SIM_GATE_FLAGS),RESET X,RTL)

# FLOORPLAN AND LAYOUT FIGURES
own-layout-pe_tile:
	@mkdir -p $(CHECKS_DIR)/layout
	$(call own_check,own_layout_pe_tile,\
	  LEVEL=pe_tile STAGE=start DB=$(CHECKS_TILE_DIR)/2_floorplan.odb $(PNR_CMD) scripts/layout_checks.tcl; \
	  start=$$?; \
	  LEVEL=pe_tile STAGE=$(TILE_DB) DB=$(TILE_DB) SLICES=$(CHECKS_TILE_DIR)/slices.tsv \
	    TILE_FIGURES=$(CHECKS_DIR)/layout/pe_tile_slvt.txt $(PNR_CMD) scripts/layout_checks.tcl && exit $$start)

# Needs the tile's figures, which own-layout-pe_tile writes.
own-layout-pe_array:
	$(call own_check,own_layout_pe_array,\
	  LEVEL=pe_array STAGE=$(ARRAY_DB) DB=$(ARRAY_DB) $(OWN_TILE_VIEWS) \
	    TILE_FIGURES=$(CHECKS_DIR)/layout/pe_tile_slvt.txt $(PNR_CMD) scripts/layout_checks.tcl)

# CLOCK ARRIVALS
# At the slow corner, with extracted parasitics once routed and placement estimates before.
own-clock-pe_tile:
	$(call own_check,own_clock_pe_tile,\
	  LEVEL=pe_tile STAGE=$(TILE_DB) DB=$(TILE_DB) SDC_FUNC=$(TILE_SDC_FUNC) \
	    SPEF=$(if $(call own_routed,$(TILE_ROUTED_DB)),$(TILE_ROUTED_SPEF_SS)) $(PNR_CMD) scripts/clock_checks.tcl)

# The top's tile clock pins at both corners, since cell and wire delay scale apart between them.
own-clock-pe_array:
	$(call own_check,own_clock_pe_array,\
	  LEVEL=pe_array STAGE=$(ARRAY_DB) DB=$(ARRAY_DB) SDC_FUNC=$(ARRAY_SDC_FUNC) $(OWN_TILE_VIEWS) \
	    SPEF=$(if $(call own_routed,$(ARRAY_ROUTED_DB)),$(ARRAY_ROUTED_SPEF_SS)) $(PNR_CMD) scripts/clock_checks.tcl; \
	  status=$$?; \
	  LEVEL=pe_array STAGE=$(ARRAY_DB) DB=$(ARRAY_DB) SDC_FUNC=$(ARRAY_SDC_FUNC) $(OWN_TILE_VIEWS) LIB_CORNER=FF \
	    SPEF=$(if $(call own_routed,$(ARRAY_ROUTED_DB)),$(ARRAY_ROUTED_SPEF_FF)) $(PNR_CMD) scripts/clock_checks.tcl || status=1; \
	  exit $$status)

# STATIC IR DROP
# Typical corner, as sign-off's power check. Without a workload every net toggles IR_ACTIVITY times a
# cycle. The top takes each tile's power from the tile's own run and is fed at the power bumps.
IR_ACTIVITY ?= 0.2
IR_BUMP_SIZE ?= 16
own-ir-pe_tile:
	@mkdir -p $(CHECKS_DIR)/ir
	$(call own_check,own_ir_pe_tile,\
	  LEVEL=pe_tile STAGE=$(TILE_DB) DB=$(TILE_DB) LIB_CORNER=TT SDC_FUNC=$(TILE_SDC_FUNC) \
	    SPEF=$(if $(call own_routed,$(TILE_ROUTED_DB)),$(TILE_ROUTED_SPEF_SS)) WORK_DIR=$(CHECKS_DIR)/ir \
	    ACTIVITY=$(IR_ACTIVITY) $(PNR_CMD) scripts/ir_drop.tcl)

# Needs the tile's power, which own-ir-pe_tile writes.
own-ir-pe_array:
	$(call own_check,own_ir_pe_array,\
	  LEVEL=pe_array STAGE=$(ARRAY_DB) DB=$(ARRAY_DB) LIB_CORNER=TT SDC_FUNC=$(ARRAY_SDC_FUNC) \
	    $(OWN_TILE_VIEWS) SPEF=$(if $(call own_routed,$(ARRAY_ROUTED_DB)),$(ARRAY_ROUTED_SPEF_SS)) \
	    WORK_DIR=$(CHECKS_DIR)/ir ACTIVITY=$(IR_ACTIVITY) TILE_POWER=$(CHECKS_DIR)/ir/tile_power.txt \
	    BUMPS=$(CHECKS_ARRAY_DIR)/bumps.tsv BUMP_SIZE=$(IR_BUMP_SIZE) $(PNR_CMD) scripts/ir_drop.tcl)

# FLAT TIMING ACROSS THE HIERARCHY
# Both netlists, each tile instance with its own parasitics, in both modes at SS and FF. Before
# routing the parasitics are estimated from each level's placement and the clocks are ideal.
FLAT_ROUTED = $(and $(call own_routed,$(TILE_ROUTED_DB)),$(call own_routed,$(ARRAY_ROUTED_DB)))
own-flat-timing:
	$(call own_check,own_flat_timing,\
	  PNR_CMD="$(PNR_CMD)" OUT_DIR=$(CHECKS_DIR)/flat ROUTED=$(if $(FLAT_ROUTED),1,0) \
	    TILE_DB=$(TILE_DB) ARRAY_DB=$(ARRAY_DB) $(OWN_TILE_VIEWS) TILE_NETLIST=$(TILE_NETLIST) ARRAY_NETLIST=$(ARRAY_NETLIST) \
	    TILE_SPEF_SS=$(TILE_ROUTED_SPEF_SS) TILE_SPEF_FF=$(TILE_ROUTED_SPEF_FF) \
	    ARRAY_SPEF_SS=$(ARRAY_ROUTED_SPEF_SS) ARRAY_SPEF_FF=$(ARRAY_ROUTED_SPEF_FF) \
	    STAGE="$(ARRAY_NETLIST) and $(TILE_NETLIST)" \
	    PARASITICS="$(if $(FLAT_ROUTED),extracted parasitics,placement estimates)" sh scripts/flat_timing.sh)

# ALL OWN CHECKS
# Every check runs, one after another, and the summary has a line per result.
own-checks:
	@mkdir -p $(CHECKS_DIR)/results
	@rm -f $(CHECKS_DIR)/results/*.txt $(CHECKS_DIR)/layout/pe_tile_slvt.txt $(CHECKS_DIR)/ir/tile_power.txt
	@status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check > $(CHECKS_DIR)/$$check.make.log 2>&1 || status=1; \
	done; \
	echo "own checks:"; \
	for check in $(OWN_CHECKS); do \
	  key=$$(echo $$check | tr '-' '_'); \
	  if [ -s $(CHECKS_DIR)/results/$$key.txt ]; then cat $(CHECKS_DIR)/results/$$key.txt; \
	  else echo "FAIL  $$key  no result, see $(CHECKS_DIR)/$$check.make.log"; status=1; fi; \
	done; \
	exit $$status

# RESET EDGES WITH PROBES (outside CI)
# The array bench's reset_edges run, built with probes on the request FIFO's push as well. The
# sign-off command's bench may not look inside the design, so it runs without them.
PROBES_DIR := $(CHECKS_DIR)/probes
.PHONY: bench-probes
bench-probes: $(CELL_MODELS)
	@mkdir -p $(PROBES_DIR)
	@$(SIM_CMD) $(SIM_TIMESCALE) $(SIM_LIBRARY) $(CELL_MODELS) $(RTL_FILES) \
	  model/pe_model_pkg.sv tb/pe_array_tb.sv $(SIM_INCLUDE) tb $(SIM_TOP) pe_array_tb \
	  $(SIM_DEFINE)PE_ARRAY_TB_PROBES +test=reset_edges > $(PROBES_DIR)/reset_edges.log 2>&1; \
	  status=$$?; grep -E "^reset_edges|^BENCH" $(PROBES_DIR)/reset_edges.log | tail -5; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(PROBES_DIR)/reset_edges.log

# TILE CLOCK CHAINS
# Not a check: tries every candidate delay chain ahead of each tile's leaf buffer on the routed top,
# one corner a session, and prints a table for flow/pe_array/cts.tcl that keeps both corners' spreads
# between the tile clock pins smallest.
CHAINS_DIR := $(CHECKS_DIR)/chains
.PHONY: tile-clock-chains
tile-clock-chains:
	@mkdir -p $(CHAINS_DIR)
	@status=0; \
	for corner in SS FF; do \
	  spef=$(CHECKS_ARRAY_DIR)/6_final_$$corner.spef; \
	  ( DB=$(ARRAY_ROUTED_DB) SDC_FUNC=$(ARRAY_SDC_FUNC) SPEF=$$spef LIB_CORNER=$$corner $(OWN_TILE_VIEWS) \
	      $(PNR_CMD) scripts/tile_clock_chains.tcl > $(CHAINS_DIR)/$$corner.log 2>&1 ) & \
	done; \
	wait; \
	for corner in SS FF; do grep -q "^CORNER $$corner" $(CHAINS_DIR)/$$corner.log || { tail -20 $(CHAINS_DIR)/$$corner.log; status=1; }; done; \
	[ $$status -eq 0 ] && python3 scripts/tile_clock_chains.py $(CHAINS_DIR)/SS.log $(CHAINS_DIR)/FF.log

# HAND-OFF VIEWS READ BACK
# The views in build/views, each read as chip integration reads it: pins of the LEF against the
# GDS, the routed netlists against the RTL, and every net of each SPEF annotated. Every part runs
# even when an earlier one fails, and the target fails if any did.
VIEWS_CHECK_DIR := $(CHECKS_DIR)/views
VIEWS_CHECKS := views-pins-pe_tile views-pins-pe_array views-equiv-pe_tile views-equiv-pe_array \
                views-spef-pe_tile views-spef-pe_array

.PHONY: views-check views-timing $(VIEWS_CHECKS)

views-check:
	@mkdir -p $(CHECKS_DIR)/results
	@status=0; for check in $(VIEWS_CHECKS); do \
	  key=$$(echo $$check | tr '-' '_'); rm -f $(CHECKS_DIR)/results/$$key.txt; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check > $(CHECKS_DIR)/$$check.make.log 2>&1 || status=1; \
	done; \
	echo "views checks:"; \
	for check in $(VIEWS_CHECKS); do \
	  key=$$(echo $$check | tr '-' '_'); \
	  if [ -s $(CHECKS_DIR)/results/$$key.txt ]; then cat $(CHECKS_DIR)/results/$$key.txt; \
	  else echo "FAIL  $$key  no result, see $(CHECKS_DIR)/$$check.make.log"; status=1; fi; \
	done; \
	exit $$status

# PINS
# Name, layer and rectangle of every pin shape in the LEF against the pin shapes and labels of the
# GDS cell of the same name.
views-pins-pe_tile:
	$(call own_check,views_pins_pe_tile,\
	  $(KLAYOUT_PYTHON) scripts/pin_views.py views_pins_pe_tile $(VIEWS_DIR)/pe_tile.lef $(VIEWS_DIR)/pe_tile.gds)

views-pins-pe_array:
	$(call own_check,views_pins_pe_array,\
	  $(KLAYOUT_PYTHON) scripts/pin_views.py views_pins_pe_array $(VIEWS_DIR)/pe_array.lef $(VIEWS_DIR)/pe_array.gds)

# ROUTED NETLISTS AGAINST THE RTL
# The proofs of equiv-routed-pe_tile and equiv-pe_array.
# A failed proof stops make ahead of the result line, so views-check reports no result for it.
views-equiv-pe_tile: equiv-routed-pe_tile
	$(call own_check,views_equiv_pe_tile,\
	  echo "PASS  views_equiv_pe_tile  routed netlist equal to the RTL ($(TILE_DIR)/6_final.odb)")

views-equiv-pe_array: equiv-pe_array
	$(call own_check,views_equiv_pe_array,\
	  echo "PASS  views_equiv_pe_array  routed netlist equal to the RTL with the tiles as boxes ($(ARRAY_DIR)/6_final.odb)")

# PARASITICS
# Read in OpenROAD as the chip's timer reads them: the router's timer also finds a net whose name
# differs by its pins, which hides a renamed net.
SPEF_READER = openroad -exit -no_splash -threads $(THREADS)

views-spef-pe_tile:
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(call own_check,views_spef_pe_tile,\
	  status=0; for corner in SS FF; do \
	    KEY=views_spef_pe_tile_$$corner TOP=pe_tile LIB_CORNER=$$corner NETLIST=$(VIEWS_DIR)/pe_tile.v \
	      SPEF=$(VIEWS_DIR)/pe_tile_$$corner.spef REPORT=$(VIEWS_CHECK_DIR)/pe_tile_$$corner.annotation \
	      $(SPEF_READER) scripts/spef_annotation.tcl || status=1; \
	  done; exit $$status)

views-spef-pe_array:
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(call own_check,views_spef_pe_array,\
	  status=0; for corner in SS FF; do \
	    KEY=views_spef_pe_array_$$corner TOP=pe_array LIB_CORNER=$$corner NETLIST=$(VIEWS_DIR)/pe_array.v \
	      SPEF=$(VIEWS_DIR)/pe_array_$$corner.spef REPORT=$(VIEWS_CHECK_DIR)/pe_array_$$corner.annotation \
	      BLOCK_LEFS=$(VIEWS_DIR)/pe_tile.lef BLOCK_LIBS=$(VIEWS_DIR)/pe_tile_$$corner.lib \
	      $(SPEF_READER) scripts/spef_annotation.tcl || status=1; \
	  done; exit $$status)

# TILE TIMING MODEL AGAINST FLAT TIMING
# The top with the tile's Liberty against both netlists with every tile's parasitics, in
# functional mode: setup at SS, hold at SS and FF. Each method also times the worst paths that the
# other found, and the check fails where the model meets a path that flat timing misses.
views-timing:
	@mkdir -p $(VIEWS_CHECK_DIR)/timing
	$(call own_check,views_timing,\
	  PNR_CMD="$(PNR_CMD)" OUT_DIR=$(VIEWS_CHECK_DIR)/timing SDC=$(ARRAY_SDC_FUNC) VIEWS_DIR=$(VIEWS_DIR) \
	    sh scripts/boundary_timing.sh)

# SEEDED FAULTS
# Not part of CI. Each patch of SEEDED_LIST puts a fault of the design review back into a copy of
# the RTL, and one of the bench runs named beside it must fail first with the given line. The
# copy gets only those runs, so that the sign-off command's bench check stays short.
SEEDED_LIST ?= tests/cases/seeded/faults.tsv
SEEDED_DIR := $(BUILD_DIR)/seeded
SEEDED_COPY := designs signoff rtl tb model tests doc constraints flow

.PHONY: seeded-faults
seeded-faults:
	@mkdir -p $(SEEDED_DIR)
	@list=$$(realpath $(SEEDED_LIST)) && patches=$$(dirname $$list) && \
	grep -v '^#' $$list | { status=0; while IFS='	' read -r fault runs line; do \
	  [ -n "$$fault" ] || continue; \
	  copy=$(SEEDED_DIR)/$$fault; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -r $(SEEDED_COPY) $$copy/; \
	  if ! patch -s -d $$copy -p1 < $$patches/$$fault.patch; then \
	    echo "FAIL  $$fault  the patch does not apply"; status=1; continue; \
	  fi; \
	  python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	    design["bench"]["plusargs"] = ["+test=" + run for run in sys.argv[2].split(",")]; \
	    json.dump(design, open(path, "w"), indent=2)' $$copy/designs/pe_array.json $$runs; \
	  ( cd $$copy && signoff run signoff/pe_array.toml --only design,bench -j $(THREADS) --out $$copy/run \
	      > $$copy/signoff.log 2>&1 ); \
	  verdict=$$(tail -1 $$copy/signoff.log); \
	  found=""; \
	  for run in $$(echo $$runs | tr ',' ' '); do \
	    first=$$(grep -m1 'BENCH FAIL' $$copy/run/bench/run.test=$$run.log 2>/dev/null); \
	    case "$$first" in *"$$line"*) found="$$run: $$first";; esac; \
	  done; \
	  if echo "$$verdict" | grep -q '^SIGNOFF FAIL' && [ -n "$$found" ]; then \
	    echo "PASS  $$fault  $$found"; \
	  else \
	    echo "FAIL  $$fault  no run of $$runs failed first with '$$line' ($$verdict), see $$copy/signoff.log"; \
	    status=1; \
	  fi; \
	done; exit $$status; }

# TILE POWER BY GROUP
# Not a check: the tile's workload power at TT by group (clock network, registers, logic by unit,
# hold and repair cells, leakage by threshold flavour), from the power folder of a sign-off run of
# the tile (POWER_RUN) and the routed DEF. A second evaluation of the same inputs, with every
# register pin but the clock still, gives the registers' clock-pin energy. The table's total is
# the sum of the sign-off run's own per-instance figures.
POWER_RUN ?= $(BUILD_DIR)/signoff/pe_tile
POWER_DIR := $(CHECKS_DIR)/power
.PHONY: power-table
power-table:
	@mkdir -p $(POWER_DIR)
	cd $(POWER_DIR) && SIGNOFF_POWER_DIR=$(abspath $(POWER_RUN))/power DB=$(abspath $(POWER_RUN))/layout/final.odb \
	  LIBS="$(LIBS_TT)" OUTPUT=$(abspath $(POWER_DIR))/clock_only.tsv \
	  openroad -no_splash -no_init -threads 1 -exit $(abspath scripts/power_groups.tcl) > clock_only.log 2>&1 \
	  || { tail -5 $(POWER_DIR)/clock_only.log; exit 1; }
	python3 scripts/power_table.py $(POWER_RUN)/power/instances.tsv $(POWER_DIR)/clock_only.tsv \
	  $(TILE_DIR)/6_final.def --report $(POWER_RUN)/report.json > $(POWER_DIR)/table.txt \
	  || { cat $(POWER_DIR)/table.txt; exit 1; }
	@cat $(POWER_DIR)/table.txt

# TILE INPUT HOLD BUDGET
# Not a check: the worst offset of each kind of driver of a tile input on the routed top, at SS and
# at FF, against which the tile's minimum input delay is chosen (doc/spec.rst, Tile ports and
# budgets).
BUDGET_DIR := $(CHECKS_DIR)/budget
.PHONY: tile-input-budget
tile-input-budget:
	@mkdir -p $(BUDGET_DIR)
	@status=0; for corner in SS FF; do \
	  DB=$(ARRAY_ROUTED_DB) SDC_FUNC=$(ARRAY_SDC_FUNC) SPEF=$(CHECKS_ARRAY_DIR)/6_final_$$corner.spef LIB_CORNER=$$corner \
	    TILE_REPORT=$(CHECKS_TILE_DIR)/final.txt $(OWN_TILE_VIEWS) $(PNR_CMD) scripts/tile_input_budget.tcl \
	    > $(BUDGET_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E "^(CORNER|DRIVER|FAIL)" $(BUDGET_DIR)/$$corner.log || status=1; \
	done; exit $$status

# TILE HOLD CELLS BY CAUSE
# Not a check: the routed tile's hold cells counted by the cause of the path that each pads
# (scripts/hold_cells.tcl), at FF.
.PHONY: tile-hold-cells
tile-hold-cells:
	@mkdir -p $(CHECKS_DIR)
	@DB=$(TILE_ROUTED_DB) SPEF=$(TILE_ROUTED_SPEF_FF) SDC_FUNC=$(TILE_SDC_FUNC) LIB_CORNER=FF \
	  $(PNR_CMD) scripts/hold_cells.tcl > $(CHECKS_DIR)/hold_cells.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/hold_cells.log; exit 1; }
	@grep "^HOLD_CELLS" $(CHECKS_DIR)/hold_cells.log

# CELLS KEPT AT LVT FOR FLAT TIMING
# Not a check: adds to flow/pe_tile/vt_keep.txt the RVT cells on setup paths inside a tile that
# flat timing at SS reads below FLAT_KEEP_MARGIN ps (scripts/flat_vt_keep.tcl). The tile is then
# built again from its threshold swap.
FLAT_KEEP_MARGIN ?= 10
.PHONY: flat-vt-keep
flat-vt-keep:
	@mkdir -p $(CHECKS_DIR)
	@MARGIN=$(FLAT_KEEP_MARGIN) OUTPUT=flow/pe_tile/vt_keep.txt TILE_NETLIST=$(TILE_ROUTED_NETLIST) \
	  ARRAY_NETLIST=$(ARRAY_ROUTED_NETLIST) TILE_SPEF=$(TILE_ROUTED_SPEF_SS) ARRAY_SPEF=$(ARRAY_ROUTED_SPEF_SS) \
	  $(PNR_CMD) scripts/flat_vt_keep.tcl > $(CHECKS_DIR)/flat_vt_keep.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/flat_vt_keep.log; exit 1; }
	@grep "^FLAT_KEEP" $(CHECKS_DIR)/flat_vt_keep.log
