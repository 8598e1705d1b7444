# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VTS := LVT SLVT
VT_TAG_LVT := L
VT_TAG_SLVT := SL
SC_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
kit_libs = $(foreach vt,$(VTS),\
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
# RVT only for the instantiated clock gate and the port drivers that the constraints name.
rvt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
LAYOUT_LIBS_SS := $(call kit_libs,SS) $(call rvt_libs,SS)
LAYOUT_LIBS_TT := $(call kit_libs,TT) $(call rvt_libs,TT)
LAYOUT_LIBS_FF := $(call kit_libs,FF) $(call rvt_libs,FF)
# The tile's threshold swap after routing also places RVT logic cells, so it and every later step
# (reports, views, checks, proofs) read their libraries too. Synthesis and the layout stages up to
# the ECO read the set above, since the placer's results move with the libraries that it reads,
# even those that it may not use.
rvt_logic_libs = $(LIB_DIR)/asap7sc7p5t_AO_RVT_$(1)_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_RVT_$(1)_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_$(1)_nldm_211120.lib.gz
LIBS_SS := $(LAYOUT_LIBS_SS) $(call rvt_logic_libs,SS)
LIBS_TT := $(LAYOUT_LIBS_TT) $(call rvt_logic_libs,TT)
LIBS_FF := $(LAYOUT_LIBS_FF) $(call rvt_logic_libs,FF)
LAYOUT_ENV = LIBS_SS="$(LAYOUT_LIBS_SS)" LIBS_TT="$(LAYOUT_LIBS_TT)" LIBS_FF="$(LAYOUT_LIBS_FF)"

# Cell layouts for the GDS merge, one file for each threshold flavour that the layout may use.
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON ?= python3

# CELL CHOICE
# Synthesis may use no flop without a scan twin, no latch and no RVT cell. Placement and repair
# keep to the same cells and may also size the scan flops.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R

export PLATFORM_DIR TECH_LEF SC_LEFS LIBS_SS LIBS_TT LIBS_FF SYNTH_DONT_USE PNR_DONT_USE
export THREADS

# DESIGN
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/pe_*.sv))
BUILD_DIR ?= build
SIGNOFF_SDC_DIR := /opt/signoff
TILE_DIR := $(BUILD_DIR)/pe_tile
TILE_SDC_FUNC ?= constraints/pe_tile.func.sdc
TILE_SDC_SHIFT ?= constraints/pe_tile.shift.sdc
ARRAY_DIR := $(BUILD_DIR)/pe_array
ARRAY_SDC_FUNC ?= constraints/pe_array.func.sdc
ARRAY_SDC_SHIFT ?= constraints/pe_array.shift.sdc
TILE_UNITS := pe_engine pe_fu pe_router pe_opstore pe_istore pe_stream_buffer pe_mode_engine pe_sched pe_chain_node
TILE_KEEP := $(foreach unit,$(TILE_UNITS),$(if $(wildcard $(RTL_DIR)/$(unit).sv),$(unit)))
# The reset synchronisers keep their bypass mux as a cell of its own, so that scan_mode held low
# cuts the asynchronous reset from the logic behind it in the timer.
ARRAY_KEEP := pe_reset_sync

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and settings. Its rule always runs but rewrites the
# file only when the sums change, so a stage is redone only when its inputs' content changes.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

define run_logged
	@mkdir -p $(dir $(2))
	@echo "run: $(2)"
	@start=$$(date +%s); ( $(1) ) > $(2) 2>&1; status=$$?; \
	  echo "$$(( $$(date +%s) - start )) s" > $(2).time; \
	  if [ $$status -ne 0 ]; then tail -40 $(2); echo "failed: $(2) ($$status)"; exit $$status; fi
endef

# A constraint that names nothing only warns in the timer, so the stage log is searched for it.
define sdc_match_check
	@if grep -E "STA-0(36[0-9]|471)" $(1); then echo "failed: a constraint matches nothing ($(1))"; exit 1; fi
endef

FLOW_COMMON := flow/common/kit.tcl flow/common/util.tcl flow/common/parasitics.tcl flow/common/reports.tcl
TILE_FLOOR_SCRIPTS := $(FLOW_COMMON) flow/common/scan_swap.tcl \
  $(addprefix flow/pe_tile/,settings.tcl geometry.tcl floorplan.tcl pins.tcl pdn.tcl regions.tcl slices.tcl)
TILE_PLACE_SCRIPTS := $(FLOW_COMMON) flow/common/scan_stitch.tcl flow/common/stage_checks.tcl \
  $(addprefix flow/pe_tile/,settings.tcl place.tcl)

# A stage that fails leaves no result behind, so the next make redoes it.
.DELETE_ON_ERROR:

.PHONY: FORCE synth-pe_tile floorplan-pe_tile place-pe_tile power-pe_tile abstract-pe_tile equiv-pe_tile check-pe_tile early-pe_tile equiv-routed-pe_tile \
        cts-pe_tile groute-pe_tile route-pe_tile eco-pe_tile final-pe_tile gds-pe_tile \
        synth-pe_array floorplan-pe_array place-pe_array check-pe_array early-pe_array flow-ci \
        cts-pe_array groute-pe_array route-pe_array eco-pe_array final-pe_array gds-pe_array abstract-pe_array equiv-pe_array \
        views-pe_tile views-pe_array views signoff release \
        picture-pe_tile picture-pe_array
