# ============================================================================
# tools.mk    Tool names and command lines
# ============================================================================

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH        := gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_RUN    := $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR     := laypnr
PNR_RUN := $(PNR) -exit

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM     := poppy
SIM_RUN := $(SIM) sim

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV        := eqcheck
EQUIV_BUDGET := 900

# Further job settings for a proof of the whole top with both clocks: the
# checker's control rule is off and the crossings are left to sign-off,
# registers without a reset may hold any value once the reset has run, and
# clock gates are taken as enables.
define EQUIV_TOP_SETTINGS
control_rule: off
unset_registers: chosen_after_reset
clock_gates: as_enables
endef

# Keys of every proof: $(1) top, $(2) Liberty files, $(3) held inputs,
# $(4) clocks, $(5) reset and its level, $(6) reset cycles, $(7) further
# settings
define EQUIV_KEYS
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(2),'$(lib)'))]
mode: replace
golden_x: free
clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(4),'$(clock)'))]
constants: {$(3)}
reset: {$(5)}
reset_cycles: $(6)
threads: $(FLOW_THREADS)
budget_wall_s: $(EQUIV_BUDGET)
report_json: 'report.json'
log_file: 'equiv.log'
$(7)
endef

# Job of one proof against the RTL's reference, guided by the synthesis
# stages, with the arguments of EQUIV_KEYS
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
coarse_cells: true
hints: ['in/stages']
$(call EQUIV_KEYS,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
endef

comma := ,

# Proof of a placed netlist against the RTL, in a folder of its own.
# $(1) folder, $(2) top, $(3) RTL files, $(4) netlist, $(5) synthesis stages,
# $(6) scan output port, $(7) held inputs, $(8) clocks, $(9) macro libraries,
# $(10) reset and its level, $(11) reset cycles, $(12) further job settings
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(file > $(1).job.yaml,$(call EQUIV_JOB,$(2),$(LIB_FILES) $(9),$(7),$(8),$(10),$(11),$(12)))
	cp $(1).job.yaml $(1)/job.yaml
	$(SYNTH) ref --top $(2) $(foreach lib,$(LIB_FILES) $(9),--lib $(lib)) \
	    --remove-port $(6) --threads $(FLOW_THREADS) -o $(1)/in/ref.v $(3)
	$(PYTHON) $(FLOW_DIR)/common/strip_ports.py --top $(2) --port $(6) $(4) $(1)/in/net.v
	cp -r $(5) $(1)/in/stages
	cd $$(realpath $(1)) && $(EQUIV) --config job.yaml
endef


# ----------------------------------------------------------------------------
# Command lines of the project checks, filled in by their scripts
# ----------------------------------------------------------------------------

# Four-state simulation with the kit's cell models, timing off
CHECK_SIM = $(SIM) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 \
             -f {files} --top {top} {arguments}

# The same run, writing the switching activity of one scope from a start time in ps
CHECK_SIM_ACTIVITY = $(SIM) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 \
                      -f {files} --top {top} --activity {activity} --activity-scope {scope} \
                      --activity-from {start} {arguments}

# Timing and power sessions in OpenROAD commands
CHECK_PNR = $(PNR) -exit -no_splash -threads $(CHECK_THREADS) {script}

endif
