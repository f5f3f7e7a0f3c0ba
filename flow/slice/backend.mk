# ============================================================================
# backend.mk    Slice clock tree, routing, ECO, GDS and views
# ============================================================================

# Repair stages time the slow and the fast corner together. Views and
# parasitics are written one corner a session.
SLICE_CORNER_ENV = LIB_FILES_SLOW="$(LIB_FILES)" LIB_FILES_FAST="$(LIB_FILES_FF)" LIB_FILES_TYPICAL="$(LIB_FILES_TT)"
SLICE_REPAIR_ENV = $(SLICE_ENV) $(SLICE_CORNER_ENV) CORNERS="slow fast"
SLICE_STAGE_IN   = $(SLICE_SETTINGS) $(SLICE_SDC) $(COMMON_TCL) $(REPORT_TCL)

PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS       := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

# The kit ships no layout of the SRAM, which stays a black box in the GDS.
GDS_ALLOW_EMPTY := fakeram_.*

HANDOFF       := $(BUILD_DIR)/handoff/ore_slice
SLICE_CORNERS := slow typical fast
SLICE_MODES   := func shift

.PHONY: slice-cts slice-groute slice-route slice-eco slice-final-db slice-final slice-gds slice-image-final \
        slice-views slice-sdc slice-check-outline slice-handoff

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

slice-cts: slice-place
	@$(STAMP) $(SLICE)/cts --in $(SLICE)/5_placed.odb $(SLICE_STAGE_IN) $(FLOW_DIR)/common/cts.tcl \
	    --var "$(LIB_FILES_FF)" --out $(SLICE)/6_cts.odb $(SLICE)/6_cts.def -- \
	    env $(SLICE_REPAIR_ENV) $(PNR_RUN) $(FLOW_DIR)/common/cts.tcl
	@cat $(SLICE)/6_cts.metrics.json

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

slice-groute: slice-cts
	@$(STAMP) $(SLICE)/groute --in $(SLICE)/6_cts.odb $(SLICE_STAGE_IN) $(FLOW_DIR)/common/route_global.tcl \
	    --var "$(LIB_FILES_FF)" --out $(SLICE)/7_groute.odb $(SLICE)/7_groute.def $(SLICE)/7_groute.guide -- \
	    env $(SLICE_REPAIR_ENV) $(PNR_RUN) $(FLOW_DIR)/common/route_global.tcl
	@cat $(SLICE)/7_groute.metrics.json

slice-route: slice-groute
	@$(STAMP) $(SLICE)/route --in $(SLICE)/7_groute.odb $(SLICE)/7_groute.guide $(SLICE_STAGE_IN) \
	    $(FLOW_DIR)/common/route_detail.tcl --var "$(LIB_FILES_FF)" --out $(SLICE)/8_route.odb $(SLICE)/8_route.def $(SLICE)/8_route.spef -- \
	    env $(SLICE_REPAIR_ENV) $(PNR_RUN) $(FLOW_DIR)/common/route_detail.tcl
	@cat $(SLICE)/8_route.metrics.json

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

slice-eco: slice-route
	@$(STAMP) $(SLICE)/eco --in $(SLICE)/8_route.odb $(SLICE)/8_route.spef $(SLICE_STAGE_IN) $(FLOW_DIR)/common/eco.tcl \
	    --var "$(LIB_FILES_FF)" --out $(SLICE)/9_eco.odb $(SLICE)/9_eco.def -- \
	    env $(SLICE_REPAIR_ENV) $(PNR_RUN) $(FLOW_DIR)/common/eco.tcl
	@cat $(SLICE)/9_eco.metrics.json

# ----------------------------------------------------------------------------
# Final database, GDS and picture
# ----------------------------------------------------------------------------

