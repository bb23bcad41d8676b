# =============================================================================
# tools.mk -- command lines of synthesis, layout, simulation and equivalence
# =============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
OPENROAD ?= openroad
KLAYOUT  ?= klayout

comma := ,

# Synthesis: tools/synth.tcl reads SYNTH_* from the environment
SYNTH_RUN = $(GATESYN) tools/synth.tcl

# Layout session: one script, pinned threads, its own log. The hooks give
# the tool's own options, which the flow scripts append where they exist.
# Sessions that stand in for sign-off's timing also source TIMER_HOOKS.
# $(call PNR_RUN,script,log)
TIMER_HOOKS = tools/timer_hooks.tcl
PNR_RUN = PNR_HOOKS=tools/pnr_hooks.tcl TIMER_HOOKS=$(TIMER_HOOKS) $(LAYPNR) -exit -no_splash -threads $(NUM_THREADS) -log $(2) $(1)

# Pictures come from the open tools, from a DEF
# $(call IMAGE_RUN,script,log)
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(NUM_THREADS) -log $(2) $(1)

# GDS merge: $(call GDS_RUN,script,log,settings) with settings as -rd name=value
GDS_RUN = $(KLAYOUT) -zz $(3) -r $(1) > $(2) 2>&1

# Simulation of a file list
# $(call SIM_RUN,file_list,top,seed)
SIM_RUN = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# Equivalence of a layout netlist with the RTL. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down. Scan is held off and the scan outputs are
# taken off both sides.
# $(call EQUIVALENCE_RUN,folder,netlist)
define EQUIVALENCE_RUN
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(LIBS_SS)) --remove-port scan_out \
	    -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 || { tail $(1)/reference.log; exit 1; }
	@python3 scripts/drop_output.py $(2) $(1)/in/netlist.v scan_out
	@cp -r $(OUT)/synth/stages $(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN)"; \
	  echo "verilog_design2_top: $(DESIGN)"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS_SS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {'scan_en': 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; } > $(1)/job.yaml
	@cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; exit $$status
endef

# Project simulations of netlists: the scripts fill in FILELIST and TOP and
# append their plusargs
SIM_COMMAND = $(call SIM_RUN,FILELIST,TOP,1) -nospecify --threads 4
export SIM_COMMAND

# Synthesis that keeps every module boundary, for the unit areas of the
# floorplan. No constraints: the areas are read, not the timing.
# $(call UNIT_SYNTH_RUN,netlist,log)
UNIT_SYNTH_RUN = $(GATESYN) --top $(DESIGN) $(addprefix --lib ,$(LIBS_SS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
                 --hierarchical --same-polarity --threads $(NUM_THREADS) -o $(1) $(RTL_FILES) > $(2) 2>&1

# Proof from a reset that a mutant of one RTL module changes no output, for
# scripts/mutant_proof.py. The checker takes word-level cells on the golden
# side only, so the mutant is synthesized and its netlist is also proved
# against its own RTL. The script replaces TOP, OUTPUT and JOB and the words
# between @ signs, and appends the sources.
PROOF_REFERENCE = $(GATESYN) ref --top TOP $(addprefix --lib ,$(LIBS_SS)) -o OUTPUT
PROOF_SYNTH     = $(GATESYN) --top TOP $(addprefix --lib ,$(LIBS_SS)) --same-polarity --registers keep \
                  --provable --threads $(NUM_THREADS) -o OUTPUT
PROOF_CHECK     = $(EQCHECK) --config JOB

define PROOF_JOB
input_paths:
  - ['in/@GOLDEN@', 'in/@GOLDEN@.boxes']
  - ['in/@CANDIDATE@', 'in/@GOLDEN@.boxes']
verilog_design1_top: @TOP@
verilog_design2_top: @TOP@
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS_SS),'$(lib)'))]
mode: reset
reset: {@RESET@}
reset_cycles: 1
coarse_cells: true
golden_x: free
clock: ['@CLOCK@']
threads: $(NUM_THREADS)
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
trace_vcd: trace.vcd
endef
export PROOF_REFERENCE PROOF_SYNTH PROOF_CHECK PROOF_JOB

# Resets run of the RTL with every assertion, built by the simulator's
# Verilator-compatible mode. The bench binary takes the start of the RTL
# registers when it runs: all ones, or random from a seed. The error limit
# lets a run go on past the first failed assertion, so that every one that
# fails is named. scripts/assertion_runs.py fills in FILELIST, TOP, FOLDER
# and SEED.
ASSERT_BUILD  = $(POPPY) verilate --binary --timing --assert -j $(NUM_THREADS) --top-module TOP -f FILELIST -Mdir FOLDER -o bench
ASSERT_ONES   = FOLDER/bench +verilator+error+limit+100000 +verilator+rand+reset+1
ASSERT_RANDOM = FOLDER/bench +verilator+error+limit+100000 +verilator+rand+reset+2 +verilator+seed+SEED
export ASSERT_BUILD ASSERT_ONES ASSERT_RANDOM

# A failed assertion or a fatal message of the simulator, which leaves the
# exit status at 0, for scripts/crossing_test.py
SIM_ERROR_PATTERN = %(Error|Fatal)\b
export SIM_ERROR_PATTERN
