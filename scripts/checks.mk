# ============================================================================
# checks.mk    Project checks beside sign-off, and their bad inputs
# ============================================================================

CHECKS        := $(BUILD_DIR)/checks
CHECK_THREADS := 4
CHECK_SCRIPTS := $(PROJECT_DIR)/scripts
CHECK_CASES   := $(PROJECT_DIR)/tests/cases
CHECK_PYTHON  := $(PYTHON) -B

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

first_existing = $(firstword $(wildcard $(1)) $(lastword $(1)))

SLICE_FINAL_V := $(SLICE)/final.v
TOP_FINAL_V   := $(TOP)/final.v

# Routed netlists and SPEF from the flow (the slice's beside its timing
# views), or those that sign-off writes
ROUTED_SLICE_NETLIST ?= $(SLICE_FINAL_V) $(BUILD_DIR)/signoff/ore_slice/layout/final.v
ROUTED_TOP_NETLIST   ?= $(TOP_FINAL_V) $(BUILD_DIR)/signoff/ore_top/layout/final.v
SLICE_SPEF_DIRS      ?= $(SLICE) $(SLICE)/views $(BUILD_DIR)/signoff/ore_slice/parasitics
TOP_SPEF_DIRS        ?= $(TOP) $(BUILD_DIR)/signoff/ore_top/parasitics