FORCE:

# PE_TILE: SYNTHESIS
$(TILE_DIR)/synth.stamp: $(RTL_FILES) $(TILE_SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk flow/flow.mk FORCE
	$(call stamp,$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_SLVT_PRICE) $(TILE_KEEP) $(LAYOUT_LIBS_SS))

$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.stamp
	$(call run_logged,SYNTH_TOP=pe_tile SYNTH_OUT=$(TILE_DIR) SYNTH_RTL="$(RTL_FILES)" \
	  SYNTH_SDC=$(TILE_SDC_FUNC) SYNTH_KEEP="$(TILE_KEEP)" SYNTH_KEEP_MODE=-ports \
	  SYNTH_LIBS="$(LAYOUT_LIBS_SS)" SYNTH_THREADS=$(THREADS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  $(SYNTH_CMD),$(TILE_DIR)/logs/1_synth.log)

synth-pe_tile: $(TILE_DIR)/synth.v

# PE_TILE: FLOORPLAN, PINS, GRID, SCAN SWAP, REGIONS, SLICES
$(TILE_DIR)/floorplan.stamp: $(TILE_DIR)/synth.v $(TILE_SDC_FUNC) $(TILE_FLOOR_SCRIPTS) $(PNR_HOOK) FORCE
	$(call stamp,$(PNR_DONT_USE) $(LAYOUT_LIBS_SS))

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/floorplan.stamp
	$(call run_logged,$(LAYOUT_ENV) FLOW_DIR=flow RESULTS_DIR=$(TILE_DIR) SDC_FUNC=$(TILE_SDC_FUNC) \
	  $(PNR_CMD) flow/pe_tile/floorplan.tcl,$(TILE_DIR)/logs/2_floorplan.log)

floorplan-pe_tile: $(TILE_DIR)/2_floorplan.odb

# PE_TILE: GLOBAL PLACEMENT, SCAN STITCH
$(TILE_DIR)/place.stamp: $(TILE_DIR)/2_floorplan.odb $(TILE_SDC_FUNC) $(TILE_SDC_SHIFT) \
                         $(TILE_PLACE_SCRIPTS) $(PNR_HOOK) $(PNR_STEPS) FORCE
	$(call stamp,$(PNR_DONT_USE) $(LAYOUT_LIBS_SS))

$(TILE_DIR)/3_place.odb: $(TILE_DIR)/place.stamp
	$(call run_logged,$(LAYOUT_ENV) FLOW_DIR=flow RESULTS_DIR=$(TILE_DIR) SDC_FUNC=$(TILE_SDC_FUNC) \
	  SDC_SHIFT=$(TILE_SDC_SHIFT) $(PNR_CMD) flow/pe_tile/place.tcl,$(TILE_DIR)/logs/3_place.log)
	$(call sdc_match_check,$(TILE_DIR)/logs/3_place.log)

place-pe_tile: $(TILE_DIR)/3_place.odb

# PE_TILE: FLOORPLAN AND SCAN CHECK
check-pe_tile: $(TILE_DIR)/2_floorplan.odb $(TILE_DIR)/3_place.odb
	$(call run_logged,LEVEL=pe_tile STAGE=floorplan DEF=$(TILE_DIR)/2_floorplan.def RESULTS_DIR=$(TILE_DIR) \
	  $(PNR_CMD) scripts/check_floorplan.tcl,$(TILE_DIR)/logs/check_floorplan.log)
	$(call run_logged,LEVEL=pe_tile STAGE=placed DEF=$(TILE_DIR)/3_place.def RESULTS_DIR=$(TILE_DIR) \
	  $(PNR_CMD) scripts/check_floorplan.tcl,$(TILE_DIR)/logs/check_placed.log)
	@grep -h -E "^(FAIL|[0-9]+ passed)" $(TILE_DIR)/logs/check_floorplan.log $(TILE_DIR)/logs/check_placed.log

# PE_TILE: EQUIVALENCE OF THE PLACED NETLIST WITH THE RTL
equiv-pe_tile: $(TILE_DIR)/3_place.odb
	$(call run_logged,FLOW_DIR=flow sh $(EQUIV_SCRIPT) pe_tile $(TILE_DIR)/synth.v $(TILE_DIR)/stages \
	  $(TILE_DIR)/3_place.odb $(TILE_DIR)/equiv $(RTL_FILES),$(TILE_DIR)/logs/5_equiv.log)

# PE_TILE: EQUIVALENCE OF THE ROUTED NETLIST WITH THE RTL
# The same two proofs on the final database, hold buffers and the restitched chains included.
equiv-routed-pe_tile: $(TILE_DIR)/6_final.odb
	$(call run_logged,FLOW_DIR=flow sh $(EQUIV_SCRIPT) pe_tile $(TILE_DIR)/synth.v $(TILE_DIR)/stages \
	  $(TILE_DIR)/6_final.odb $(TILE_DIR)/equiv_routed $(RTL_FILES),$(TILE_DIR)/logs/9_equiv.log)

# PE_TILE: EARLY SIGN-OFF ON THE PLACED LAYOUT
early-pe_tile: $(TILE_DIR)/3_place.odb
	$(call run_logged,signoff run signoff/pe_tile.toml --early $(TILE_DIR)/3_place.def,$(TILE_DIR)/logs/early.log)
	@tail -3 $(TILE_DIR)/logs/early.log

# PE_TILE: CLOCK TREE, GLOBAL ROUTE, DETAILED ROUTE, FINAL CHECKS, GDS
# Each stage starts from the database of the one before and writes its own, with its DEF.
TILE_STAGE = $(LAYOUT_ENV) FLOW_DIR=flow RESULTS_DIR=$(TILE_DIR) SDC_FUNC=$(TILE_SDC_FUNC)
TILE_LATE_STAGE = FLOW_DIR=flow RESULTS_DIR=$(TILE_DIR) SDC_FUNC=$(TILE_SDC_FUNC)
TILE_STAGE_SCRIPTS := $(FLOW_COMMON) flow/pe_tile/settings.tcl $(PNR_HOOK) $(PNR_STEPS)

$(TILE_DIR)/cts.stamp: $(TILE_DIR)/3_place.odb $(TILE_SDC_FUNC) $(TILE_STAGE_SCRIPTS) flow/pe_tile/cts.tcl \
                       flow/common/scan_stitch.tcl flow/common/clock_balance.tcl FORCE
	$(call stamp,$(PNR_DONT_USE) $(LAYOUT_LIBS_SS) $(LAYOUT_LIBS_FF))

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/cts.stamp
	$(call run_logged,$(TILE_STAGE) $(PNR_CMD) flow/pe_tile/cts.tcl,$(TILE_DIR)/logs/4_cts.log)
	$(call sdc_match_check,$(TILE_DIR)/logs/4_cts.log)

$(TILE_DIR)/groute.stamp: $(TILE_DIR)/4_cts.odb $(TILE_STAGE_SCRIPTS) flow/pe_tile/groute.tcl FORCE
	$(call stamp,$(PNR_DONT_USE))

$(TILE_DIR)/5_groute.odb: $(TILE_DIR)/groute.stamp
	$(call run_logged,$(TILE_STAGE) $(PNR_CMD) flow/pe_tile/groute.tcl,$(TILE_DIR)/logs/5_groute.log)

$(TILE_DIR)/route.stamp: $(TILE_DIR)/5_groute.odb $(TILE_STAGE_SCRIPTS) flow/pe_tile/route.tcl FORCE
	$(call stamp,$(PNR_DONT_USE))

$(TILE_DIR)/5_route.odb: $(TILE_DIR)/route.stamp
	$(call run_logged,$(TILE_STAGE) $(PNR_CMD) flow/pe_tile/route.tcl,$(TILE_DIR)/logs/5_route.log)

# ECO on the routed database: repair where extracted slack falls short, then the changed nets are
# routed again. It copies the database when nothing fails.
$(TILE_DIR)/eco.stamp: $(TILE_DIR)/5_route.odb $(TILE_STAGE_SCRIPTS) flow/pe_tile/eco.tcl flow/common/eco.tcl FORCE
	$(call stamp,$(PNR_DONT_USE))

$(TILE_DIR)/5_eco.odb: $(TILE_DIR)/eco.stamp
	$(call run_logged,$(TILE_STAGE) $(PNR_CMD) flow/pe_tile/eco.tcl,$(TILE_DIR)/logs/5_eco.log)

# Threshold swap on the routed database, by extracted slack; no wire changes.
$(TILE_DIR)/power.stamp: $(TILE_DIR)/5_eco.odb $(TILE_STAGE_SCRIPTS) flow/pe_tile/power.tcl flow/common/eco.tcl \
                         flow/common/vt_swap.tcl flow/pe_tile/vt_keep.txt FORCE
	$(call stamp,$(PNR_DONT_USE) $(LIBS_SS) $(LIBS_FF))

$(TILE_DIR)/5_power.odb: $(TILE_DIR)/power.stamp
	$(call run_logged,$(TILE_LATE_STAGE) $(PNR_CMD) flow/pe_tile/power.tcl,$(TILE_DIR)/logs/5_power.log)

$(TILE_DIR)/final.stamp: $(TILE_DIR)/5_power.odb $(TILE_STAGE_SCRIPTS) flow/pe_tile/final.tcl FORCE
	$(call stamp,$(PNR_DONT_USE) $(LIBS_SS) $(LIBS_FF))

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/final.stamp
	$(call run_logged,$(TILE_LATE_STAGE) $(PNR_CMD) flow/pe_tile/final.tcl,$(TILE_DIR)/logs/6_final.log)

$(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final_SS.spef $(TILE_DIR)/6_final_FF.spef: $(TILE_DIR)/6_final.odb ;

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.def flow/common/gds.py
	$(call run_logged,CELL_GDS="$(CELL_GDS)" $(KLAYOUT_PYTHON) flow/common/gds.py $< $@,$(TILE_DIR)/logs/6_gds.log)

cts-pe_tile: $(TILE_DIR)/4_cts.odb
groute-pe_tile: $(TILE_DIR)/5_groute.odb
route-pe_tile: $(TILE_DIR)/5_route.odb
eco-pe_tile: $(TILE_DIR)/5_eco.odb
power-pe_tile: $(TILE_DIR)/5_power.odb
final-pe_tile: $(TILE_DIR)/6_final.odb
gds-pe_tile: $(TILE_DIR)/6_final.gds

# PE_TILE: ABSTRACT AND TIMING VIEWS FOR THE TOP
# From the routed database and its parasitics, one session a corner, so that no view takes another
# corner's clock-to-output.
TILE_ABSTRACT = FLOW_DIR=flow RESULTS_DIR=$(TILE_DIR) SDC_FUNC=$(TILE_SDC_FUNC)
$(TILE_DIR)/abstract.stamp: $(TILE_DIR)/6_final.odb $(TILE_SDC_FUNC) flow/pe_tile/abstract.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))

