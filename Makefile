# ============================================================================
# Makefile    Samsun-ORE build, checks and hand-off
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include flow/flow.mk
-include model/model.mk
include scripts/checks.mk

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 7
SIGNOFF_OUT   := $(BUILD_DIR)/signoff

.PHONY: all test test-function test-layout test-flow test-early handoff signoff signoff-slice signoff-top doc-images clean

all: slice-final top-final

handoff: slice-handoff top-handoff

# ----------------------------------------------------------------------------
# Test suite (continuous integration)
# ----------------------------------------------------------------------------

# The function checks and the layout part run side by side. One bench
# serves both grades, so design, bench, coverage and mutants run once, at
# the top of the 800 MHz grade; every configuration's lock and constraints
# are read. The APB reset check runs on the RTL, so it runs here too.
test:
	$(MAKE) --no-print-directory -j 2 test-function test-layout

test-layout: test-flow
	$(MAKE) --no-print-directory test-early

test-function:
	$(SIGNOFF) run signoff/ore_slice.toml -j $(SIGNOFF_CORES) --only lock,design \
	    --out $(SIGNOFF_OUT)/ci_slice_function
	$(SIGNOFF) run signoff/ore_slice_1ghz.toml -j $(SIGNOFF_CORES) --only lock,design \
	    --out $(SIGNOFF_OUT)/ci_slice_1ghz_function
	$(SIGNOFF) run signoff/ore_top_1ghz.toml -j $(SIGNOFF_CORES) --only lock,design \
	    --out $(SIGNOFF_OUT)/ci_top_1ghz_function
	$(SIGNOFF) run signoff/ore_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/ci_top_function
	$(MAKE) --no-print-directory check-apb-reset check-apb-reset-bad

test-flow: flow-ci

EARLY_CONFIGS := ore_slice ore_slice_1ghz ore_top ore_top_1ghz

test-early: $(addprefix early-,$(EARLY_CONFIGS))

early-ore_slice early-ore_slice_1ghz: early-%: slice-global
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(SLICE)/4_global.def --out $(SIGNOFF_OUT)/ci_$*_early

early-ore_top early-ore_top_1ghz: early-%: top-synth
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(TOP)/synth.v --out $(SIGNOFF_OUT)/ci_$*_early

# ----------------------------------------------------------------------------
# Sign-off, one level at a time
# ----------------------------------------------------------------------------

# make signoff rebuilds both levels to GDS and the hand-off views, then runs
# the sign-off command at each level and every own check with its bad input.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

# A failing level still lets the checks run, and the target fails at the end.
signoff: all handoff
	@status=0; \
	$(MAKE) --no-print-directory slice-check-outline top-check-outline slice-check-outline-bad || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-bad || status=1; \
	exit $$status

# Both grades of a level are judged side by side, the slices before the
# tops, since each top takes the slice's report of its grade. A failing
# grade leaves the other grade's runs going. Two runs with --record each
# write their own rows of runs/signoff.csv when they end, and the release
# run's record check finds a row that was lost.
SLICE_CONFIGS := ore_slice ore_slice_1ghz
TOP_CONFIGS   := ore_top ore_top_1ghz

signoff-slice:
	$(MAKE) --no-print-directory -k -j 2 $(addprefix signoff-config-,$(SLICE_CONFIGS))

signoff-top:
	@$(MAKE) --no-print-directory signoff-slice || true
	$(MAKE) --no-print-directory -k -j 2 $(addprefix signoff-config-,$(TOP_CONFIGS))

signoff-config-%:
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/$*.log 2>&1 \
	    || { tail -40 $(SIGNOFF_OUT)/$*.log; exit 1; }
	@tail -40 $(SIGNOFF_OUT)/$*.log

# ----------------------------------------------------------------------------
# Layout pictures of the documents, reduced from the flow's own
# ----------------------------------------------------------------------------

DOC_IMAGES := doc/images

# The top's pictures are drawn from its stream with the routing and the
# supply grid hidden, the second with the spare groups marked.
LAYOUT_PICTURE = $(PYTHON_KLAYOUT) $(PROJECT_DIR)/scripts/layout_picture.py --gds $(TOP)/final.gds \
    --top-plan $(TOP)/plan.json --slice-plan $(SLICE)/plan.json --width 960

doc-images: slice-image slice-final top-image top-gds
	convert $(SLICE)/placed.png -resize 400x -colors 256 $(DOC_IMAGES)/ore_slice_placed.png
	convert $(SLICE)/final.png -resize 400x -colors 256 $(DOC_IMAGES)/ore_slice_final.png
	convert $(TOP)/placed.png -resize 640x -colors 256 $(DOC_IMAGES)/ore_top_placed.png
	$(LAYOUT_PICTURE) --out $(DOC_IMAGES)/ore_top_final.png
	$(LAYOUT_PICTURE) --spares --out $(DOC_IMAGES)/ore_top_spares.png

clean:
	rm -rf $(BUILD_DIR)/ore_slice $(BUILD_DIR)/ore_top $(BUILD_DIR)/signoff