# The kit's cell models exist only as RVT. The LVT and SLVT names get copies
# with the same function, made outside the repository.
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS    := $(addprefix $(KIT_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_MODELS   := $(foreach vt,R L SL,$(foreach model,$(KIT_MODELS),$(CHECKS)/cells/$(vt)_$(notdir $(model))))
SRAM_MODEL    := $(PROJECT_DIR)/tb/models/fakeram_256x128.v

$(CHECKS)/cells/R_%.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@cp $< $@

$(CHECKS)/cells/L_%.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@sed -E 's/(_ASAP7_75t)_R\b/\1_L/g' $< > $@

$(CHECKS)/cells/SL_%.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@sed -E 's/(_ASAP7_75t)_R\b/\1_SL/g' $< > $@

# ----------------------------------------------------------------------------
# All checks, one after the other, with a line each at the end
# ----------------------------------------------------------------------------

# Timing, IR and power run once per speed grade, each a result of its own.
# The constraints read the grade from ORE_GRADE.
CHECK_GRADES := 800mhz 1ghz
graded        = $(foreach grade,$(CHECK_GRADES),$(1)-$(grade))

CHECK_NAMES := scan reset-x apb-reset $(call graded,flat-timing) clock slvt utilization $(call graded,ir-sum) \
               $(call graded,virus-power)
CHECK_FILES := $(foreach name,$(CHECK_NAMES),$(CHECKS)/$(name).json)

# Grade of a graded target, such as 1ghz of check-flat-timing-1ghz-bad
target_grade = $(lastword $(subst -, ,$(patsubst %-bad,%,$@)))

# A bad-input target passes only when its check failed on a figure that it
# measured, not for want of an input.
EXPECT_MISS = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/expect_miss.py

.PHONY: checks checks-bad

checks: $(CELL_MODELS)
	@rm -f $(CHECK_FILES)
	@for name in $(CHECK_NAMES); do $(MAKE) --no-print-directory check-$$name || true; done
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_summary.py $(CHECK_FILES)

checks-bad: $(CELL_MODELS)
	@status=0; for name in $(CHECK_NAMES); do $(MAKE) --no-print-directory check-$$name-bad || status=1; done; \
	    exit $$status

# ============================================================================
# Scan shift
# ============================================================================

.PHONY: check-scan check-scan-bad

SCAN_SLICE_NETLIST ?= $(call first_existing,$(SLICE_FINAL_V) $(SLICE)/5_placed.v $(SLICE)/4_global.v)
SCAN_TOP_NETLIST   ?= $(call first_existing,$(TOP_FINAL_V) $(TOP)/5_placed.v $(TOP)/4_global.v)

run_scan = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_scan.py --slice-netlist $(1) --top-netlist $(2) \
    --lef $(CELL_LEFS) $(SRAM_LEF) --models $(CELL_MODELS) $(SRAM_MODEL) --bench $(PROJECT_DIR)/tb/ore_scan_tb.sv \
    --simulator '$(CHECK_SIM)' --work $(3) --json $(3).json

check-scan: $(CELL_MODELS)
	@$(call run_scan,$(SCAN_SLICE_NETLIST),$(SCAN_TOP_NETLIST),$(CHECKS)/scan)

# A slice whose chain 2 hangs on a clock gate with its test enable tied
# low, and a slice with chains of two flops under the top's own chains
check-scan-bad: $(CELL_MODELS)
	@$(call run_scan,$(CHECK_CASES)/scan_gated_chain.v,$(SCAN_TOP_NETLIST),$(CHECKS)/bad/scan) || true
	@$(EXPECT_MISS) $(CHECKS)/bad/scan.json
	@$(call run_scan,$(CHECK_CASES)/scan_short_slice.v,$(SCAN_TOP_NETLIST),$(CHECKS)/bad/scan_bound) || true
	@$(EXPECT_MISS) $(CHECKS)/bad/scan_bound.json

# ============================================================================
# Control outputs after reset
# ============================================================================

.PHONY: check-reset-x check-reset-x-bad

# The routed slice with its spare cells, else the synthesized one
RESET_X_NETLIST ?= $(call first_existing,$(SLICE_FINAL_V) $(SLICE)/synth.v)

run_reset_x = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_reset_x.py --design $(PROJECT_DIR)/design.json \
    --models $(CELL_MODELS) $(SRAM_MODEL) --bench $(PROJECT_DIR)/tb/ore_reset_x_tb.sv \
    --simulator '$(CHECK_SIM)' --work $(1) --json $(2)

check-reset-x: $(CELL_MODELS)
	@$(call run_reset_x,$(CHECKS)/reset_x,$(CHECKS)/reset-x.json) --slice-netlist $(RESET_X_NETLIST)

# A top whose seq_gnt_valid register has no reset
check-reset-x-bad: $(CELL_MODELS)
	@$(call run_reset_x,$(CHECKS)/bad/reset_x,$(CHECKS)/bad/reset-x.json) \
	    --rtl $(CHECK_CASES)/reset_x_unreset_top.sv || true
	@$(EXPECT_MISS) $(CHECKS)/bad/reset-x.json

# ============================================================================
# APB reset at the APB slave
# ============================================================================

.PHONY: check-apb-reset check-apb-reset-bad

run_apb_reset = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_apb_reset.py --design $(PROJECT_DIR)/design.json \
    --models $(CELL_MODELS) $(SRAM_MODEL) --bench $(PROJECT_DIR)/tb/ore_apb_reset_tb.sv \
    --simulator '$(CHECK_SIM)' --work $(1) --json $(2)

check-apb-reset: $(CELL_MODELS)
	@$(call run_apb_reset,$(CHECKS)/apb_reset,$(CHECKS)/apb-reset.json)

# A synchronizer that asserts at once, one whose output is ANDed with a
# registered copy, which passes a fall in the cycle after a release, and one
# flop that releases at the first edge
check-apb-reset-bad: $(CELL_MODELS)
	@$(call run_apb_reset,$(CHECKS)/bad/apb_reset,$(CHECKS)/bad/apb-reset.json) \
	    --replace rtl/ore_reset_sync.sv $(CHECK_CASES)/apb_reset_sync_async.sv || true
	@$(EXPECT_MISS) $(CHECKS)/bad/apb-reset.json
	@$(call run_apb_reset,$(CHECKS)/bad/apb_reset_and,$(CHECKS)/bad/apb-reset-and.json) \
	    --replace rtl/ore_reset_sync.sv $(CHECK_CASES)/apb_reset_sync_and.sv || true
	@$(EXPECT_MISS) $(CHECKS)/bad/apb-reset-and.json
	@$(call run_apb_reset,$(CHECKS)/bad/apb_reset_one_flop,$(CHECKS)/bad/apb-reset-one-flop.json) \
	    --replace rtl/ore_reset_sync.sv $(CHECK_CASES)/apb_reset_sync_one_flop.sv || true
	@$(EXPECT_MISS) $(CHECKS)/bad/apb-reset-one-flop.json

# ============================================================================
# Flat timing of top and slices
# ============================================================================

FLAT_TIMING_CHECKS := $(call graded,check-flat-timing)

.PHONY: $(FLAT_TIMING_CHECKS) $(addsuffix -bad,$(FLAT_TIMING_CHECKS))

run_flat_timing = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_flat_timing.py --grade $(target_grade) \
    --corner SS $(LIB_FILES) $(SRAM_LIB) --corner FF $(LIB_FILES_FF) $(SRAM_LIB) \
    --script $(CHECK_SCRIPTS)/flat_timing.tcl --pnr '$(CHECK_PNR)' --threads $(CHECK_THREADS)

$(FLAT_TIMING_CHECKS):
	@$(run_flat_timing) --slice-netlist $(ROUTED_SLICE_NETLIST) --top-netlist $(ROUTED_TOP_NETLIST) \
	    --slice-spef $(SLICE_SPEF_DIRS) --top-spef $(TOP_SPEF_DIRS) --sdc $(PROJECT_DIR)/constraints/ore_top.MODE.sdc \
	    --work $(CHECKS)/flat_timing_$(target_grade) --json $(CHECKS)/flat-timing-$(target_grade).json

# Eight stand-in slices of two flops each, under a clk of 50 ps (800mhz)
# or 40 ps (1ghz)
FLAT_CASE := $(CHECK_CASES)/flat_timing

$(addsuffix -bad,$(FLAT_TIMING_CHECKS)):
	@$(run_flat_timing) --slice-netlist $(FLAT_CASE)/ore_slice.v --top-netlist $(FLAT_CASE)/ore_top.v \
	    --slice-spef $(FLAT_CASE)/ore_slice.spef --top-spef $(FLAT_CASE)/ore_top.spef --sdc $(FLAT_CASE)/fast_clock.sdc \
	    --work $(CHECKS)/bad/flat_timing_$(target_grade) --json $(CHECKS)/bad/flat-timing-$(target_grade).json || true
	@$(EXPECT_MISS) $(CHECKS)/bad/flat-timing-$(target_grade).json

# ============================================================================
# Clock insertion delay and skew
# ============================================================================

.PHONY: check-clock check-clock-bad

# The routed database, else the last one after the clock tree
CLOCK_SLICE_DB ?= $(SLICE)/final.odb $(sort $(wildcard $(SLICE)/*cts*.odb))
CLOCK_TOP_DB   ?= $(TOP)/final.odb $(sort $(wildcard $(TOP)/*cts*.odb))

# Arrivals do not depend on the grade, but the constraints stop without one,
# so they are read at the grade that the flow builds for.
CLOCK_GRADE := 1ghz

check-clock:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_clock.py --grade $(CLOCK_GRADE) \
	    --slice-db $(CLOCK_SLICE_DB) --top-db $(CLOCK_TOP_DB) \
	    --slice-netlist $(ROUTED_SLICE_NETLIST) --top-netlist $(ROUTED_TOP_NETLIST) \
	    --slice-spef $(SLICE_SPEF_DIRS) --top-spef $(TOP_SPEF_DIRS) --libs $(LIB_FILES) $(SRAM_LIB) \
	    --slice-lib $(SLICE)/views/ore_slice_slow.lib --slice-sdc $(PROJECT_DIR)/constraints/ore_slice.func.sdc \
	    --top-sdc $(PROJECT_DIR)/constraints/ore_top.func.sdc --script $(CHECK_SCRIPTS)/clock_arrival.tcl \
	    --pnr '$(CHECK_PNR)' --threads $(CHECK_THREADS) --work $(CHECKS)/clock --json $(CHECKS)/clock.json

# Slice arrivals that spread over 210 ps and reach 612 ps
check-clock-bad:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_clock.py --arrivals slice $(CHECK_CASES)/clock_arrivals_skewed.tsv \
	    --work $(CHECKS)/bad/clock --json $(CHECKS)/bad/clock.json || true
	@$(EXPECT_MISS) $(CHECKS)/bad/clock.json

# ============================================================================
# SLVT share
# ============================================================================

.PHONY: check-slvt check-slvt-bad

SLVT_SLICE_NETLIST ?= $(call first_existing,$(SLICE_FINAL_V) $(SLICE)/synth.v)
SLVT_TOP_NETLIST   ?= $(call first_existing,$(TOP_FINAL_V) $(TOP)/synth.v)

check-slvt:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_slvt.py --level slice ore_slice $(SLVT_SLICE_NETLIST) \
	    --level top ore_top $(SLVT_TOP_NETLIST) --json $(CHECKS)/slvt.json

# Two of four logic cells in SLVT
check-slvt-bad:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_slvt.py --level slice ore_slice $(CHECK_CASES)/slvt_heavy.v \
	    --json $(CHECKS)/bad/slvt.json || true
	@$(EXPECT_MISS) $(CHECKS)/bad/slvt.json

# ============================================================================
# Slice utilization and top channels
# ============================================================================

.PHONY: check-utilization check-utilization-bad

UTIL_SLICE_DEF ?= $(call first_existing,$(SLICE)/final.def $(SLICE)/5_placed.def)
UTIL_TOP_DEF   ?= $(call first_existing,$(TOP)/final.def $(TOP)/5_placed.def)

run_utilization = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_utilization.py --slice-def $(1) --top-def $(2) \
    --slice-settings $(SLICE_SETTINGS) --area-tcl $(FLOW_DIR)/common/area.tcl \
    --lef $(CELL_LEFS) $(SRAM_LEF) $(SLICE)/views/ore_slice.lef --json $(3)

check-utilization:
	@$(call run_utilization,$(UTIL_SLICE_DEF),$(UTIL_TOP_DEF),$(CHECKS)/utilization.json)

# A slice core with a sixtieth of its area in cells
check-utilization-bad:
	@$(call run_utilization,$(CHECK_CASES)/utilization_sparse_slice.def,$(UTIL_TOP_DEF),$(CHECKS)/bad/utilization.json) \
	    || true
	@$(EXPECT_MISS) $(CHECKS)/bad/utilization.json

# ============================================================================
# IR drop of slice and top together
# ============================================================================

IR_SUM_CHECKS := $(call graded,check-ir-sum)

.PHONY: $(IR_SUM_CHECKS) $(addsuffix -bad,$(IR_SUM_CHECKS))

# Sign-off runs of both levels at each grade
IR_RUNS                ?= $(BUILD_DIR)/signoff
IR_SLICE_REPORT_800mhz ?= $(IR_RUNS)/ore_slice/report.json
IR_TOP_REPORT_800mhz   ?= $(IR_RUNS)/ore_top/report.json
IR_SLICE_REPORT_1ghz   ?= $(IR_RUNS)/ore_slice_1ghz/report.json
IR_TOP_REPORT_1ghz     ?= $(IR_RUNS)/ore_top_1ghz/report.json

# Sign-off takes power and drop at the typical corner, 0.7 V on ASAP7
IR_SUPPLY := 0.7

run_ir_sum = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_ir_sum.py --grade $(target_grade) --slice-report $(1) \
    --top-report $(2) --hot-spots $(3) --supply $(IR_SUPPLY) --json $(4)

$(IR_SUM_CHECKS):
	@$(call run_ir_sum,$(IR_SLICE_REPORT_$(target_grade)),$(IR_TOP_REPORT_$(target_grade)),\
	    $(CHECKS)/ir_hotspots_$(target_grade).txt,$(CHECKS)/ir-sum-$(target_grade).json)

# 800mhz: a top VDD drop of 1.95% at virus power, which takes the sum past 3%.
# 1ghz: a top VDD drop of 1.68% against its 1.6%, so 3.08% in the sum.
IR_CASE_800mhz := $(CHECK_CASES)/ir_sum_over
IR_CASE_1ghz   := $(CHECK_CASES)/ir_sum_over_1ghz

$(addsuffix -bad,$(IR_SUM_CHECKS)):
	@$(call run_ir_sum,$(IR_CASE_$(target_grade))/ore_slice/report.json,\
	    $(IR_CASE_$(target_grade))/ore_top/report.json,$(CHECKS)/bad/ir_hotspots_$(target_grade).txt,\
	    $(CHECKS)/bad/ir-sum-$(target_grade).json) || true
	@$(EXPECT_MISS) $(CHECKS)/bad/ir-sum-$(target_grade).json

# ============================================================================
# Virus against sustained power
# ============================================================================

VIRUS_POWER_CHECKS := $(call graded,check-virus-power)

.PHONY: $(VIRUS_POWER_CHECKS) $(addsuffix -bad,$(VIRUS_POWER_CHECKS))

# The routed database and its netlist, else the placed ones
power_stage = $(if $(wildcard $(1)/final.odb),final,5_placed)
POWER_SLICE_DB      ?= $(SLICE)/$(call power_stage,$(SLICE)).odb
POWER_SLICE_NETLIST ?= $(SLICE)/$(call power_stage,$(SLICE)).v
POWER_TOP_DB        ?= $(TOP)/$(call power_stage,$(TOP)).odb
POWER_TOP_NETLIST   ?= $(TOP)/$(call power_stage,$(TOP)).v

# The bench runs at the clk period of each grade's design description. An
# SRAM accessed every cycle takes the specification's power at that grade.
POWER_DESIGN_800mhz   := $(PROJECT_DIR)/design.json
POWER_DESIGN_1ghz     := $(PROJECT_DIR)/designs/ore_top_1ghz.json
SRAM_ACCESS_MW_800mhz := 3.0
SRAM_ACCESS_MW_1ghz   := 3.75
SRAM_IDLE_MW          := 0.2

run_virus_power = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_virus_power.py --grade $(target_grade) \
    --design $(POWER_DESIGN_$(target_grade)) --root $(PROJECT_DIR) \
    --slice-netlist $(POWER_SLICE_NETLIST) --top-netlist $(POWER_TOP_NETLIST) \
    --slice-db $(POWER_SLICE_DB) --top-db $(POWER_TOP_DB) --slice-spef $(SLICE_SPEF_DIRS) --top-spef $(TOP_SPEF_DIRS) \
    --libs $(LIB_FILES_TT) $(SRAM_LIB) --slice-lib $(SLICE)/views/ore_slice_typical.lib \
    --slice-sdc $(PROJECT_DIR)/constraints/ore_slice.func.sdc --top-sdc $(PROJECT_DIR)/constraints/ore_top.func.sdc \
    --models $(CELL_MODELS) $(SRAM_MODEL) --simulator '$(CHECK_SIM)' --simulator-activity '$(CHECK_SIM_ACTIVITY)' \
    --pnr '$(CHECK_PNR)' --script $(CHECK_SCRIPTS)/power.tcl --threads $(CHECK_THREADS) \
    --sram-mw $(SRAM_ACCESS_MW_$(target_grade)) $(SRAM_IDLE_MW) \
    --virus $(1) --workload +test=workload --work $(2) --json $(3)

$(VIRUS_POWER_CHECKS): $(CELL_MODELS)
	@$(call run_virus_power,+test=virus,$(CHECKS)/virus_power_$(target_grade),\
	    $(CHECKS)/virus-power-$(target_grade).json)

# The latency test offered as the virus
$(addsuffix -bad,$(VIRUS_POWER_CHECKS)): $(CELL_MODELS)
	@$(call run_virus_power,@$(CHECK_CASES)/virus_power_light.args,$(CHECKS)/bad/virus_power_$(target_grade),\
	    $(CHECKS)/bad/virus-power-$(target_grade).json) || true
	@$(EXPECT_MISS) $(CHECKS)/bad/virus-power-$(target_grade).json
