# ============================================================================
# backend.mk    Top clock tree, routing, ECO, GDS and hand-off
# ============================================================================

# Targets that make the routed slice's views and its GDS
TOP_SLICE_VIEWS ?= slice-views
TOP_SLICE_GDS   ?= slice-gds

TOP_SHIFT_SDC   := $(PROJECT_DIR)/constraints/ore_top.shift.sdc
TOP_OPEN        := $(FLOW_DIR)/common/open.tcl $(FLOW_DIR)/top/open.tcl $(PNR_HOOKS) $(GRADE_TCL) $(SDC_PROCS)
TOP_HANDOFF     := $(BUILD_DIR)/handoff/ore_top
SLICE_GDS       := $(SLICE)/final.gds
CELL_GDS        ?= $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
KLAYOUT_TECH    ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

# The slices draw the power of their own sign-off run at the flow's grade in
# the flow's drop analysis, where that run has been made.
SLICE_CONFIG   = $(if $(filter 800mhz,$(ORE_GRADE)),ore_slice,ore_slice_$(ORE_GRADE))
SLICE_POWER_MW = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
                     $(BUILD_DIR)/signoff/$(SLICE_CONFIG)/report.json 2>/dev/null)

# The back end runs at the slow and fast corners in one session, so the
# libraries go by corner and the shared opener reads none of its own.
TOP_ENV += BUMPS=$(TOP)/bumps.tcl
TOP_BACKEND_ENV = $(TOP_ENV) LIB_FILES= MACRO_LIB_FILES= BUMPS_STEM=$(TOP)/bumps SLICE_POWER_MW="$(SLICE_POWER_MW)" \
                  SLOW_LIB_FILES="$(LIB_FILES) $(SLICE)/views/ore_slice_slow.lib" \
                  FAST_LIB_FILES="$(LIB_FILES_FF) $(SLICE)/views/ore_slice_fast.lib"

.PHONY: top-bumps top-bumps-check top-cts top-groute top-route top-eco top-final top-gds top-check-outline top-handoff

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

top-bumps: top-plan
	@$(STAMP) $(TOP)/bumps --in $(TOP)/plan.json $(TOP_SETTINGS) $(FLOW_DIR)/top/bumps.py $(FLOW_DIR)/common/design.py \
	    --out $(TOP)/bumps.tcl $(TOP)/bumps.json $(TOP)/power_sources.toml -- \
	    $(PYTHON) $(FLOW_DIR)/top/bumps.py --plan $(TOP)/plan.json --settings $(TOP_SETTINGS) --tcl $(TOP)/bumps.tcl \
	    --json $(TOP)/bumps.json --sources $(TOP)/power_sources.toml --vsrc $(TOP)/bumps

top-pdn: top-bumps

# The sign-off configuration must carry the feed points of the bumps as
# they stand in the build.
BUMPS_CHECK = $(PYTHON) $(FLOW_DIR)/top/bumps.py --plan $(TOP)/plan.json --settings $(TOP_SETTINGS) \
    --tcl $(TOP)/bumps.tcl --json $(TOP)/bumps.json --sources $(TOP)/power_sources.toml --vsrc $(TOP)/bumps \
    --check $(PROJECT_DIR)/signoff/ore_top.common.toml

top-bumps-check:
	$(BUMPS_CHECK)

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

top-cts: top-place $(TOP_SLICE_VIEWS)
	@$(STAMP) $(TOP)/cts --in $(TOP)/5_placed.odb $(TOP)/plan.tcl $(TOP_SETTINGS) $(TOP_SDC) $(SLICE_VIEWS) \
	    $(TOP_OPEN) $(FLOW_DIR)/top/cts.tcl --out $(TOP)/6_cts.odb $(TOP)/6_cts.def -- \
	    env $(TOP_BACKEND_ENV) $(PNR_RUN) $(FLOW_DIR)/top/cts.tcl
	@cat $(TOP)/6_cts.metrics.json $(TOP)/6_cts.clock.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

top-groute: top-cts
	@$(STAMP) $(TOP)/groute --in $(TOP)/6_cts.odb $(TOP_SETTINGS) $(TOP_SDC) $(SLICE_VIEWS) $(TOP_OPEN) \
	    $(FLOW_DIR)/top/global_route.tcl --out $(TOP)/7_groute.odb $(TOP)/7_groute.def -- \
	    env $(TOP_BACKEND_ENV) $(PNR_RUN) $(FLOW_DIR)/top/global_route.tcl
	@cat $(TOP)/7_groute.metrics.json