$(TILE_DIR)/views/pe_tile.lef: $(TILE_DIR)/abstract.stamp
	$(call run_logged,$(TILE_ABSTRACT) LIB_CORNER=SS $(PNR_CMD) flow/pe_tile/abstract.tcl,$(TILE_DIR)/logs/7_abstract_SS.log)
	$(call run_logged,$(TILE_ABSTRACT) LIB_CORNER=TT $(PNR_CMD) flow/pe_tile/abstract.tcl,$(TILE_DIR)/logs/7_abstract_TT.log)
	$(call run_logged,$(TILE_ABSTRACT) LIB_CORNER=FF $(PNR_CMD) flow/pe_tile/abstract.tcl,$(TILE_DIR)/logs/7_abstract_FF.log)

$(TILE_DIR)/views/pe_tile_SS.lib $(TILE_DIR)/views/pe_tile_TT.lib $(TILE_DIR)/views/pe_tile_FF.lib: $(TILE_DIR)/views/pe_tile.lef ;

abstract-pe_tile: $(TILE_DIR)/views/pe_tile.lef

# PE_ARRAY: SYNTHESIS
# The tiles stay instances of the hardened block.
$(ARRAY_DIR)/synth.stamp: $(RTL_FILES) $(ARRAY_SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk flow/flow.mk FORCE
	$(call stamp,$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_SLVT_PRICE) $(ARRAY_KEEP) $(LAYOUT_LIBS_SS))

