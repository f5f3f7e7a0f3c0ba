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

.PHONY: eco-src eco-function eco-synth eco-base eco-base-bad eco-except-bad eco-guards-bad top-eco-parity eco-handoff eco-image eco-layers eco-layers-bad eco-check-outline eco-equiv eco-equiv-bad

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

# release_1.1.sha256 holds the digests of the final DEF and netlist of the
# release 1.1 top as the release run R13 built them (sha256sum in
# build/ore_top). A base that differs is refused, so the ECO never starts
# from another layout.
ECO_BASE_SUMS := $(ECO_DIR)/release_1.1.sha256
ECO_BASE_BAD  := $(ECO_BUILD)/bad_base

eco-base:
	@test -f $(TOP)/final.odb || { echo "eco-base: $(TOP)/final.odb is missing"; exit 1; }
	@cd $(TOP) && sha256sum --check --strict --quiet $(ECO_BASE_SUMS) || \
	    { echo "eco-base: $(TOP) is not the top of release 1.1"; exit 1; }
	@$(STAMP) $(ECO_BUILD)/release_1.1/base --in $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v \
	    --out $(ECO_BASE) $(ECO_BASE_DEF) $(dir $(ECO_BASE))final.v -- \
	    bash -c 'cp $(TOP)/final.odb $(ECO_BASE) && cp $(TOP)/final.def $(ECO_BASE_DEF) && \
	    cp $(TOP)/final.v $(dir $(ECO_BASE))final.v'

# The check must refuse a base whose DEF differs in one line.
eco-base-bad:
	@rm -rf $(ECO_BASE_BAD) && mkdir -p $(ECO_BASE_BAD)
	@sed '0,/^DIEAREA /s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 1 1 ) ;/' $(TOP)/final.def > $(ECO_BASE_BAD)/final.def
	@cp $(TOP)/final.v $(ECO_BASE_BAD)/final.v
	@$(call expect_refusal,cd $(ECO_BASE_BAD) && sha256sum --check --strict $(ECO_BASE_SUMS),final.def: FAILED)

# The frozen exceptions must name every cell that the ECO rewired, and no
# other. The check must refuse a list without one of them.
eco-except-bad:
	@sed 's/"rebuffer3982", //' $(ECO_PROJECT)/signoff/ore_top_eco.toml > $(ECO_BUILD)/bad_except.toml
	@$(call expect_refusal,$(PYTHON) $(ECO_DIR)/check_except.py --config $(ECO_BUILD)/bad_except.toml \
	    --report $(ECO_TOP)/eco_parity.rpt,FAIL except: not listed)

# Each guard of the ECO script must stop it on a release top with one
# fault: a spare flop on the other clock, and a second match where the
# script needs one.
ECO_GUARDS := $(ECO_BUILD)/guards
ECO_SEEDS  := clock select reset address

eco-guards-bad: eco-base
	@status=0; for name in $(ECO_SEEDS); do \
	    case $$name in \
	        clock)   message='not on a buffered clk leaf' ;; \
	        select)  message='select of index 4 is not unique' ;; \
	        reset)   message='more than one buffered copy' ;; \
	        address) message='bad-address term of apb_paddr' ;; \
	    esac; \
	    mkdir -p $(ECO_GUARDS)/$$name; \
	    env $(TOP_BACKEND_ENV) RESULTS=$(ECO_GUARDS)/$$name ECO_BASE=$(ECO_BASE) SEED=$$name \
	        SEED_DB=$(ECO_GUARDS)/$$name/base.odb $(PNR_RUN) $(ECO_PROJECT)/tests/cases/eco_seeds.tcl \
	        > $(ECO_GUARDS)/$$name/seed.log 2>&1 || { echo "eco-guards-bad: seed $$name not made"; status=1; continue; }; \
	    env $(TOP_BACKEND_ENV) RESULTS=$(ECO_GUARDS)/$$name ECO_BASE=$(ECO_GUARDS)/$$name/base.odb \
	        $(PNR_RUN) $(FLOW_DIR)/top/eco_parity.tcl > $(ECO_GUARDS)/$$name/eco.log 2>&1 && \
	        { echo "eco-guards-bad: FAIL, the script ran through seed $$name"; status=1; continue; }; \
	    if grep -q "eco: .*$$message" $(ECO_GUARDS)/$$name/eco.log; then \
	        echo "eco-guards-bad: PASS $$name, $$(grep -m1 -o "eco: .*$$message.*" $(ECO_GUARDS)/$$name/eco.log)"; \
	    else echo "eco-guards-bad: FAIL $$name stopped otherwise: $$(grep -m1 'Error' $(ECO_GUARDS)/$$name/eco.log)"; status=1; fi; \
	done; exit $$status