top-route: top-groute
	@$(STAMP) $(TOP)/route --in $(TOP)/7_groute.odb $(TOP_SETTINGS) $(TOP_SDC) $(SLICE_VIEWS) $(TOP_OPEN) \
	    $(FLOW_DIR)/top/detail_route.tcl --out $(TOP)/8_route.odb $(TOP)/8_route.def -- \
	    env $(TOP_BACKEND_ENV) $(PNR_RUN) $(FLOW_DIR)/top/detail_route.tcl
	@cat $(TOP)/8_route.metrics.json

top-eco: top-route
	@$(STAMP) $(TOP)/eco --in $(TOP)/8_route.odb $(TOP_SETTINGS) $(TOP_SDC) $(SLICE_VIEWS) $(TOP_OPEN) \
	    $(FLOW_DIR)/top/eco.tcl --out $(TOP)/9_eco.odb $(TOP)/9_eco.def -- \
	    env $(TOP_BACKEND_ENV) $(PNR_RUN) $(FLOW_DIR)/top/eco.tcl
	@grep '^eco:' $(TOP)/eco.log
	@cat $(TOP)/9_eco.metrics.json

# ----------------------------------------------------------------------------
# Final layout, shift-mode timing and picture
# ----------------------------------------------------------------------------

top-final: top-eco
	@$(STAMP) $(TOP)/final --in $(TOP)/9_eco.odb $(TOP_SETTINGS) $(TOP_SDC) $(SLICE_VIEWS) $(TOP_OPEN) \
	    $(TOP)/bumps.tcl $(FLOW_DIR)/top/final.tcl $(FLOW_DIR)/common/area.tcl \
	    --out $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef -- \
	    env $(TOP_BACKEND_ENV) $(PNR_RUN) $(FLOW_DIR)/top/final.tcl
	@$(STAMP) $(TOP)/final_shift --in $(TOP)/final.odb $(TOP)/final.spef $(TOP_SHIFT_SDC) $(SLICE_VIEWS) $(TOP_OPEN) \
	    $(FLOW_DIR)/top/shift_timing.tcl --out $(TOP)/final_shift.metrics.json -- \
	    env $(TOP_BACKEND_ENV) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) $(PNR_RUN) $(FLOW_DIR)/top/shift_timing.tcl
	@$(STAMP) $(TOP)/final_image --in $(TOP)/final.def $(FLOW_DIR)/common/image.tcl --out $(TOP)/final.png -- \
	    env MACRO_LEFS="$(SLICE)/views/ore_slice.lef" IMAGE_DEF=$(TOP)/final.def IMAGE_FILE=$(TOP)/final.png \
	    IMAGE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_DIR)/common/image.tcl
	@cat $(TOP)/final.metrics.json $(TOP)/final_shift.metrics.json $(TOP)/final.clock.rpt
	$(BUMPS_CHECK)

# ----------------------------------------------------------------------------
# GDS with the slice's own layout
# ----------------------------------------------------------------------------

# Stream of the top layout in folder $(1), with the slice's merged in
merge_top_gds = $(STAMP) $(1)/gds --in $(1)/final.def $(SLICE_GDS) $(SLICE)/views/ore_slice.lef $(FLOW_DIR)/top/merge_gds.py \
    --out $(1)/final.gds -- \
    $(PYTHON) $(FLOW_DIR)/top/merge_gds.py --def $(1)/final.def --tech $(KLAYOUT_TECH) \
    --lef $(TECH_LEF) $(CELL_LEFS) $(SLICE)/views/ore_slice.lef --gds $(CELL_GDS) $(SLICE_GDS) \
    --allow-empty 'fakeram_.*' --out $(1)/final.gds

top-gds: top-final $(TOP_SLICE_GDS)
	@test -f $(SLICE_GDS) || { echo "top-gds: $(SLICE_GDS) is missing; the slice's GDS must be built before the top's"; exit 1; }
	@$(call merge_top_gds,$(TOP))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The folder keeps the views that the stamped steps wrote into it, so the
# sums are taken over the views by name.
TOP_VIEWS = ore_top.gds ore_top.lef ore_top.v $(foreach corner,slow typical fast,ore_top_$(corner).lib ore_top_$(corner).spef) \
            $(foreach grade,$(GRADES),$(foreach mode,func shift,$(call grade_name,ore_top,$(grade)).$(mode).sdc))