$(ARRAY_DIR)/synth.v: $(ARRAY_DIR)/synth.stamp
	$(call run_logged,SYNTH_TOP=pe_array SYNTH_OUT=$(ARRAY_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_BLACKBOX=pe_tile \
	  SYNTH_SDC=$(ARRAY_SDC_FUNC) SYNTH_KEEP="$(ARRAY_KEEP)" SYNTH_KEEP_MODE=-ports \
	  SYNTH_LIBS="$(LAYOUT_LIBS_SS)" SYNTH_THREADS=$(THREADS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	  $(SYNTH_CMD),$(ARRAY_DIR)/logs/1_synth.log)

synth-pe_array: $(ARRAY_DIR)/synth.v

ARRAY_BLOCKS = BLOCK_LEFS=$(TILE_DIR)/views/pe_tile.lef BLOCK_LIBS_SS=$(TILE_DIR)/views/pe_tile_SS.lib
ARRAY_BLOCK_VIEWS := $(TILE_DIR)/views/pe_tile.lef $(TILE_DIR)/views/pe_tile_SS.lib
ARRAY_FLOOR_SCRIPTS := $(FLOW_COMMON) flow/common/scan_swap.tcl \
  $(addprefix flow/pe_array/,settings.tcl geometry.tcl floorplan.tcl pins.tcl pdn.tcl)
ARRAY_PLACE_SCRIPTS := $(FLOW_COMMON) flow/common/scan_stitch.tcl flow/common/stage_checks.tcl \
  $(addprefix flow/pe_array/,settings.tcl place.tcl)

# PE_ARRAY: FLOORPLAN, TILES, PINS, GRID, SCAN SWAP
$(ARRAY_DIR)/floorplan.stamp: $(ARRAY_DIR)/synth.v $(ARRAY_BLOCK_VIEWS) $(ARRAY_SDC_FUNC) \
                              $(ARRAY_FLOOR_SCRIPTS) $(PNR_HOOK) FORCE
	$(call stamp,$(PNR_DONT_USE) $(LAYOUT_LIBS_SS))

$(ARRAY_DIR)/2_floorplan.odb: $(ARRAY_DIR)/floorplan.stamp
	$(call run_logged,$(LAYOUT_ENV) FLOW_DIR=flow RESULTS_DIR=$(ARRAY_DIR) SDC_FUNC=$(ARRAY_SDC_FUNC) $(ARRAY_BLOCKS) \
	  $(PNR_CMD) flow/pe_array/floorplan.tcl,$(ARRAY_DIR)/logs/2_floorplan.log)

floorplan-pe_array: $(ARRAY_DIR)/2_floorplan.odb

# PE_ARRAY: GLOBAL PLACEMENT, SCAN STITCH
$(ARRAY_DIR)/place.stamp: $(ARRAY_DIR)/2_floorplan.odb $(ARRAY_BLOCK_VIEWS) $(ARRAY_SDC_FUNC) $(ARRAY_SDC_SHIFT) \
                          $(ARRAY_PLACE_SCRIPTS) $(PNR_HOOK) $(PNR_STEPS) FORCE
	$(call stamp,$(PNR_DONT_USE) $(LAYOUT_LIBS_SS))

$(ARRAY_DIR)/3_place.odb: $(ARRAY_DIR)/place.stamp
	$(call run_logged,$(LAYOUT_ENV) FLOW_DIR=flow RESULTS_DIR=$(ARRAY_DIR) SDC_FUNC=$(ARRAY_SDC_FUNC) $(ARRAY_BLOCKS) \
	  $(PNR_CMD) flow/pe_array/place.tcl,$(ARRAY_DIR)/logs/3_place.log)
	$(call sdc_match_check,$(ARRAY_DIR)/logs/3_place.log)

place-pe_array: $(ARRAY_DIR)/3_place.odb

# PE_ARRAY: CLOCK TREE, GLOBAL ROUTE, DETAILED ROUTE, FINAL CHECKS, GDS
# Repair sees the tile's slow and fast views together.
ARRAY_STAGE = $(LAYOUT_ENV) FLOW_DIR=flow RESULTS_DIR=$(ARRAY_DIR) SDC_FUNC=$(ARRAY_SDC_FUNC) $(ARRAY_BLOCKS) \
  BLOCK_LIBS_FF=$(TILE_DIR)/views/pe_tile_FF.lib
ARRAY_STAGE_SCRIPTS := $(FLOW_COMMON) flow/pe_array/settings.tcl $(PNR_HOOK) $(PNR_STEPS)
ARRAY_ALL_VIEWS := $(ARRAY_BLOCK_VIEWS) $(TILE_DIR)/views/pe_tile_FF.lib

$(ARRAY_DIR)/cts.stamp: $(ARRAY_DIR)/3_place.odb $(ARRAY_ALL_VIEWS) $(ARRAY_SDC_FUNC) $(ARRAY_STAGE_SCRIPTS) \
                        flow/pe_array/cts.tcl flow/pe_array/geometry.tcl FORCE
	$(call stamp,$(PNR_DONT_USE) $(LAYOUT_LIBS_SS) $(LAYOUT_LIBS_FF))

$(ARRAY_DIR)/4_cts.odb: $(ARRAY_DIR)/cts.stamp
	$(call run_logged,$(ARRAY_STAGE) $(PNR_CMD) flow/pe_array/cts.tcl,$(ARRAY_DIR)/logs/4_cts.log)
	$(call sdc_match_check,$(ARRAY_DIR)/logs/4_cts.log)

$(ARRAY_DIR)/groute.stamp: $(ARRAY_DIR)/4_cts.odb $(ARRAY_STAGE_SCRIPTS) flow/pe_array/groute.tcl FORCE
	$(call stamp,$(PNR_DONT_USE))

$(ARRAY_DIR)/5_groute.odb: $(ARRAY_DIR)/groute.stamp
	$(call run_logged,$(ARRAY_STAGE) $(PNR_CMD) flow/pe_array/groute.tcl,$(ARRAY_DIR)/logs/5_groute.log)

$(ARRAY_DIR)/route.stamp: $(ARRAY_DIR)/5_groute.odb $(ARRAY_STAGE_SCRIPTS) flow/pe_array/route.tcl FORCE
	$(call stamp,$(PNR_DONT_USE))

$(ARRAY_DIR)/5_route.odb: $(ARRAY_DIR)/route.stamp
	$(call run_logged,$(ARRAY_STAGE) $(PNR_CMD) flow/pe_array/route.tcl,$(ARRAY_DIR)/logs/5_route.log)

# ECO on the routed database: repair where extracted slack falls short, then the changed nets are
# routed again. It copies the database when nothing fails.
$(ARRAY_DIR)/eco.stamp: $(ARRAY_DIR)/5_route.odb $(ARRAY_STAGE_SCRIPTS) flow/pe_array/eco.tcl flow/common/eco.tcl FORCE
	$(call stamp,$(PNR_DONT_USE))

$(ARRAY_DIR)/5_eco.odb: $(ARRAY_DIR)/eco.stamp
	$(call run_logged,$(ARRAY_STAGE) $(PNR_CMD) flow/pe_array/eco.tcl,$(ARRAY_DIR)/logs/5_eco.log)

$(ARRAY_DIR)/final.stamp: $(ARRAY_DIR)/5_eco.odb $(ARRAY_STAGE_SCRIPTS) flow/pe_array/final.tcl flow/pe_array/geometry.tcl FORCE
	$(call stamp,$(PNR_DONT_USE))

$(ARRAY_DIR)/6_final.odb: $(ARRAY_DIR)/final.stamp
	$(call run_logged,$(ARRAY_STAGE) $(PNR_CMD) flow/pe_array/final.tcl,$(ARRAY_DIR)/logs/6_final.log)

$(ARRAY_DIR)/6_final.def $(ARRAY_DIR)/6_final.v $(ARRAY_DIR)/6_final_SS.spef $(ARRAY_DIR)/6_final_FF.spef \
  $(ARRAY_DIR)/notch.txt: $(ARRAY_DIR)/6_final.odb ;

# The tile's GDS goes in as the layout of each tile instance, and the outline is the L.
$(ARRAY_DIR)/6_final.gds: $(ARRAY_DIR)/6_final.def $(ARRAY_DIR)/notch.txt $(TILE_DIR)/6_final.gds flow/common/gds.py
	$(call run_logged,CELL_GDS="$(CELL_GDS)" BLOCK_GDS=$(TILE_DIR)/6_final.gds BLOCK_LEFS=$(TILE_DIR)/views/pe_tile.lef \
	  NOTCH_UM="$$(cat $(ARRAY_DIR)/notch.txt)" $(KLAYOUT_PYTHON) flow/common/gds.py $< $@,$(ARRAY_DIR)/logs/6_gds.log)

cts-pe_array: $(ARRAY_DIR)/4_cts.odb
groute-pe_array: $(ARRAY_DIR)/5_groute.odb
route-pe_array: $(ARRAY_DIR)/5_route.odb
eco-pe_array: $(ARRAY_DIR)/5_eco.odb
final-pe_array: $(ARRAY_DIR)/6_final.odb
gds-pe_array: $(ARRAY_DIR)/6_final.gds

# PE_ARRAY: ABSTRACT AND TIMING VIEWS
ARRAY_ABSTRACT = $(LAYOUT_ENV) FLOW_DIR=flow RESULTS_DIR=$(ARRAY_DIR) SDC_FUNC=$(ARRAY_SDC_FUNC) BLOCK_LEFS=$(TILE_DIR)/views/pe_tile.lef \
  BLOCK_LIBS_SS=$(TILE_DIR)/views/pe_tile_SS.lib BLOCK_LIBS_TT=$(TILE_DIR)/views/pe_tile_TT.lib \
  BLOCK_LIBS_FF=$(TILE_DIR)/views/pe_tile_FF.lib
$(ARRAY_DIR)/abstract.stamp: $(ARRAY_DIR)/6_final.odb $(ARRAY_SDC_FUNC) flow/pe_array/abstract.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(LAYOUT_LIBS_SS) $(LAYOUT_LIBS_TT) $(LAYOUT_LIBS_FF))

$(ARRAY_DIR)/views/pe_array.lef: $(ARRAY_DIR)/abstract.stamp
	$(call run_logged,$(ARRAY_ABSTRACT) LIB_CORNER=SS $(PNR_CMD) flow/pe_array/abstract.tcl,$(ARRAY_DIR)/logs/7_abstract_SS.log)
	$(call run_logged,$(ARRAY_ABSTRACT) LIB_CORNER=TT $(PNR_CMD) flow/pe_array/abstract.tcl,$(ARRAY_DIR)/logs/7_abstract_TT.log)
	$(call run_logged,$(ARRAY_ABSTRACT) LIB_CORNER=FF $(PNR_CMD) flow/pe_array/abstract.tcl,$(ARRAY_DIR)/logs/7_abstract_FF.log)

$(ARRAY_DIR)/views/pe_array_SS.lib $(ARRAY_DIR)/views/pe_array_TT.lib $(ARRAY_DIR)/views/pe_array_FF.lib: $(ARRAY_DIR)/views/pe_array.lef ;

abstract-pe_array: $(ARRAY_DIR)/views/pe_array.lef

# PE_ARRAY: EQUIVALENCE OF THE ROUTED NETLIST WITH THE RTL
# Each tile is a box, compared at its pins; the tile's own netlist is proved in equiv-pe_tile.
equiv-pe_array: $(ARRAY_DIR)/6_final.odb $(TILE_DIR)/views/pe_tile.lef
	$(call run_logged,FLOW_DIR=flow sh $(EQUIV_ROUTED_SCRIPT) pe_array $(ARRAY_DIR)/6_final.odb \
	  $(TILE_DIR)/views/pe_tile.lef $(ARRAY_DIR)/stages $(ARRAY_DIR)/equiv_routed $(RTL_FILES),$(ARRAY_DIR)/logs/9_equiv.log)

# HAND-OFF VIEWS
# GDS, LEF, Liberty by corner, netlist, SPEF by corner and the constraints of each mode as the
# routed layout resolves them, for both levels, in one folder.
VIEWS_DIR := $(BUILD_DIR)/views
TILE_MODE_SDC = FLOW_DIR=flow DB=$(TILE_DIR)/6_final.odb
ARRAY_MODE_SDC = FLOW_DIR=flow DB=$(ARRAY_DIR)/6_final.odb BLOCK_LEFS=$(TILE_DIR)/views/pe_tile.lef \
  BLOCK_LIBS_SS=$(TILE_DIR)/views/pe_tile_SS.lib

views-pe_tile: $(TILE_DIR)/6_final.gds $(TILE_DIR)/views/pe_tile.lef
	@mkdir -p $(VIEWS_DIR)
	cp $(TILE_DIR)/6_final.gds $(VIEWS_DIR)/pe_tile.gds
	cp $(TILE_DIR)/views/pe_tile.lef $(TILE_DIR)/views/pe_tile_SS.lib $(TILE_DIR)/views/pe_tile_TT.lib \
	  $(TILE_DIR)/views/pe_tile_FF.lib $(VIEWS_DIR)/
	cp $(TILE_DIR)/6_final.v $(VIEWS_DIR)/pe_tile.v
	cp $(TILE_DIR)/6_final_SS.spef $(VIEWS_DIR)/pe_tile_SS.spef
	cp $(TILE_DIR)/6_final_FF.spef $(VIEWS_DIR)/pe_tile_FF.spef
	$(call run_logged,$(TILE_MODE_SDC) SDC=$(TILE_SDC_FUNC) SDC_OUT=$(VIEWS_DIR)/pe_tile.func.sdc \
	  $(PNR_CMD) flow/common/mode_sdc.tcl,$(TILE_DIR)/logs/8_sdc_func.log)
	$(call run_logged,$(TILE_MODE_SDC) SDC=$(TILE_SDC_SHIFT) SDC_OUT=$(VIEWS_DIR)/pe_tile.shift.sdc \
	  $(PNR_CMD) flow/common/mode_sdc.tcl,$(TILE_DIR)/logs/8_sdc_shift.log)

views-pe_array: $(ARRAY_DIR)/6_final.gds $(ARRAY_DIR)/views/pe_array.lef
	@mkdir -p $(VIEWS_DIR)
	cp $(ARRAY_DIR)/6_final.gds $(VIEWS_DIR)/pe_array.gds
	cp $(ARRAY_DIR)/views/pe_array.lef $(ARRAY_DIR)/views/pe_array_SS.lib $(ARRAY_DIR)/views/pe_array_TT.lib \
	  $(ARRAY_DIR)/views/pe_array_FF.lib $(VIEWS_DIR)/
	cp $(ARRAY_DIR)/6_final.v $(VIEWS_DIR)/pe_array.v
	cp $(ARRAY_DIR)/6_final_SS.spef $(VIEWS_DIR)/pe_array_SS.spef
	cp $(ARRAY_DIR)/6_final_FF.spef $(VIEWS_DIR)/pe_array_FF.spef
	$(call run_logged,$(ARRAY_MODE_SDC) SDC=$(ARRAY_SDC_FUNC) SDC_OUT=$(VIEWS_DIR)/pe_array.func.sdc \
	  $(PNR_CMD) flow/common/mode_sdc.tcl,$(ARRAY_DIR)/logs/8_sdc_func.log)
	$(call run_logged,$(ARRAY_MODE_SDC) SDC=$(ARRAY_SDC_SHIFT) SDC_OUT=$(VIEWS_DIR)/pe_array.shift.sdc \
	  $(PNR_CMD) flow/common/mode_sdc.tcl,$(ARRAY_DIR)/logs/8_sdc_shift.log)

views: views-pe_tile views-pe_array

# SIGN-OFF
# Every level from its sources to GDS, ECOs included, a whole sign-off run of each with its figures
# recorded in runs/signoff.csv, then the project's own checks, which OWN_CHECKS names and which read
# the routed files named here, and the equivalence proofs of both routed netlists. Every part runs
# even when an earlier one fails, and the target fails if any did, or if a run's verdict is not
# SIGNOFF PASS (an OPEN verdict exits 0).
SIGNOFF_DIR := $(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= 12
OWN_CHECK_FILES = TILE_ROUTED_DB=$(TILE_DIR)/6_final.odb TILE_ROUTED_NETLIST=$(TILE_DIR)/6_final.v \
  TILE_ROUTED_SPEF_SS=$(TILE_DIR)/6_final_SS.spef TILE_ROUTED_SPEF_FF=$(TILE_DIR)/6_final_FF.spef \
  ARRAY_ROUTED_DB=$(ARRAY_DIR)/6_final.odb ARRAY_ROUTED_NETLIST=$(ARRAY_DIR)/6_final.v \
  ARRAY_ROUTED_SPEF_SS=$(ARRAY_DIR)/6_final_SS.spef ARRAY_ROUTED_SPEF_FF=$(ARRAY_DIR)/6_final_FF.spef

signoff: views
	@mkdir -p $(SIGNOFF_DIR)
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_DIR)/$$level.log 2>&1 || status=1; \
	  tail -40 $(SIGNOFF_DIR)/$$level.log; \
	  tail -1 $(SIGNOFF_DIR)/$$level.log | grep -q "^SIGNOFF PASS" || { echo "failed: $$level is not SIGNOFF PASS"; status=1; }; \
	done; \
	if [ -z "$(OWN_CHECKS)" ]; then echo "failed: OWN_CHECKS names no check"; status=1; \
	else $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(OWN_CHECKS)" $(OWN_CHECK_FILES) || status=1; fi; \
	$(MAKE) --no-print-directory equiv-routed-pe_tile || status=1; \
	$(MAKE) --no-print-directory equiv-pe_array || status=1; \
	exit $$status

# RELEASE BARS
# signoff run --release of both levels, side by side, on the routed layouts and views in the build
# folder, each in a folder of its own. Run it after make signoff on the same layouts: the top's
# levels check reads the tile's whole run that make signoff leaves in $(SIGNOFF_DIR)/pe_tile. Both
# runs are tried, and the target fails unless both end in SIGNOFF PASS. RELEASE_TILE_JOBS gives the
# tile's run fewer jobs, since the top's is the longer.
RELEASE_DIR := $(BUILD_DIR)/release
RELEASE_JOBS ?= 6
RELEASE_TILE_JOBS ?= $(RELEASE_JOBS)

release: views
	@test -f $(SIGNOFF_DIR)/pe_tile/report.json || \
	  { echo "failed: no tile run in $(SIGNOFF_DIR)/pe_tile; run make signoff first"; exit 1; }
	@mkdir -p $(RELEASE_DIR)
	@for level in $(LEVELS); do \
	  jobs=$(RELEASE_JOBS); [ $$level = pe_tile ] && jobs=$(RELEASE_TILE_JOBS); \
	  ( signoff run signoff/$$level.toml --release -j $$jobs --out $(RELEASE_DIR)/$$level \
	      > $(RELEASE_DIR)/$$level.log 2>&1; echo $$? > $(RELEASE_DIR)/$$level.status ) & \
	done; wait; \
	status=0; for level in $(LEVELS); do \
	  tail -40 $(RELEASE_DIR)/$$level.log; \
	  [ "$$(cat $(RELEASE_DIR)/$$level.status 2>/dev/null)" = 0 ] || status=1; \
	  tail -1 $(RELEASE_DIR)/$$level.log | grep -q "^SIGNOFF PASS" || { echo "failed: $$level is not SIGNOFF PASS"; status=1; }; \
	done; exit $$status

# PE_ARRAY: FLOORPLAN AND SCAN CHECK
check-pe_array: $(ARRAY_DIR)/2_floorplan.odb $(ARRAY_DIR)/3_place.odb
	$(call run_logged,LEVEL=pe_array STAGE=floorplan DEF=$(ARRAY_DIR)/2_floorplan.def RESULTS_DIR=$(ARRAY_DIR) \
	  $(ARRAY_BLOCKS) $(PNR_CMD) scripts/check_floorplan.tcl,$(ARRAY_DIR)/logs/check_floorplan.log)
	$(call run_logged,LEVEL=pe_array STAGE=placed DEF=$(ARRAY_DIR)/3_place.def RESULTS_DIR=$(ARRAY_DIR) \
	  $(ARRAY_BLOCKS) $(PNR_CMD) scripts/check_floorplan.tcl,$(ARRAY_DIR)/logs/check_placed.log)
	@grep -h -E "^(FAIL|[0-9]+ passed)" $(ARRAY_DIR)/logs/check_floorplan.log $(ARRAY_DIR)/logs/check_placed.log

# PE_ARRAY: EARLY SIGN-OFF ON THE PLACED LAYOUT
early-pe_array: $(ARRAY_DIR)/3_place.odb
	$(call run_logged,signoff run signoff/pe_array.toml --early $(ARRAY_DIR)/3_place.def,$(ARRAY_DIR)/logs/early.log)
	@tail -3 $(ARRAY_DIR)/logs/early.log

# CI
flow-ci: place-pe_tile check-pe_tile equiv-pe_tile early-pe_tile place-pe_array check-pe_array early-pe_array

# PICTURES
# Layout pictures of the routed levels, drawn by OpenROAD without a display.
picture-pe_tile: $(TILE_DIR)/6_final.def
	$(call run_logged,QT_QPA_PLATFORM=offscreen DEF=$(TILE_DIR)/6_final.def PNG=$(TILE_DIR)/pe_tile_routed.png RESOLUTION=0.1 \
	  openroad -no_splash -exit flow/common/picture.tcl,$(TILE_DIR)/logs/picture.log)

picture-pe_array: $(ARRAY_DIR)/6_final.def
	$(call run_logged,QT_QPA_PLATFORM=offscreen DEF=$(ARRAY_DIR)/6_final.def PNG=$(ARRAY_DIR)/pe_array_routed.png RESOLUTION=0.4 \
	  BLOCK_LEFS=$(TILE_DIR)/views/pe_tile.lef openroad -no_splash -exit flow/common/picture.tcl,$(ARRAY_DIR)/logs/picture.log)