top-eco-parity: eco-base
	@$(STAMP) $(ECO_TOP)/eco_parity --in $(ECO_BASE) $(TOP_SETTINGS) $(TOP_SDC) $(SLICE_VIEWS) $(TOP_OPEN) \
	    $(FLOW_DIR)/top/eco_parity.tcl --out $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v \
	    $(ECO_TOP)/final.spef -- \
	    env $(TOP_BACKEND_ENV) RESULTS=$(ECO_TOP) ECO_BASE=$(ECO_BASE) $(PNR_RUN) $(FLOW_DIR)/top/eco_parity.tcl
	@grep '^eco:' $(ECO_TOP)/eco_parity.log
	@$(PYTHON) $(ECO_DIR)/check_except.py --config $(ECO_PROJECT)/signoff/ore_top_eco.toml --report $(ECO_TOP)/eco_parity.rpt
	@test -f $(SLICE_GDS) || { echo "top-eco-parity: $(SLICE_GDS) is missing"; exit 1; }
	@$(call merge_top_gds,$(ECO_TOP))

# The hand-off views of the ECO'd top, written as those of the release top
ECO_HANDOFF := $(BUILD_DIR)/handoff/ore_top_eco

eco-handoff: top-eco-parity
	$(call top_views,$(ECO_TOP),$(ECO_HANDOFF),RESULTS=$(ECO_TOP))

# The ECO's rerouted wires by layer, with the spares used (gates white,
# flops yellow), for the documents
eco-image: top-eco-parity
	$(PYTHON_KLAYOUT) $(PROJECT_DIR)/scripts/eco_picture.py --def $(ECO_TOP)/final.def \
	    --report $(ECO_TOP)/eco_parity.rpt --slice-lef $(SLICE)/views/ore_slice.lef \
	    --out $(PROJECT_DIR)/doc/images/ore_top_eco_wires.png

# M1 of the ECO's stream against the release stream, merged with the
# cells' own shapes. The frozen check counts the V1 vias with M1, so the
# mask itself is compared here. The check must refuse M2, on which the ECO
# routes.
ECO_LAYERS = $(PYTHON_KLAYOUT) $(PROJECT_DIR)/scripts/layer_xor.py --before $(TOP)/final.gds --after $(ECO_TOP)/final.gds

eco-layers: top-eco-parity
	$(ECO_LAYERS) --layers M1 --frozen M1

eco-layers-bad: top-eco-parity
	@$(call expect_refusal,$(ECO_LAYERS) --layers M2 --frozen M2,FAIL layers: frozen layers changed: M2)

eco-check-outline: eco-handoff
	$(call top_outline_check,$(ECO_TOP),$(ECO_HANDOFF))

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------

# The slices are black boxes, compared at their pins, so their RTL stays
# out of the reference. The proof runs in two links: the patched RTL
# against its own synthesis, guided by the synthesis stages, and that
# netlist against the ECO netlist, registers free. A single proof from the
# RTL to the ECO netlist stays undecided, because the stages cannot lead
# wdata_q[7:3] from the held-data clock gate to the load logic of the
# spare flops. The spare flops take the names of their registers in a copy
# of the netlist.
ECO_EQUIV_RTL    = $(filter-out %/ore_slice.sv,$(ECO_RTL))
ECO_EQUIV_NET   := $(ECO_TOP)/equiv_net.v
ECO_EQUIV_BOXES := $(SLICE)/views/ore_slice_slow.lib
ECO_EQUIV_RENAME = $(PYTHON) $(ECO_DIR)/rename_registers.py --report $(ECO_TOP)/eco_parity.rpt \
                   --registers $(ECO_SYNTH)/registers.tsv $(ECO_TOP)/final.v $(ECO_EQUIV_NET)

eco-equiv: eco-synth
	@test -f $(ECO_TOP)/final.v || { echo "eco-equiv: run top-eco-parity first"; exit 1; }
	$(call equivalence,$(ECO_TOP)/equiv_synth,ore_top,$(ECO_EQUIV_RTL),$(ECO_SYNTH_V),$(ECO_SYNTH)/stages,scan_out,scan_en: 0,clk pclk,$(ECO_EQUIV_BOXES),rst_n: 0$(comma) presetn: 0,4,$(EQUIV_ECO_SETTINGS))
	$(ECO_EQUIV_RENAME)
	$(call equivalence_netlists,$(ECO_TOP)/equiv_final,ore_top,$(ECO_SYNTH_V),$(ECO_EQUIV_NET),scan_out,scan_en: 0,clk pclk,$(ECO_EQUIV_BOXES),rst_n: 0$(comma) presetn: 0,4,$(EQUIV_ECO_SETTINGS))

# The bad input sets PARITY_SLICES bit 0 from the parity pulse of slice 1,
# the set term of bit 1, in a copy of the renamed netlist. It passes only
# when the second link finds the difference.
ECO_EQUIV_BAD := $(ECO_TOP)/equiv_bad_net.v