# Constraints of one grade and mode against the built tree: $(1) to $(3) as
# for top_views, $(4) grade, $(5) mode
define top_sdc_view
	@$(STAMP) $(1)/handoff_$(4)_$(5) --in $(1)/final.odb $(1)/final.spef $(PROJECT_DIR)/constraints/ore_top.$(5).sdc $(GRADE_TCL) \
	    $(FLOW_DIR)/top/handoff.tcl --var $(4) --out $(2)/$(call grade_name,ore_top,$(4)).$(5).sdc -- \
	    env $(TOP_ENV) HANDOFF_DIR=$(2) $(3) VIEW=sdc MODE=$(5) ORE_GRADE=$(4) SDC_FILE=$(PROJECT_DIR)/constraints/ore_top.$(5).sdc \
	    SDC_NAME=$(call grade_name,ore_top,$(4)).$(5).sdc $(PNR_RUN) $(FLOW_DIR)/top/handoff.tcl
	
endef

# Every shape of the merged stream and the abstract inside the die
top_outline_check = $(PYTHON_KLAYOUT) $(PROJECT_DIR)/scripts/check_floorplan.py --level top --outline-only \
    --def $(1)/final.def --settings $(TOP_SETTINGS) --lef $(CELL_LEFS) $(SLICE)/views/ore_slice.lef \
    --gds $(1)/final.gds --abstract $(2)/ore_top.lef

top-check-outline: top-gds top-handoff
	$(call top_outline_check,$(TOP),$(TOP_HANDOFF))

# Views of a routed top: $(1) its results, $(2) the hand-off folder,
# $(3) further settings of the view steps
define top_views
	@$(STAMP) $(1)/handoff_lef --in $(1)/final.odb $(FLOW_DIR)/top/handoff.tcl --out $(2)/ore_top.lef -- \
	    env $(TOP_ENV) HANDOFF_DIR=$(2) $(3) VIEW=lef $(PNR_RUN) $(FLOW_DIR)/top/handoff.tcl
	$(foreach grade,$(GRADES),$(foreach mode,func shift,$(call top_sdc_view,$(1),$(2),$(3),$(grade),$(mode))))
	@$(STAMP) $(1)/handoff_slow --in $(1)/final.odb $(TOP_SDC) $(GRADE_TCL) $(SLICE_VIEWS) \
	    $(FLOW_DIR)/top/handoff.tcl --out $(2)/ore_top_slow.lib $(2)/ore_top_slow.spef -- \
	    env $(TOP_ENV) HANDOFF_DIR=$(2) $(3) VIEW=lib CORNER=slow $(PNR_RUN) $(FLOW_DIR)/top/handoff.tcl
	@$(STAMP) $(1)/handoff_typical --in $(1)/final.odb $(TOP_SDC) $(GRADE_TCL) $(SLICE_VIEWS) \
	    $(FLOW_DIR)/top/handoff.tcl --out $(2)/ore_top_typical.lib $(2)/ore_top_typical.spef -- \
	    env $(TOP_ENV) HANDOFF_DIR=$(2) $(3) VIEW=lib CORNER=typical LIB_FILES="$(LIB_FILES_TT)" \
	    MACRO_LIB_FILES=$(SLICE)/views/ore_slice_typical.lib $(PNR_RUN) $(FLOW_DIR)/top/handoff.tcl
	@$(STAMP) $(1)/handoff_fast --in $(1)/final.odb $(TOP_SDC) $(GRADE_TCL) $(SLICE_VIEWS) \
	    $(FLOW_DIR)/top/handoff.tcl --out $(2)/ore_top_fast.lib $(2)/ore_top_fast.spef -- \
	    env $(TOP_ENV) HANDOFF_DIR=$(2) $(3) VIEW=lib CORNER=fast LIB_FILES="$(LIB_FILES_FF)" \
	    MACRO_LIB_FILES=$(SLICE)/views/ore_slice_fast.lib $(PNR_RUN) $(FLOW_DIR)/top/handoff.tcl
	cp $(1)/final.gds $(2)/ore_top.gds
	cp $(1)/final.v $(2)/ore_top.v
	@cd $(2) && sha256sum $(TOP_VIEWS) > SHA256SUMS
	@ls -l $(2)
endef

top-handoff: top-gds
	$(call top_views,$(TOP),$(TOP_HANDOFF))
