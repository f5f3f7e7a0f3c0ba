# ============================================================================
# eco.mk    Patched copy, synthesis and metal-only ECO for PARITY_SLICES
# ============================================================================

ECO_DIR     := $(patsubst %/,%,$(abspath $(dir $(lastword $(MAKEFILE_LIST)))))
ECO_PROJECT := $(patsubst %/,%,$(dir $(ECO_DIR)))
ECO_BUILD   := $(ECO_PROJECT)/build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(ECO_DIR)/parity_slices_rtl.patch $(ECO_DIR)/parity_slices_tb.patch
ECO_DESIGN  := $(ECO_BUILD)/design.json
ECO_OUT     := $(ECO_PROJECT)/build/signoff/eco_function

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8

# Every file of the project outside build/ and .git
ECO_SOURCES := $(shell cd $(ECO_PROJECT) && find . -path ./build -prune -o -path ./.git -prune -o -type f -print)

.PHONY: eco-src eco-function eco-synth eco-base top-eco-parity eco-equiv

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy is made anew whenever the content of a patch or a source changes.
# Its design description is also written with paths from the project's
# root, for the sign-off of the ECO.
eco-src:
	@$(STAMP) $(ECO_SRC) --in $(ECO_PATCHES) $(addprefix $(ECO_PROJECT)/,$(ECO_SOURCES)) \
	    --out $(ECO_SRC)/design.json $(ECO_DESIGN) -- \
	    bash -eo pipefail -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	    tar -C $(ECO_PROJECT) --exclude=./build --exclude=./.git -cf - . | tar -C $(ECO_SRC) -xf - && \
	    cd $(ECO_SRC) && patch -p1 --forward --fuzz=0 < $(ECO_DIR)/parity_slices_rtl.patch && \
	    patch -p1 --forward --fuzz=0 < $(ECO_DIR)/parity_slices_tb.patch && \
	    $(PYTHON) $(ECO_DIR)/design_json.py --design $(ECO_SRC)/design.json --prefix build/eco/src --out $(ECO_DESIGN)'

eco-function: eco-src
	cd $(ECO_SRC) && $(SIGNOFF) run signoff/ore_top.toml --only design,bench,coverage,mutants \
	    -j $(SIGNOFF_CORES) --out $(ECO_OUT)

# ----------------------------------------------------------------------------
# Synthesis of the patched top against the release slice views
# ----------------------------------------------------------------------------

# The file list of design.json is the same in the copy.
ECO_RTL       = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c \
                    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
ECO_SYNTH     := $(ECO_BUILD)/synth
ECO_SYNTH_V   := $(ECO_BUILD)/synth.v

eco-synth: eco-src
	@test -f $(SLICE)/views/ore_slice_slow.lib || { echo "eco-synth: the release slice views are missing"; exit 1; }
	@$(STAMP) $(ECO_SYNTH) --in $(ECO_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) $(SDC_PROCS) $(SLICE)/views/ore_slice_slow.lib \
	    --var "$(LIB_FILES)" "$(DONT_USE)" --out $(ECO_SYNTH_V) -- \
	    env $(TOP_ENV) SYNTH_DIR=$(ECO_SYNTH) SYNTH_NETLIST=$(ECO_SYNTH_V) RTL_FILES="$(ECO_RTL)" \
	    SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="ore_slice" $(SYNTH_RUN)
	@$(PYTHON) $(FLOW_DIR)/common/count_cells.py --netlist $(ECO_SYNTH_V) --top ore_top \
	    --lef $(CELL_LEFS) $(SLICE)/views/ore_slice.lef --json $(ECO_SYNTH)/cells.json

# ----------------------------------------------------------------------------
# Metal-only ECO on the routed top of release 1.1
# ----------------------------------------------------------------------------

# The release database is copied once to a path of its own, which the ECO
# starts from. Sign-off's frozen check compares with the DEF of the same
# layout, because its tools cannot read the router's database. The targets never reach
# back into the top's own stages, so that no release step is run again.
ECO_BASE     := $(ECO_BUILD)/release_1.1/final.odb
ECO_BASE_DEF := $(ECO_BUILD)/release_1.1/final.def
ECO_TOP  := $(BUILD_DIR)/ore_top_eco