eco-equiv-bad: eco-synth
	@test -f $(ECO_TOP)/final.v || { echo "eco-equiv-bad: run top-eco-parity first"; exit 1; }
	$(ECO_EQUIV_RENAME)
	pulse=$$(sed -n 's/.* spare_22_aoi21_1 (\.A1(\([^)]*\)),.*/\1/p' $(ECO_EQUIV_NET)) && test -n "$$pulse" && \
	    sed "s/\( spare_22_aoi21_0 (\.A1(\)[^)]*)/\1$$pulse)/" $(ECO_EQUIV_NET) > $(ECO_EQUIV_BAD)
	test "$$(diff $(ECO_EQUIV_NET) $(ECO_EQUIV_BAD) | grep -c '^>')" = 1
	$(call equivalence_netlists,$(ECO_TOP)/equiv_bad,ore_top,$(ECO_SYNTH_V),$(ECO_EQUIV_BAD),scan_out,scan_en: 0,clk pclk,$(ECO_EQUIV_BOXES),rst_n: 0$(comma) presetn: 0,4,$(EQUIV_ECO_SETTINGS),$(EQUIV_DIFFERS))

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

.PHONY: signoff-eco eco-checks

# The ECO's configuration, its own proof and the own checks on the ECO'd
# top. A failing part still lets the others run.
signoff-eco: eco-synth top-eco-parity eco-handoff
	@status=0; \
	$(SIGNOFF) run signoff/ore_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k --no-print-directory eco-layers eco-layers-bad eco-check-outline eco-base-bad eco-except-bad eco-guards-bad || status=1; \
	$(MAKE) -k --no-print-directory eco-equiv eco-equiv-bad || status=1; \
	$(MAKE) -k --no-print-directory eco-gatesim eco-gatesim-bad || status=1; \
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

# ----------------------------------------------------------------------------
# Patched bench on the ECO's netlist
# ----------------------------------------------------------------------------

.PHONY: eco-gatesim eco-gatesim-bad

# The register runs of the patched bench on the ECO's netlist with the routed
# slices, from an unknown start and without delays, since the sign-off's
# netlist runs take the ECO's synthesis. $(1) netlist, $(2) folder; a run
# passes on the bench's own verdict.
ECO_GATESIM       := $(ECO_BUILD)/gatesim
ECO_GATESIM_TESTS := registers parity_slices
ECO_GATESIM_BENCH  = $(ECO_SRC)/tb/models/fakeram_256x128.v $(ECO_SRC)/model/ore_ref_model.sv $(ECO_SRC)/tb/ore_top_tb.sv

define run_eco_gatesim
rm -rf $(2) && mkdir -p $(2) && \
printf '%s\n' +incdir+$(ECO_SRC)/tb $(abspath $(CELL_MODELS) $(SLICE_FINAL_V) $(1) $(ECO_GATESIM_BENCH)) > $(2)/files.f && \
status=0; for test in $(ECO_GATESIM_TESTS); do \
    (cd $(2) && $(subst {files},files.f,$(subst {top},ore_top_tb,$(subst {arguments},+test=$$test,$(CHECK_SIM))))) \
        > $(2)/$$test.log 2>&1 || true; \
    if grep -q '^BENCH PASS' $(2)/$$test.log; then echo "eco-gatesim: $$test PASS"; \
    elif grep -q '^BENCH FAIL' $(2)/$$test.log; then echo "eco-gatesim: $$test FAIL, $$(grep -m1 'ERROR\|Error' $(2)/$$test.log)"; status=1; \
    else echo "eco-gatesim: $$test did not finish, $$(tail -1 $(2)/$$test.log)"; status=2; fi; \
done; exit $$status
endef

eco-gatesim: eco-src $(CELL_MODELS)
	@test -f $(ECO_TOP)/final.v || { echo "eco-gatesim: run top-eco-parity first"; exit 1; }
	@$(call run_eco_gatesim,$(ECO_TOP)/final.v,$(ECO_GATESIM))

# A netlist in which bit 0 of PARITY_SLICES never loads must fail the bench,
# not stop it.
eco-gatesim-bad: eco-src $(CELL_MODELS)
	@mkdir -p $(ECO_GATESIM)_bad
	@sed 's/\.D(eco_parity_next_0)/.D(1'"'"'b0)/' $(ECO_TOP)/final.v > $(ECO_GATESIM)_bad/final.v
	@! cmp -s $(ECO_TOP)/final.v $(ECO_GATESIM)_bad/final.v
	@status=0; ($(call run_eco_gatesim,$(ECO_GATESIM)_bad/final.v,$(ECO_GATESIM)_bad/run)) || status=$$?; \
	test $$status -eq 1 && echo "eco-gatesim-bad: PASS, the bench failed on the bad netlist"