slice-final-db: slice-eco
	@$(STAMP) $(SLICE)/final --in $(SLICE)/9_eco.odb $(COMMON_TCL) $(FLOW_DIR)/common/final.tcl \
	    --out $(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v -- \
	    env $(SLICE_ENV) $(PNR_RUN) $(FLOW_DIR)/common/final.tcl

slice-gds: slice-final-db
	@$(STAMP) $(SLICE)/gds --in $(SLICE)/final.def $(FLOW_DIR)/common/gds.py $(KLAYOUT_TECH) \
	    --var "$(CELL_LEFS) $(SRAM_LEF) $(CELL_GDS) $(GDS_ALLOW_EMPTY)" --out $(SLICE)/final.gds -- \
	    $(PYTHON_KLAYOUT) $(FLOW_DIR)/common/gds.py --def $(SLICE)/final.def --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $(SLICE)/final.gds

slice-image-final: slice-final-db
	@$(STAMP) $(SLICE)/final_image --in $(SLICE)/final.def $(FLOW_DIR)/common/image.tcl --out $(SLICE)/final.png -- \
	    env TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(SRAM_LEF)" IMAGE_DEF=$(SLICE)/final.def \
	    IMAGE_FILE=$(SLICE)/final.png IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init $(FLOW_DIR)/common/image.tcl

slice-final: slice-gds slice-image-final
	@cat $(SLICE)/9_eco.metrics.json

# ----------------------------------------------------------------------------
# Views for the top, each corner in a session of its own
# ----------------------------------------------------------------------------

# The stamps are those of the placed abstract in flow.mk, so that the views
# on disk always match the stamp of whichever of the two wrote them last.
slice-views: slice-final-db
	@$(STAMP) $(SLICE)/abstract_slow --in $(SLICE)/final.odb $(SLICE_SDC) $(COMMON_TCL) $(FLOW_DIR)/slice/abstract.tcl \
	    --out $(SLICE)/views/ore_slice.lef $(SLICE)/views/ore_slice_slow.lib $(SLICE)/views/ore_slice_slow.spef -- \
	    env $(SLICE_ENV) CORNER=slow ABSTRACT_STAGE=final $(PNR_RUN) $(FLOW_DIR)/slice/abstract.tcl
	@$(STAMP) $(SLICE)/abstract_typical --in $(SLICE)/final.odb $(SLICE_SDC) $(COMMON_TCL) $(FLOW_DIR)/slice/abstract.tcl \
	    --out $(SLICE)/views/ore_slice_typical.lib $(SLICE)/views/ore_slice_typical.spef -- \
	    env $(SLICE_ENV) CORNER=typical ABSTRACT_STAGE=final LIB_FILES="$(LIB_FILES_TT)" \
	    $(PNR_RUN) $(FLOW_DIR)/slice/abstract.tcl
	@$(STAMP) $(SLICE)/abstract_fast --in $(SLICE)/final.odb $(SLICE_SDC) $(COMMON_TCL) $(FLOW_DIR)/slice/abstract.tcl \
	    --out $(SLICE)/views/ore_slice_fast.lib $(SLICE)/views/ore_slice_fast.spef -- \
	    env $(SLICE_ENV) CORNER=fast ABSTRACT_STAGE=final LIB_FILES="$(LIB_FILES_FF)" \
	    $(PNR_RUN) $(FLOW_DIR)/slice/abstract.tcl

slice-sdc: slice-final-db
	@$(foreach grade,$(GRADES),$(foreach mode,$(SLICE_MODES),$(call slice_sdc,$(grade),$(mode),$(call grade_name,ore_slice,$(grade)).$(mode).sdc)))

# Constraints of one grade and mode: $(1) grade, $(2) mode, $(3) file name
define slice_sdc
	$(STAMP) $(SLICE)/sdc_$(1)_$(2) --in $(SLICE)/final.odb $(PROJECT_DIR)/constraints/ore_slice.$(2).sdc \
	    $(COMMON_TCL) $(REPORT_TCL) $(FLOW_DIR)/common/write_sdc.tcl --var $(1) --out $(SLICE)/views/$(3) -- \
	    env $(SLICE_ENV) ORE_GRADE=$(1) MODE=$(2) SDC_FILE=$(PROJECT_DIR)/constraints/ore_slice.$(2).sdc \
	    SDC_OUT=$(SLICE)/views/$(3) $(PNR_RUN) $(FLOW_DIR)/common/write_sdc.tcl
	
endef

# ----------------------------------------------------------------------------
# Every shape of the stream and the abstract inside the outline
# ----------------------------------------------------------------------------

slice-check-outline: slice-gds slice-views
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/scripts/check_floorplan.py --level slice --outline-only --def $(SLICE)/final.def \
	    --settings $(SLICE_SETTINGS) --lef $(CELL_LEFS) $(SRAM_LEF) --gds $(SLICE)/final.gds \
	    --abstract $(SLICE)/views/ore_slice.lef

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

slice-handoff: slice-final slice-views slice-sdc
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@cp $(SLICE)/final.gds $(HANDOFF)/ore_slice.gds
	@cp $(SLICE)/final.v $(HANDOFF)/ore_slice.v
	@cp $(SLICE)/views/ore_slice.lef $(HANDOFF)/ore_slice.lef
	@for corner in $(SLICE_CORNERS); do \
	    cp $(SLICE)/views/ore_slice_$$corner.lib $(SLICE)/views/ore_slice_$$corner.spef $(HANDOFF)/ || exit 1; \
	done
	@cp $(foreach grade,$(GRADES),$(foreach mode,$(SLICE_MODES),$(SLICE)/views/$(call grade_name,ore_slice,$(grade)).$(mode).sdc)) $(HANDOFF)/
	@cd $(HANDOFF) && sha256sum * > SHA256SUMS
	@ls -l $(HANDOFF)
