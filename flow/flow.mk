# ============================================================================
# flow.mk    Layout flow through placement, slice and top
# ============================================================================

FLOW_DIR    := $(patsubst %/,%,$(abspath $(dir $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

include $(PROJECT_DIR)/tools/tools.mk

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

BUILD_DIR    ?= $(PROJECT_DIR)/build
RTL_ROOT     ?= $(PROJECT_DIR)
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_PROCS    ?= /opt/signoff/sdc.tcl
FLOW_THREADS := 8

# One layout of each level is built for the 1 GHz grade and signed off at
# both grades. constraints/ore_grade.tcl gives each grade's period and port
# budgets; every stage that reads the constraints takes the grade as an input.
ORE_GRADE    := 1ghz
GRADE_TCL    := $(PROJECT_DIR)/constraints/ore_grade.tcl

# Hand-off constraints of each grade, named with the grade
GRADES       := 800mhz 1ghz
grade_name    = $(1)_$(2)
STAMP        := $(PYTHON) $(FLOW_DIR)/common/stamp.py --var=grade=$(ORE_GRADE)
PNR_HOOKS    := $(TOOLS_DIR)/pnr_hooks.tcl

# ----------------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------------

# The first threshold gives the flops and clock buffers.
FLOW_VT   ?= LVT RVT SLVT
LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
LIB_FILES := $(foreach vt,$(FLOW_VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
               AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
               SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
LIB_FILES_FF := $(foreach vt,$(FLOW_VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
               AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz \
               OA_$(vt)_FF_nldm_211120.lib.gz SEQ_$(vt)_FF_nldm_220123.lib \
               SIMPLE_$(vt)_FF_nldm_211120.lib.gz))
LIB_FILES_TT := $(foreach vt,$(FLOW_VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
               AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
               OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib \
               SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
SRAM_LEF  := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB  := $(LIB_DIR)/fakeram_256x128.lib

# Small cells crowd the pins, DFFHQx4 has no scan twin, and scan flops and
# clock gates come only from the RTL and the scan swap.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Synthesis maps to LVT and RVT. SLVT is left to timing repair, which takes it
# only on paths that still miss.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

export FLOW_DIR FLOW_THREADS PLATFORM_DIR TECH_LEF CELL_LEFS LIB_FILES DONT_USE SDC_PROCS PNR_HOOKS

design_files = $(addprefix $(RTL_ROOT)/,$(shell $(PYTHON) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# ============================================================================
# Slice
# ============================================================================

SLICE          := $(BUILD_DIR)/ore_slice
SLICE_RTL       = $(call design_files,$(PROJECT_DIR)/designs/ore_slice.json)
SLICE_SDC      := $(PROJECT_DIR)/constraints/ore_slice.func.sdc
SLICE_SETTINGS := $(FLOW_DIR)/slice/settings.tcl
STAGE_DEPTH    ?=
SLICE_PARAMS    = $(if $(STAGE_DEPTH),STAGE_DEPTH=$(STAGE_DEPTH))
COMMON_TCL     := $(FLOW_DIR)/common/open.tcl $(PNR_HOOKS) $(GRADE_TCL) $(SDC_PROCS)
SPARE_MIX      := $(FLOW_DIR)/common/spare_mix.tcl
SPARE_TCL      := $(FLOW_DIR)/common/spares.tcl $(SPARE_MIX)
REPORT_TCL     := $(FLOW_DIR)/common/report.tcl $(FLOW_DIR)/common/area.tcl

SLICE_ENV = ORE_GRADE=$(ORE_GRADE) DESIGN=ore_slice RESULTS=$(SLICE) SETTINGS=$(SLICE_SETTINGS) SDC_FILE=$(SLICE_SDC) \
            MACRO_LEFS="$(SRAM_LEF)" MACRO_LIB_FILES="$(SRAM_LIB)" \
            NETLIST=$(SLICE)/synth.v PLAN=$(SLICE)/plan.tcl

.PHONY: slice-synth slice-plan slice-floorplan slice-pdn slice-scan slice-global slice-place \
        slice-image slice-abstract slice-equiv slice-check slice-check-bad slice-check-outline-bad slice-depths flow-ci

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

slice-synth:
	@$(STAMP) $(SLICE)/synth --in $(SLICE_RTL) $(SYNTH_SCRIPT) $(SLICE_SDC) $(SDC_PROCS) $(GRADE_TCL) \
	    --var "$(LIB_FILES)" "$(SYNTH_DONT_USE)" "$(SLICE_PARAMS)" --out $(SLICE)/synth.v -- \
	    env $(SLICE_ENV) DONT_USE="$(SYNTH_DONT_USE)" SYNTH_DIR=$(SLICE)/synth SYNTH_NETLIST=$(SLICE)/synth.v RTL_FILES="$(SLICE_RTL)" \
	    SYNTH_PARAMETERS="$(SLICE_PARAMS)" SYNTH_BLACKBOXES="" $(SYNTH_RUN)
	@$(PYTHON) $(FLOW_DIR)/common/count_cells.py --netlist $(SLICE)/synth.v --top ore_slice \
	    --lef $(CELL_LEFS) $(SRAM_LEF) --json $(SLICE)/synth/cells.json

# STAGE_DEPTH sizes the slice most. Each value is built on its own and the
# cell counts are set side by side.
SLICE_DEPTHS := 2 3 4

slice-depths:
	@for depth in $(SLICE_DEPTHS); do \
	    $(STAMP) $(SLICE)/depth_$$depth/synth --in $(SLICE_RTL) $(SYNTH_SCRIPT) $(SLICE_SDC) $(GRADE_TCL) \
	        --var "$(LIB_FILES)" "$(SYNTH_DONT_USE)" --out $(SLICE)/depth_$$depth/synth.v -- \
	        env $(SLICE_ENV) DONT_USE="$(SYNTH_DONT_USE)" SYNTH_DIR=$(SLICE)/depth_$$depth SYNTH_NETLIST=$(SLICE)/depth_$$depth/synth.v RTL_FILES="$(SLICE_RTL)" \
	        SYNTH_PARAMETERS="STAGE_DEPTH=$$depth" SYNTH_BLACKBOXES="" $(SYNTH_RUN) || exit 1; \
	    $(PYTHON) $(FLOW_DIR)/common/count_cells.py --netlist $(SLICE)/depth_$$depth/synth.v --top ore_slice \
	        --lef $(CELL_LEFS) $(SRAM_LEF) --json $(SLICE)/depth_$$depth/cells.json || exit 1; \
	done
	@$(PYTHON) $(FLOW_DIR)/common/count_cells.py --compare --target 20800 \
	    $(foreach depth,$(SLICE_DEPTHS),$(SLICE)/depth_$(depth)/cells.json) | tee $(SLICE)/depths.txt

# ----------------------------------------------------------------------------
# Floorplan, grid and scan
# ----------------------------------------------------------------------------

slice-plan: slice-synth
	@$(STAMP) $(SLICE)/plan --in $(SLICE)/synth.v $(SLICE_SETTINGS) $(SPARE_MIX) $(FLOW_DIR)/slice/floorplan.py \
	    $(FLOW_DIR)/common/design.py --var "$(CELL_LEFS)" --out $(SLICE)/plan.tcl $(SLICE)/plan.json -- \
	    $(PYTHON) $(FLOW_DIR)/slice/floorplan.py --netlist $(SLICE)/synth.v --top ore_slice \
	    --settings $(SLICE_SETTINGS) --spares $(SPARE_MIX) --lef $(CELL_LEFS) $(SRAM_LEF) --tcl $(SLICE)/plan.tcl --json $(SLICE)/plan.json

slice-floorplan: slice-plan
	@$(STAMP) $(SLICE)/floorplan --in $(SLICE)/synth.v $(SLICE)/plan.tcl $(SLICE_SETTINGS) $(SLICE_SDC) \
	    $(COMMON_TCL) $(FLOW_DIR)/common/floorplan.tcl --out $(SLICE)/1_floorplan.odb -- \
	    env $(SLICE_ENV) $(PNR_RUN) $(FLOW_DIR)/common/floorplan.tcl

slice-pdn: slice-floorplan
	@$(STAMP) $(SLICE)/pdn --in $(SLICE)/1_floorplan.odb $(SLICE)/plan.tcl $(SLICE_SETTINGS) $(COMMON_TCL) \
	    $(FLOW_DIR)/slice/pdn.tcl --out $(SLICE)/2_pdn.odb -- \
	    env $(SLICE_ENV) $(PNR_RUN) $(FLOW_DIR)/slice/pdn.tcl

slice-scan: slice-pdn
	@$(STAMP) $(SLICE)/scan --in $(SLICE)/2_pdn.odb $(SLICE_SETTINGS) $(COMMON_TCL) \
	    $(FLOW_DIR)/common/scan_swap.tcl --out $(SLICE)/3_scan.odb -- \
	    env $(SLICE_ENV) $(PNR_RUN) $(FLOW_DIR)/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

slice-global: slice-scan
	@$(STAMP) $(SLICE)/global --in $(SLICE)/3_scan.odb $(SLICE_SETTINGS) $(SLICE_SDC) $(COMMON_TCL) \
	    $(FLOW_DIR)/common/place_global.tcl $(FLOW_DIR)/common/scan_stitch.tcl $(SPARE_TCL) $(SLICE)/plan.tcl \
	    --out $(SLICE)/4_global.odb $(SLICE)/4_global.v -- \
	    env $(SLICE_ENV) $(PNR_RUN) $(FLOW_DIR)/common/place_global.tcl

slice-place: slice-global
	@$(STAMP) $(SLICE)/place --in $(SLICE)/4_global.odb $(SLICE_SETTINGS) $(SLICE_SDC) $(COMMON_TCL) \
	    $(FLOW_DIR)/common/place_detail.tcl $(REPORT_TCL) --out $(SLICE)/5_placed.odb $(SLICE)/5_placed.def -- \
	    env $(SLICE_ENV) $(PNR_RUN) $(FLOW_DIR)/common/place_detail.tcl
	@cat $(SLICE)/5_placed.metrics.json
	@head -12 $(SLICE)/5_placed.worst.rpt

slice-image: slice-place
	@$(STAMP) $(SLICE)/image --in $(SLICE)/5_placed.def $(FLOW_DIR)/common/image.tcl --out $(SLICE)/placed.png -- \
	    env MACRO_LEFS="$(SRAM_LEF)" IMAGE_DEF=$(SLICE)/5_placed.def IMAGE_FILE=$(SLICE)/placed.png \
	    IMAGE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_DIR)/common/image.tcl

# ----------------------------------------------------------------------------
# Abstract for the top, each corner in a session of its own
# ----------------------------------------------------------------------------

SLICE_VIEWS := $(SLICE)/views/ore_slice.lef $(foreach corner,slow typical fast,$(SLICE)/views/ore_slice_$(corner).lib)

slice-abstract: slice-place
	@$(STAMP) $(SLICE)/abstract_slow --in $(SLICE)/5_placed.odb $(SLICE_SDC) $(GRADE_TCL) $(FLOW_DIR)/slice/abstract.tcl \
	    --out $(SLICE)/views/ore_slice.lef $(SLICE)/views/ore_slice_slow.lib -- \
	    env $(SLICE_ENV) CORNER=slow $(PNR_RUN) $(FLOW_DIR)/slice/abstract.tcl
	@$(STAMP) $(SLICE)/abstract_typical --in $(SLICE)/5_placed.odb $(SLICE_SDC) $(GRADE_TCL) $(FLOW_DIR)/slice/abstract.tcl \
	    --out $(SLICE)/views/ore_slice_typical.lib -- \
	    env $(SLICE_ENV) CORNER=typical LIB_FILES="$(LIB_FILES_TT)" $(PNR_RUN) $(FLOW_DIR)/slice/abstract.tcl
	@$(STAMP) $(SLICE)/abstract_fast --in $(SLICE)/5_placed.odb $(SLICE_SDC) $(GRADE_TCL) $(FLOW_DIR)/slice/abstract.tcl \
	    --out $(SLICE)/views/ore_slice_fast.lib -- \
	    env $(SLICE_ENV) CORNER=fast LIB_FILES="$(LIB_FILES_FF)" $(PNR_RUN) $(FLOW_DIR)/slice/abstract.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

slice-equiv: slice-global
	$(call equivalence,$(SLICE)/equiv,ore_slice,$(SLICE_RTL),$(SLICE)/4_global.v,$(SLICE)/synth/stages,scan_out,scan_en: 0,clk,$(SRAM_LIB),core_reset: 1,4)

FLOORPLAN_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py

SLICE_CHECK_DEF ?= $(SLICE)/4_global.def

slice-check: slice-global
	$(FLOORPLAN_CHECK) --level slice --def $(SLICE_CHECK_DEF) --settings $(SLICE_SETTINGS) --lef $(CELL_LEFS) $(SRAM_LEF)

# A bad input passes only where the check failed on the rule named, not
# for want of an input.
expect_refusal = out=$$($(1) 2>&1) && status=0 || status=$$?; echo "$$out"; \
    test $$status -ne 0 && echo "$$out" | grep -q '$(2)' && ! echo "$$out" | grep -q 'cannot check'

# The check must refuse settings with a wide halo and a high routing layer.
slice-check-bad: slice-global
	@$(call expect_refusal,$(FLOORPLAN_CHECK) --level slice --def $(SLICE)/4_global.def \
	    --settings $(PROJECT_DIR)/tests/cases/floorplan_bad_settings.tcl --lef $(CELL_LEFS) $(SRAM_LEF),FAIL settings: macro halo)

# The check must refuse an abstract with a pin past the slice's south edge.
slice-check-outline-bad: slice-global
	@$(call expect_refusal,$(FLOORPLAN_CHECK) --level slice --outline-only --def $(SLICE)/4_global.def \
	    --settings $(SLICE_SETTINGS) --lef $(CELL_LEFS) $(SRAM_LEF) \
	    --abstract $(PROJECT_DIR)/tests/cases/outline_pin_outside.lef,FAIL outline: 1 of 3 LEF rectangles)

flow-ci: slice-global slice-check slice-check-bad slice-check-outline-bad slice-equiv

# ============================================================================
# Top
# ============================================================================

TOP          := $(BUILD_DIR)/ore_top
TOP_RTL       = $(call design_files,$(PROJECT_DIR)/design.json)
TOP_SDC      := $(PROJECT_DIR)/constraints/ore_top.func.sdc
TOP_SETTINGS := $(FLOW_DIR)/top/settings.tcl

TOP_ENV = ORE_GRADE=$(ORE_GRADE) DESIGN=ore_top RESULTS=$(TOP) SETTINGS=$(TOP_SETTINGS) SDC_FILE=$(TOP_SDC) \
          MACRO_LEFS="$(SLICE)/views/ore_slice.lef" MACRO_LIB_FILES="$(SLICE)/views/ore_slice_slow.lib" \
          NETLIST=$(TOP)/synth.v PLAN=$(TOP)/plan.tcl

.PHONY: top-synth top-plan top-floorplan top-pdn top-scan top-global top-place top-image top-check

top-synth: slice-views
	@$(STAMP) $(TOP)/synth --in $(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) $(SDC_PROCS) $(GRADE_TCL) $(SLICE)/views/ore_slice_slow.lib \
	    --var "$(LIB_FILES)" "$(SYNTH_DONT_USE)" --out $(TOP)/synth.v -- \
	    env $(TOP_ENV) DONT_USE="$(SYNTH_DONT_USE)" SYNTH_DIR=$(TOP)/synth SYNTH_NETLIST=$(TOP)/synth.v RTL_FILES="$(TOP_RTL)" \
	    SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="ore_slice" $(SYNTH_RUN)
	@$(PYTHON) $(FLOW_DIR)/common/count_cells.py --netlist $(TOP)/synth.v --top ore_top \
	    --lef $(CELL_LEFS) $(SLICE)/views/ore_slice.lef --json $(TOP)/synth/cells.json

top-plan: top-synth
	@$(STAMP) $(TOP)/plan --in $(TOP)/synth.v $(TOP_SETTINGS) $(SPARE_MIX) $(FLOW_DIR)/top/floorplan.py \
	    $(FLOW_DIR)/common/design.py $(SLICE)/views/ore_slice.lef --out $(TOP)/plan.tcl $(TOP)/plan.json -- \
	    $(PYTHON) $(FLOW_DIR)/top/floorplan.py --netlist $(TOP)/synth.v --top ore_top \
	    --settings $(TOP_SETTINGS) --spares $(SPARE_MIX) --lef $(CELL_LEFS) $(SLICE)/views/ore_slice.lef --tcl $(TOP)/plan.tcl --json $(TOP)/plan.json

top-floorplan: top-plan
	@$(STAMP) $(TOP)/floorplan --in $(TOP)/synth.v $(TOP)/plan.tcl $(TOP_SETTINGS) $(TOP_SDC) \
	    $(SLICE_VIEWS) $(COMMON_TCL) $(FLOW_DIR)/common/floorplan.tcl --out $(TOP)/1_floorplan.odb -- \
	    env $(TOP_ENV) $(PNR_RUN) $(FLOW_DIR)/common/floorplan.tcl

top-pdn: top-floorplan
	@$(STAMP) $(TOP)/pdn --in $(TOP)/1_floorplan.odb $(TOP_SETTINGS) $(COMMON_TCL) $(FLOW_DIR)/top/pdn.tcl \
	    --out $(TOP)/2_pdn.odb -- \
	    env $(TOP_ENV) $(PNR_RUN) $(FLOW_DIR)/top/pdn.tcl

top-scan: top-pdn
	@$(STAMP) $(TOP)/scan --in $(TOP)/2_pdn.odb $(TOP_SETTINGS) $(COMMON_TCL) $(FLOW_DIR)/common/scan_swap.tcl \
	    --out $(TOP)/3_scan.odb -- \
	    env $(TOP_ENV) $(PNR_RUN) $(FLOW_DIR)/common/scan_swap.tcl

top-global: top-scan
	@$(STAMP) $(TOP)/global --in $(TOP)/3_scan.odb $(TOP_SETTINGS) $(TOP_SDC) $(COMMON_TCL) \
	    $(FLOW_DIR)/common/place_global.tcl $(FLOW_DIR)/common/scan_stitch.tcl $(SPARE_TCL) $(TOP)/plan.tcl \
	    --out $(TOP)/4_global.odb $(TOP)/4_global.v -- \
	    env $(TOP_ENV) $(PNR_RUN) $(FLOW_DIR)/common/place_global.tcl

top-place: top-global
	@$(STAMP) $(TOP)/place --in $(TOP)/4_global.odb $(TOP_SETTINGS) $(TOP_SDC) $(COMMON_TCL) \
	    $(FLOW_DIR)/common/place_detail.tcl $(REPORT_TCL) --out $(TOP)/5_placed.odb $(TOP)/5_placed.def -- \
	    env $(TOP_ENV) $(PNR_RUN) $(FLOW_DIR)/common/place_detail.tcl
	@cat $(TOP)/5_placed.metrics.json
	@head -12 $(TOP)/5_placed.worst.rpt

top-image: top-place
	@$(STAMP) $(TOP)/image --in $(TOP)/5_placed.def $(FLOW_DIR)/common/image.tcl --out $(TOP)/placed.png -- \
	    env MACRO_LEFS="$(SLICE)/views/ore_slice.lef" IMAGE_DEF=$(TOP)/5_placed.def IMAGE_FILE=$(TOP)/placed.png \
	    IMAGE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(FLOW_DIR)/common/image.tcl

top-check: top-global
	$(FLOORPLAN_CHECK) --level top --def $(TOP)/4_global.def --settings $(TOP_SETTINGS) --plan $(TOP)/plan.json \
	    --lef $(CELL_LEFS) $(SLICE)/views/ore_slice.lef

# ----------------------------------------------------------------------------
# Clock tree, routing, ECO, GDS and views
# ----------------------------------------------------------------------------

-include $(FLOW_DIR)/slice/backend.mk
-include $(FLOW_DIR)/top/backend.mk