eco-base:
	@test -f $(TOP)/final.odb || { echo "eco-base: $(TOP)/final.odb is missing"; exit 1; }
	@$(STAMP) $(ECO_BUILD)/release_1.1/base --in $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v \
	    --out $(ECO_BASE) $(ECO_BASE_DEF) $(dir $(ECO_BASE))final.v -- \
	    bash -c 'cp $(TOP)/final.odb $(ECO_BASE) && cp $(TOP)/final.def $(ECO_BASE_DEF) && \
	    cp $(TOP)/final.v $(dir $(ECO_BASE))final.v'

top-eco-parity: eco-base
	@$(STAMP) $(ECO_TOP)/eco_parity --in $(ECO_BASE) $(TOP_SETTINGS) $(TOP_SDC) $(SLICE_VIEWS) $(TOP_OPEN) \
	    $(FLOW_DIR)/top/eco_parity.tcl --out $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v \
	    $(ECO_TOP)/final.spef -- \
	    env $(TOP_BACKEND_ENV) RESULTS=$(ECO_TOP) ECO_BASE=$(ECO_BASE) $(PNR_RUN) $(FLOW_DIR)/top/eco_parity.tcl
	@grep '^eco:' $(ECO_TOP)/eco_parity.log
	@test -f $(SLICE_GDS) || { echo "top-eco-parity: $(SLICE_GDS) is missing"; exit 1; }
	@$(call merge_top_gds,$(ECO_TOP))

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------

# The slices are black boxes, compared at their pins, so their RTL stays
# out of the reference. The proof takes the settings for the whole top with
# both clocks. The spare flops take the names of their registers in a copy
# of the netlist, and the held write data may be loaded by a clock gate or
# by its own logic.
ECO_EQUIV_RTL = $(filter-out %/ore_slice.sv,$(ECO_RTL))

eco-equiv: eco-synth
	@test -f $(ECO_TOP)/final.v || { echo "eco-equiv: run top-eco-parity first"; exit 1; }
	$(PYTHON) $(ECO_DIR)/rename_registers.py --report $(ECO_TOP)/eco_parity.rpt --registers $(ECO_SYNTH)/registers.tsv \
	    $(ECO_TOP)/final.v $(ECO_TOP)/equiv_net.v
	$(call equivalence,$(ECO_TOP)/equiv,ore_top,$(ECO_EQUIV_RTL),$(ECO_TOP)/equiv_net.v,$(ECO_SYNTH)/stages,scan_out,scan_en: 0,clk pclk,$(SLICE)/views/ore_slice_slow.lib,rst_n: 0$(comma) presetn: 0,4,$(EQUIV_TOP_SETTINGS))

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

.PHONY: signoff-eco eco-checks

# The ECO's configuration, its own proof and the own checks on the ECO'd
# top. A failing part still lets the others run.
signoff-eco: eco-synth top-eco-parity
	@status=0; \
	$(SIGNOFF) run signoff/ore_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The project's checks with the ECO'd top in place of the release top. The
# four-state reset check simulates the ECO's netlist with the routed slices.
ECO_CHECKS      := $(BUILD_DIR)/checks_eco
ECO_CHECK_NAMES := scan flat-timing clock ir-sum
ECO_CHECK_FILES := $(foreach name,$(ECO_CHECK_NAMES) reset-x,$(ECO_CHECKS)/$(name).json)
ECO_CHECK_VARS   = CHECKS=$(ECO_CHECKS) SCAN_TOP_NETLIST=$(ECO_TOP)/final.v ROUTED_TOP_NETLIST=$(ECO_TOP)/final.v \
                   TOP_SPEF_DIRS=$(ECO_TOP) CLOCK_TOP_DB=$(ECO_TOP)/final.odb \
                   IR_TOP_REPORT=$(SIGNOFF_OUT)/ore_top_eco/report.json

eco-checks: $(CELL_MODELS)
	@rm -f $(ECO_CHECK_FILES)
	@for name in $(ECO_CHECK_NAMES); do $(MAKE) --no-print-directory check-$$name $(ECO_CHECK_VARS) || true; done
	@$(call run_reset_x,$(ECO_CHECKS)/reset_x,$(ECO_CHECKS)/reset-x.json) \
	    --rtl $(ECO_TOP)/final.v $(SLICE_FINAL_V) --label 'ECO netlist' --timeout 1800 || true
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_summary.py $(ECO_CHECK_FILES)
