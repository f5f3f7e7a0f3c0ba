# ============================================================================
# Makefile    Samsun-ORE build, checks and hand-off
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include flow/flow.mk
-include model/model.mk
include scripts/checks.mk

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_OUT   := $(BUILD_DIR)/signoff

.PHONY: all test test-function test-flow test-early handoff signoff signoff-slice signoff-top doc-images clean

all: slice-final top-final

handoff: slice-handoff top-handoff

# ----------------------------------------------------------------------------
# Test suite (continuous integration)
# ----------------------------------------------------------------------------

test: test-function test-flow test-early

test-function:
	$(SIGNOFF) run signoff/ore_slice.toml -j $(SIGNOFF_CORES) --only lock,design \
	    --out $(SIGNOFF_OUT)/ci_slice_function
	$(SIGNOFF) run signoff/ore_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/ci_top_function

test-flow: flow-ci

test-early: slice-global top-synth
	$(SIGNOFF) run signoff/ore_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE)/4_global.def \
	    --out $(SIGNOFF_OUT)/ci_slice_early
	$(SIGNOFF) run signoff/ore_top.toml -j $(SIGNOFF_CORES) --early $(TOP)/synth.v \
	    --out $(SIGNOFF_OUT)/ci_top_early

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

signoff-slice:
	$(SIGNOFF) run signoff/ore_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

signoff-top: signoff-slice
	$(SIGNOFF) run signoff/ore_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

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
