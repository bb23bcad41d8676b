# =============================================================================
# Makefile -- kahayan_ctu implementation, RTL to GDS and hand-off views
# =============================================================================

DESIGN           ?= kahayan_ctu
NUM_THREADS      ?= 4
BUILD            ?= build
OUT              ?= $(BUILD)/$(DESIGN)
FLOW_DIR         ?= flow
BLOCK_DIR        ?= $(FLOW_DIR)/$(DESIGN)
FLOW_HOME        ?= /opt/orfs/flow
PLATFORM_DIR     ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES        ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC         ?= constraints/$(DESIGN).flow.sdc
SIGNOFF_SDC_DIR  ?= /opt/signoff
SIGNOFF_CONFIG   ?= signoff/$(DESIGN).toml
SYNTH_PARAMETERS ?=
LEAK_PRICE       ?= 0.04

include tools/tools.mk
-include model/model.mk

.DELETE_ON_ERROR:
.PHONY: arbiter-test arbiter-test-bad all synth floorplan place cts route finish gds views layouts signoff signoff-1.0 signoff-early ci-flow \
        check-floorplan check-floorplan-bad equivalence images pnr-script floorplan-figures clock-report delay-cells assertion-runs mutant-proof mutant-proof-bad scan-sim scan-sim-bad xcheck xcheck-bad clean FORCE

all: gds views

# -----------------------------------------------------------------------------
# Platform files
# -----------------------------------------------------------------------------
LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR   = $(PLATFORM_DIR)/lef
SRAM_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib

# $(call corner_libs,corner,vt)
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib

# LVT first, SLVT where a path needs it. RVT gives only the instantiated
# clock gate and the port driver that the constraints name.
LIBS_SS = $(call corner_libs,SS,LVT) $(call corner_libs,SS,SLVT) \
          $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(SRAM_LIBS)
LIBS_TT = $(call corner_libs,TT,LVT) $(call corner_libs,TT,SLVT) \
          $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz $(SRAM_LIBS)
LIBS_FF = $(call corner_libs,FF,LVT) $(call corner_libs,FF,SLVT) \
          $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(SRAM_LIBS)

LEF_FILES = $(LEF_DIR)/asap7_tech_1x_201209.lef \
            $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
            $(LEF_DIR)/fakeram_256x128.lef \
            $(LEF_DIR)/fakeram7_64x256.lef

GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

export DESIGN NUM_THREADS FLOW_DIR BLOCK_DIR PLATFORM_DIR FLOW_SDC
export LIBS_SS LIBS_TT LIBS_FF LEF_FILES GDS_FILES
export BUILD_DIR = $(OUT)
export NETLIST   = $(OUT)/synth.v

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage reruns when the hash of its inputs changes: its scripts, the
# settings named in STAGE_VARIABLES and the stamp of the stage before it.
STAGE_VARIABLES = DESIGN FLOW_SDC LEAK_PRICE SYNTH_PARAMETERS PLATFORM_DIR

# $(call stamp,files)
# A file that the stamp names must exist: a stamp taken without it would
# change once the file is made, and redo the stage at the next call.
define stamp
	@mkdir -p $(dir $@)
	@for file in $(1); do test -e $$file || { echo "stamp $(notdir $@): $$file does not exist"; exit 1; }; done
	@{ sha256sum $(1); $(foreach v,$(STAGE_VARIABLES),echo '$(v)=$($(v))';) } \
	    | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# The constraints of the speed grade of release 2.0 (kahayan_ctu_1200.*)
# are no input of the 1.06 GHz layouts.
SDC_GRADES  = kahayan_ctu_1200
SDC_FILES  ?= $(sort $(filter-out $(foreach grade,$(filter-out $(basename $(basename $(notdir $(FLOW_SDC)))),$(SDC_GRADES)),\
                  $(dir $(FLOW_SDC))$(grade).%),$(wildcard $(dir $(FLOW_SDC))*.sdc)))
# A block folder may read the settings of another (BLOCK_BASE_FILES), and
# its clock stage further inputs (CTS_EXTRA)
BLOCK_BASE_FILES ?=
CTS_EXTRA        ?=
LIB_SCRIPTS = $(FLOW_DIR)/lib/common.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_BASE_FILES) tools/pnr_hooks.tcl $(SDC_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth: $(OUT)/synth.v

$(OUT)/synth.hash: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)

$(OUT)/synth.v: $(OUT)/synth.hash
	@mkdir -p $(OUT)/synth
	printf '%s\n' $(abspath $(RTL_FILES)) > $(OUT)/synth/rtl.f
	SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(OUT)/synth SYNTH_FILES=$(OUT)/synth/rtl.f \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_LIBS="$(LIBS_SS)" LEAK_PRICE=$(LEAK_PRICE) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	    $(SYNTH_RUN) > $(OUT)/synth/synth.log 2>&1 || { tail -20 $(OUT)/synth/synth.log; exit 1; }
	cp $(OUT)/synth/synth.v $@
	@grep -h "FLOW-040\|^cells\|^area\|worst slack\|SLVT share" $(OUT)/synth/synth.log

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# $(call layout_stage,name,previous,scripts)
define layout_stage
$(OUT)/$(1).hash: $(if $(2),$(OUT)/$(2).odb,$(OUT)/synth.v) FORCE
	$$(call stamp,$(3) $(LIB_SCRIPTS) $(if $(2),$(OUT)/$(2).hash,$(OUT)/synth.hash))

$(OUT)/$(1).odb: $(OUT)/$(1).hash
	@mkdir -p $(OUT)/logs
	$$(call PNR_RUN,$(firstword $(3)),$(OUT)/logs/$(1).log) > /dev/null 2>&1 \
	    || { tail -30 $(OUT)/logs/$(1).log; exit 1; }
	@grep -h "^$(1) " $(OUT)/reports/$(1).rpt 2>/dev/null || true
endef

STAGE_floorplan     = $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/pins.tcl \
                      $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl $(BLOCK_DIR)/pin_order.txt
STAGE_scan_swap     = $(FLOW_DIR)/lib/scan_swap.tcl
STAGE_global_place  = $(FLOW_DIR)/lib/global_place.tcl
STAGE_scan_stitch   = $(FLOW_DIR)/lib/scan_stitch.tcl $(FLOW_DIR)/lib/scan.tcl
STAGE_detail_place  = $(FLOW_DIR)/lib/detail_place.tcl
STAGE_cts           = $(FLOW_DIR)/lib/cts.tcl $(BLOCK_DIR)/clock.tcl $(FLOW_DIR)/lib/scan_reorder.tcl \
                      $(FLOW_DIR)/lib/scan.tcl $(CTS_EXTRA)
STAGE_global_route  = $(FLOW_DIR)/lib/global_route.tcl
STAGE_detail_route  = $(FLOW_DIR)/lib/detail_route.tcl
STAGE_finish        = $(FLOW_DIR)/lib/finish.tcl $(BLOCK_DIR)/eco.tcl

$(eval $(call layout_stage,1_floorplan,,$(STAGE_floorplan)))
$(eval $(call layout_stage,2_scan_swap,1_floorplan,$(STAGE_scan_swap)))
$(eval $(call layout_stage,3_global_place,2_scan_swap,$(STAGE_global_place)))
$(eval $(call layout_stage,4_scan_stitch,3_global_place,$(STAGE_scan_stitch)))
$(eval $(call layout_stage,5_detail_place,4_scan_stitch,$(STAGE_detail_place)))
$(eval $(call layout_stage,6_cts,5_detail_place,$(STAGE_cts)))
$(eval $(call layout_stage,7_global_route,6_cts,$(STAGE_global_route)))
$(eval $(call layout_stage,8_detail_route,7_global_route,$(STAGE_detail_route)))
$(eval $(call layout_stage,9_finish,8_detail_route,$(STAGE_finish)))

floorplan: $(OUT)/1_floorplan.odb
place:     $(OUT)/5_detail_place.odb $(OUT)/5_detail_place.def
cts:       $(OUT)/6_cts.odb
route:     $(OUT)/8_detail_route.odb
finish:    $(OUT)/9_finish.odb

# finish.tcl writes the final DEF beside its database
$(OUT)/final.def: $(OUT)/9_finish.odb

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
gds: $(OUT)/final.gds

# The finish stage writes final.def beside its database, so the GDS follows
# the stage's stamp. A rerun of the merge changes the GDS's sum, since the
# GDS carries the time it was written, and with it the extraction's stamp.
$(OUT)/final.gds.hash: $(OUT)/9_finish.odb FORCE
	$(call stamp,$(FLOW_DIR)/lib/gds_merge.py $(OUT)/9_finish.hash)

$(OUT)/final.gds: $(OUT)/final.gds.hash
	$(call GDS_RUN,$(FLOW_DIR)/lib/gds_merge.py,$(OUT)/logs/gds_merge.log,\
	    -rd def=$(OUT)/final.def -rd top=$(DESIGN) -rd out=$@ \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fakeram.*' \
	    -rd lefs="$(LEF_FILES)" -rd gds="$(GDS_FILES)") || { tail $(OUT)/logs/gds_merge.log; exit 1; }
	@tail -1 $(OUT)/logs/gds_merge.log

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The timing views and the parasitics view come from sign-off's extraction,
# because the flow's own leaves out the kit's via resistances and its models
# missed sign-off's port slack by up to 12 ps. Each corner's model is written
# in a session of its own, from constraints without the port driving cell,
# which would count into every arc of the model.
VIEW_SDC       ?= constraints/$(DESIGN).func.sdc
# The mode constraints of the layout's speed grade: PREFIX.func.sdc, PREFIX.shift.sdc
MODE_SDC_PREFIX ?= constraints/$(DESIGN)
VIEW_DIR        = $(OUT)/views
VIEW_CORNERS    = ss tt ff
EXTRACTION_DIR  = $(OUT)/extraction

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN).$(corner).lib) \
       $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).spef \
       $(VIEW_DIR)/$(DESIGN).sdc $(OUT)/final.gds

$(VIEW_DIR)/constraints.hash: FORCE
	$(call stamp,$(SDC_FILES))

$(VIEW_DIR)/constraints.stamp: $(VIEW_DIR)/constraints.hash
	@mkdir -p $(VIEW_DIR)/constraints
	for file in $(SDC_FILES); do sed '/set_driving_cell/d' $$file > $(VIEW_DIR)/constraints/$$(basename $$file); done
	touch $@

# Sign-off's extraction
$(OUT)/extraction.hash: $(OUT)/final.def $(OUT)/final.gds FORCE
	$(call stamp,$(OUT)/final.def $(OUT)/final.gds $(SIGNOFF_CONFIG))

# Sign-off extracts the DEF that its configuration names, which must be this
# one. The sums of the DEF and GDS are taken before the run and kept beside
# the extraction, for the hand-off to compare.
$(EXTRACTION_DIR)/layout.sha256: $(OUT)/extraction.hash
	@mkdir -p $(OUT)/logs
	@sha256sum $(OUT)/final.def $(OUT)/final.gds > $(OUT)/logs/extraction.sha256
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(EXTRACTION_DIR) -j $(NUM_THREADS) \
	    > $(OUT)/logs/extraction.log 2>&1 || { tail -5 $(OUT)/logs/extraction.log; exit 1; }
	@grep -E "^[A-Z]+ +parasitics " $(OUT)/logs/extraction.log || true
	@tail -1 $(OUT)/logs/extraction.log | grep -q "^SIGNOFF PARTIAL " \
	    || { tail -5 $(OUT)/logs/extraction.log; echo "the extraction did not end in SIGNOFF PARTIAL"; exit 1; }
	@for corner in $(call corner_name,$(VIEW_CORNERS)); do test -s $(EXTRACTION_DIR)/parasitics/$$corner.spef \
	    || { echo "no $$corner parasitics in $(EXTRACTION_DIR)"; exit 1; }; done
	@grep -q "\"$$(head -1 $(OUT)/logs/extraction.sha256 | cut -c1-64)\"" $(EXTRACTION_DIR)/report.json \
	    || { echo "sign-off extracted another DEF than $(OUT)/final.def (see $(SIGNOFF_CONFIG))"; exit 1; }
	@mv $(OUT)/logs/extraction.sha256 $@

# Timing models, one stamp a corner
.PRECIOUS: $(VIEW_DIR)/$(DESIGN).%.lib.hash

$(VIEW_DIR)/$(DESIGN).%.lib.hash: $(OUT)/9_finish.odb $(EXTRACTION_DIR)/layout.sha256 $(VIEW_DIR)/constraints.stamp FORCE
	$(call stamp,scripts/handoff_model.tcl $(TIMER_HOOKS) $(OUT)/9_finish.hash $(OUT)/extraction.hash $(VIEW_DIR)/constraints.hash)

$(VIEW_DIR)/$(DESIGN).%.lib: $(VIEW_DIR)/$(DESIGN).%.lib.hash
	@mkdir -p $(OUT)/logs
	LIBERTY_CORNER=$* LIBERTY_DB=$(OUT)/9_finish.odb LIBERTY_FILE=$@ \
	LIBERTY_SPEF=$(EXTRACTION_DIR)/parasitics/$(call corner_name,$*).spef \
	LIBERTY_SDC=$(VIEW_DIR)/constraints/$(notdir $(VIEW_SDC)) \
	    $(call PNR_RUN,scripts/handoff_model.tcl,$(OUT)/logs/views_$*.log) > /dev/null \
	    || { tail -20 $(OUT)/logs/views_$*.log; exit 1; }

$(VIEW_DIR)/$(DESIGN).spef: $(EXTRACTION_DIR)/layout.sha256
	cp $(EXTRACTION_DIR)/parasitics/TT.spef $@

# One session writes the abstract first, then the netlist and SDC
$(VIEW_DIR)/$(DESIGN).lef.hash: $(OUT)/9_finish.odb $(VIEW_DIR)/constraints.stamp FORCE
	$(call stamp,$(FLOW_DIR)/lib/views.tcl $(OUT)/9_finish.hash $(VIEW_DIR)/constraints.hash)

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/$(DESIGN).lef.hash
	@mkdir -p $(OUT)/logs
	VIEW_SDC=$(VIEW_DIR)/constraints/$(notdir $(VIEW_SDC)) VIEW_DIR=$(VIEW_DIR) \
	    $(call PNR_RUN,$(FLOW_DIR)/lib/views.tcl,$(OUT)/logs/views.log) > /dev/null \
	    || { tail -20 $(OUT)/logs/views.log; exit 1; }

$(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).sdc: $(VIEW_DIR)/$(DESIGN).lef

# -----------------------------------------------------------------------------
# Floorplan figures
# -----------------------------------------------------------------------------
# Standard-cell area per unit, from a synthesis that keeps module boundaries,
# and the free row area per floorplan zone after the scan swap
floorplan-figures: $(OUT)/unit_area/netlist.v $(OUT)/2_scan_swap.odb
	python3 scripts/unit_area.py $(OUT)/unit_area/netlist.v $(DESIGN) $(LIBS_SS)
	@$(call PNR_RUN,scripts/free_area.tcl,$(OUT)/logs/free_area.log) | grep '^free'

$(OUT)/unit_area/netlist.v: $(OUT)/synth.hash
	@mkdir -p $(dir $@)
	$(call UNIT_SYNTH_RUN,$@,$(OUT)/unit_area/synth.log) || { tail -20 $(OUT)/unit_area/synth.log; exit 1; }

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# Insertion delay and skew of each clock on the routed design, one session a
# corner
CLOCK_CORNERS = ss tt ff

clock-report: $(foreach corner,$(CLOCK_CORNERS),$(OUT)/reports/clock_$(corner).rpt)
	@cat $^

$(OUT)/reports/clock_%.rpt: $(OUT)/9_finish.odb $(FLOW_DIR)/lib/clock_report.tcl
	CLOCK_CORNER=$* $(call PNR_RUN,$(FLOW_DIR)/lib/clock_report.tcl,$(OUT)/logs/clock_$*.log) > /dev/null \
	    || { tail -20 $(OUT)/logs/clock_$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------
# The worst hold path through every delay and hold cell, one session per mode
# and corner, then the cells counted by endpoint class, by the check that
# binds them and by the repair that inserted them. Stages before routing use
# placement estimates.
DELAY_STAGE   ?= 9_finish
DELAY_SPEF    ?= $(if $(filter 9_finish,$(DELAY_STAGE)),$(OUT)/final.spef)
DELAY_MODES    = func shift
DELAY_CORNERS  = ss ff
DELAY_TABLES   = $(foreach mode,$(DELAY_MODES),$(foreach corner,$(DELAY_CORNERS),\
                     $(OUT)/delay/$(DELAY_STAGE).$(mode).$(corner).txt))

delay-cells: $(DELAY_TABLES) scripts/delay_cells.py
	python3 scripts/delay_cells.py $(DELAY_TABLES) | tee $(OUT)/reports/$(DELAY_STAGE).delay_cells.rpt

$(OUT)/delay/$(DELAY_STAGE).%.txt: $(OUT)/$(DELAY_STAGE).odb $(FLOW_DIR)/lib/delay_cells.tcl
	@mkdir -p $(dir $@) $(OUT)/logs
	DELAY_DB=$< DELAY_OUT=$@ DELAY_MODE=$(word 1,$(subst ., ,$*)) DELAY_CORNER=$(word 2,$(subst ., ,$*)) \
	DELAY_SDC=$(MODE_SDC_PREFIX).$(word 1,$(subst ., ,$*)).sdc DELAY_SPEF=$(DELAY_SPEF) \
	    $(call PNR_RUN,$(FLOW_DIR)/lib/delay_cells.tcl,$(OUT)/logs/delay_$(DELAY_STAGE).$*.log) > /dev/null \
	    || { tail -20 $(OUT)/logs/delay_$(DELAY_STAGE).$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Assertion runs
# -----------------------------------------------------------------------------
# The resets run of the RTL with every assertion, from all ones and from
# three random starts
assertion-runs:
	@python3 scripts/assertion_runs.py --out $(OUT)/assertion_runs --jobs $(NUM_THREADS)

# -----------------------------------------------------------------------------
# Mutant proof
# -----------------------------------------------------------------------------
# Mutant 90 of sign-off's draw inverts bit 3 of the settling count's
# decrement. The proof covers every output of the AHB slave from the AHB
# reset on.
mutant-proof:
	@python3 scripts/mutant_proof.py --bit 3 --out $(OUT)/mutant_proof

# Bit 0 of the same decrement ends the busy run after four cycles, so the
# proof must fail on it by its own verdict; the target fails otherwise.
mutant-proof-bad:
	@python3 scripts/mutant_proof.py --bit 0 --out $(OUT)/mutant_proof_bad; status=$$?; \
	if [ $$status -eq 0 ]; then echo "the mutant proof passed bit 0 of the decrement"; exit 1; \
	elif [ $$status -eq 1 ]; then echo "the mutant proof failed on bit 0 of the decrement, as it must"; \
	else echo "the mutant proof did not finish on bit 0 of the decrement"; exit 1; fi

# Every grant of the bank arbiter against a round-robin model, the test of
# sign-off's surviving mutant 22 of the 2.0 RTL (one term of the search
# stuck at 0). Its bad case runs it on a copy with that term stuck at 0 for
# last grant 2, step 1.
ARBITER_OUT = $(BUILD)/arbiter_test

arbiter-test:
	@mkdir -p $(ARBITER_OUT)
	@printf '%s\n' $(abspath rtl/ctu_bank_arbiter.sv tests/arbiter/arbiter_tb.sv) > $(ARBITER_OUT)/good.f
	@$(call SIM_RUN,$(ARBITER_OUT)/good.f,arbiter_tb,1) > $(ARBITER_OUT)/good.log 2>&1; status=$$?; \
	grep -q "^ARBITER TEST PASS" $(ARBITER_OUT)/good.log && [ $$status -eq 0 ] \
	    && echo "arbiter test: PASS ($$(grep '^arbiter:' $(ARBITER_OUT)/good.log))" \
	    || { tail -20 $(ARBITER_OUT)/good.log; echo "arbiter test: FAIL"; exit 1; }

arbiter-test-bad:
	@mkdir -p $(ARBITER_OUT)
	@sed 's/if (last_grant\[last\] && request\[(last + step) % PORTS\] && !taken)/if (last_grant[last] \&\& request[(last + step) % PORTS] \&\& !(last == 2 \&\& step == 1) \&\& !taken)/' \
	    rtl/ctu_bank_arbiter.sv > $(ARBITER_OUT)/ctu_bank_arbiter_stuck.sv
	@if cmp -s rtl/ctu_bank_arbiter.sv $(ARBITER_OUT)/ctu_bank_arbiter_stuck.sv; then \
	    echo "arbiter test's bad case: the term was not found to mutate"; exit 1; fi
	@printf '%s\n' $(abspath $(ARBITER_OUT)/ctu_bank_arbiter_stuck.sv tests/arbiter/arbiter_tb.sv) > $(ARBITER_OUT)/bad.f
	@$(call SIM_RUN,$(ARBITER_OUT)/bad.f,arbiter_tb,1) > $(ARBITER_OUT)/bad.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "ARBITER TEST FAIL" $(ARBITER_OUT)/bad.log; then \
	    echo "arbiter test failed on the stuck term, as it must ($$(grep '^arbiter:' $(ARBITER_OUT)/bad.log))"; \
	else tail -20 $(ARBITER_OUT)/bad.log; echo "arbiter test passed or did not finish on the stuck term"; exit 1; fi

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
SCAN_NETLIST ?= $(VIEW_DIR)/$(DESIGN).v
SCAN_REPORT  ?= $(OUT)/reports/scan_chains.rpt
SCAN_CUT     ?= 7
scan_shift    = python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT)

scan-sim: $(SCAN_NETLIST)
	@$(scan_shift) --out $(OUT)/scan

# A copy of the netlist with one chain cut must fail by its own verdict on
# that chain; the target fails otherwise.
scan-sim-bad: $(SCAN_NETLIST)
	@if $(scan_shift) --out $(OUT)/scan_bad --break $(SCAN_CUT); then \
	    echo "the scan shift passed a cut chain"; exit 1; \
	elif grep -qE '^ *$(SCAN_CUT) .*FAIL$$' $(OUT)/scan_bad/sim.log; then \
	    echo "the scan shift failed on the cut chain, as it must"; \
	else echo "the scan shift did not finish on the cut chain"; exit 1; fi

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------
XCHECK_NETLIST ?= $(VIEW_DIR)/$(DESIGN).v

xcheck: $(XCHECK_NETLIST)
	@python3 scripts/xcheck.py --out $(OUT)/xcheck --netlist $(XCHECK_NETLIST)

# The RTL copy without the rsp_valid reset must fail by the check's own
# verdict; the target fails otherwise.
xcheck-bad:
	@if python3 scripts/xcheck.py --out $(OUT)/xcheck_bad --bad; then \
	    echo "the four-state check passed the RTL without the rsp_valid reset"; exit 1; \
	elif grep -q '^XCHECK FAIL' $(OUT)/xcheck_bad/bad_rtl.log; then \
	    echo "the four-state check failed on the missing rsp_valid reset, as it must"; \
	else echo "the four-state check did not finish on the bad RTL"; exit 1; fi

# -----------------------------------------------------------------------------
# Sign-off and CI
# -----------------------------------------------------------------------------
# The floorplan check holds the placed design, whose DEF the floorplan fault
# of sign-off plants in, and the routed design to the scan and layer
# targets. ECO 1 is applied to the 1.0 layout (release 1.1), the spare
# groups to the 1.1 layout (release 1.2) and ECO 3 to the spares of the 1.2
# layout (release 1.3), each signed off in its own configuration, and
# release 2.0, the 1,200 MHz grade, is a new layout of the 1.3 RTL with its
# own configuration too. SIGNOFF_FLAGS is empty, so that sign-off's record
# check holds every configuration within 2% of runs/signoff.csv. The record
# is renewed only on request (make signoff SIGNOFF_FLAGS=--record), and a
# release runs with --release.
#
# The stages need the layouts before them, not their sign-off verdicts. So
# make signoff first builds the five layouts and their views in turn, and
# then runs the five configurations' checks and sign-off runs two at a time
# (the next starts when one ends), at SIGNOFF_JOBS threads each. A sign-off
# run of this block takes up to about 16 GB in its first minutes, and three
# side by side took all 47 GB of the machine (run 19). In that second part
# every database, and every file that the runs share, is held as built
# (HELD, passed to each make below it), so that no two runs take the same
# content stamp.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 6
SIGNOFF_SIDE  ?= 2
HELD          ?=
SIGNOFF_HELD   = -o $(OUT)/9_finish.odb -o $(OUT)/2_scan_swap.def -o $(OUT)/5_detail_place.def \
                 -o $(ECO_OUT)/9_finish.odb -o $(ECO_SRC)/src.hash -o $(ECO_OUT)/2_scan_swap.def \
                 -o $(SPARE_OUT)/9_finish.odb -o $(SPARE_OUT)/2_scan_swap.def -o $(SPARE_OUT)/plan/plan.tcl \
                 -o $(ECO3_OUT)/9_finish.odb -o $(ECO3_SRC)/src.hash -o $(ECO3_OUT)/2_scan_swap.def \
                 -o $(ECO3_OUT)/patch/patch.tcl \
                 -o $(G12_OUT)/9_finish.odb -o $(G12_SRC)/src.hash -o $(G12_OUT)/2_scan_swap.def \
                 -o $(G12_OUT)/5_detail_place.def -o $(G12_OUT)/final.def -o $(G12_OUT)/plan/plan.tcl

# The layouts and views of the five releases, in turn
layouts: gds views $(OUT)/2_scan_swap.def $(OUT)/5_detail_place.def
	$(MAKE) --no-print-directory eco $(ECO_SRC)/src.hash $(ECO_OUT)/2_scan_swap.def
	$(MAKE) --no-print-directory spare $(SPARE_OUT)/2_scan_swap.def
	$(MAKE) --no-print-directory eco3 eco3-synth $(ECO3_SRC)/src.hash $(ECO3_OUT)/2_scan_swap.def
	$(MAKE) --no-print-directory g1200 g1200-synth $(G12_SRC)/src.hash
	$(MAKE) --no-print-directory g1200-run RULE="$(G12_OUT)/2_scan_swap.def $(G12_OUT)/5_detail_place.def"

signoff: layouts
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_SIDE) --output-sync=target $(SIGNOFF_HELD) HELD="$(SIGNOFF_HELD)" \
	    NUM_THREADS=$(SIGNOFF_JOBS) g1200-signoff signoff-1.0 eco-signoff spare-signoff eco3-signoff

# The checks and sign-off run of release 1.0
signoff-1.0:
	$(MAKE) --no-print-directory $(HELD) check-floorplan
	$(MAKE) --no-print-directory $(HELD) check-floorplan FLOORPLAN_CHECK_DEF=$(OUT)/final.def
	$(MAKE) --no-print-directory $(HELD) scan-sim
	$(MAKE) --no-print-directory $(HELD) xcheck
	$(MAKE) --no-print-directory $(HELD) clock-report
	$(MAKE) --no-print-directory $(HELD) delay-cells
	$(MAKE) --no-print-directory $(HELD) assertion-runs
	$(MAKE) --no-print-directory $(HELD) mutant-proof mutant-proof-bad
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)

# Constraints and taps on the placed design, before routing
signoff-early: $(OUT)/5_detail_place.def
	signoff run signoff/$(DESIGN).toml --early $(OUT)/5_detail_place.def

# Through detailed placement, then the floorplan check and equivalence
ci-flow: place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-bad
	$(MAKE) --no-print-directory equivalence

FORCE:

clean:
	rm -rf $(OUT)

# -----------------------------------------------------------------------------
# DEF copies and pictures
# -----------------------------------------------------------------------------
# Make deletes a file that a pattern rule made on the way to another unless
# the file is precious, so the stamps of the pattern rules are marked so.
.PRECIOUS: $(OUT)/%.def.hash

$(OUT)/%.def.hash: $(OUT)/%.odb FORCE
	$(call stamp,$(FLOW_DIR)/lib/write_def.tcl $(OUT)/$*.hash)

$(OUT)/%.def: $(OUT)/%.def.hash
	@mkdir -p $(OUT)/logs
	DEF_SOURCE=$(OUT)/$*.odb DEF_TARGET=$@ $(call PNR_RUN,$(FLOW_DIR)/lib/write_def.tcl,$(OUT)/logs/$*.def.log) > /dev/null

images: $(OUT)/images/5_detail_place.placement.png $(OUT)/images/5_detail_place.congestion.png \
        $(OUT)/images/final.layout.png

# $(OUT)/images/STAGE.MODE.png, MODE one of layout, placement, power, congestion
$(OUT)/images/%.png: FORCE
	@mkdir -p $(OUT)/images $(OUT)/logs
	$(MAKE) --no-print-directory $(HELD) $(OUT)/$(basename $*).def
	IMAGE_DEF=$(OUT)/$(basename $*).def IMAGE_PNG=$@ IMAGE_MODE=$(subst .,,$(suffix $*)) \
	    $(call IMAGE_RUN,$(FLOW_DIR)/lib/image.tcl,$(OUT)/logs/$*.image.log) > /dev/null

# A script of one's own in a layout session with the flow's settings
pnr-script:
	@mkdir -p $(OUT)/logs
	$(call PNR_RUN,$(SCRIPT),$(OUT)/logs/script.log)

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------
# $(call floorplan_check,start_def,placed_def,log)
floorplan_check = CHECK_START_DEF=$(1) CHECK_PLACED_DEF=$(2) CHECK_SPARE_PLAN=$(CHECK_SPARE_PLAN) \
    CHECK_SPARE_USED=$(CHECK_SPARE_USED) \
    $(call PNR_RUN,scripts/check_floorplan.tcl,$(3)) > $(3).out 2>&1; status=$$?; \
    grep -E '^(PASS|FAIL) |passed, ' $(3).out || tail -20 $(3).out; exit $$status

FLOORPLAN_CHECK_DEF ?= $(OUT)/5_detail_place.def
CHECK_SPARE_PLAN    ?=
CHECK_SPARE_USED    ?=
check-floorplan: $(OUT)/2_scan_swap.def $(FLOORPLAN_CHECK_DEF)
	@mkdir -p $(OUT)/logs
	@$(call floorplan_check,$(OUT)/2_scan_swap.def,$(FLOORPLAN_CHECK_DEF),$(OUT)/logs/check_floorplan.log)

# The check must fail on this small case, by its own verdict rather than a
# crash; the target fails otherwise.
FLOORPLAN_BAD = tests/cases/floorplan_bad/placed.def
check-floorplan-bad:
	@mkdir -p $(OUT)/logs
	@if ( $(call floorplan_check,$(FLOORPLAN_BAD),$(FLOORPLAN_BAD),$(OUT)/logs/check_floorplan_bad.log) ); then \
	    echo "the floorplan check passed a bad floorplan"; exit 1; \
	elif grep -q "passed, [1-9][0-9]* failed" $(OUT)/logs/check_floorplan_bad.log.out; then \
	    echo "the floorplan check failed on the bad case, as it must"; \
	else echo "the floorplan check did not finish on the bad case"; exit 1; fi

# -----------------------------------------------------------------------------
# Netlists and equivalence
# -----------------------------------------------------------------------------
.PRECIOUS: $(OUT)/%.v.hash

$(OUT)/%.v.hash: $(OUT)/%.odb FORCE
	$(call stamp,$(FLOW_DIR)/lib/write_netlist.tcl $(OUT)/$*.hash)

$(OUT)/%.v: $(OUT)/%.v.hash
	@mkdir -p $(OUT)/logs
	NETLIST_SOURCE=$(OUT)/$*.odb NETLIST_TARGET=$@ $(call PNR_RUN,$(FLOW_DIR)/lib/write_netlist.tcl,$(OUT)/logs/$*.netlist.log) > /dev/null

# The last netlist of the placement flow against the RTL
EQUIVALENCE_NETLIST ?= $(OUT)/5_detail_place.v
equivalence: $(EQUIVALENCE_NETLIST)
	$(call EQUIVALENCE_RUN,$(realpath $(OUT))/equivalence,$(abspath $(EQUIVALENCE_NETLIST)))

# Hand-off package, after the views that it takes
include handoff.mk

# ECO 1 on the 1.0 layout
include eco/eco.mk

# Release 1.2, spare cells on the 1.1 layout
include spare/spare.mk

# Release 1.3, ECO 3 on the spare cells of 1.2, metal masks alone
include eco3/eco3.mk

# Release 2.0, the 1,200 MHz speed grade of the 1.3 function, a new layout
include g1200/g1200.mk

# -----------------------------------------------------------------------------
# Path classes
# -----------------------------------------------------------------------------
# The worst setup path of each class of the plan with its SRAM, cell and
# wire delay, at SS in the functional mode, on a stage's database: the
# routed one with sign-off's parasitics, the others with the flow's
# estimates
CLASS_STAGE ?= 5_detail_place
CLASS_SPEF  ?= $(if $(filter 9_finish,$(CLASS_STAGE)),$(EXTRACTION_DIR)/parasitics/SS.spef)

path-classes: $(OUT)/$(CLASS_STAGE).odb $(FLOW_DIR)/lib/path_classes.tcl $(if $(CLASS_SPEF),$(EXTRACTION_DIR)/layout.sha256)
	@mkdir -p $(OUT)/reports $(OUT)/logs
	CLASS_DB=$< CLASS_OUT=$(OUT)/reports/$(CLASS_STAGE).classes.rpt CLASS_CORNER=ss \
	CLASS_SDC=$(MODE_SDC_PREFIX).func.sdc CLASS_SPEF=$(CLASS_SPEF) \
	CLASS_PROPAGATED=$(if $(filter 1_% 2_% 3_% 4_% 5_%,$(CLASS_STAGE)),0,1) \
	    $(call PNR_RUN,$(FLOW_DIR)/lib/path_classes.tcl,$(OUT)/logs/classes_$(CLASS_STAGE).log) > /dev/null \
	    || { tail -20 $(OUT)/logs/classes_$(CLASS_STAGE).log; exit 1; }
	@cat $(OUT)/reports/$(CLASS_STAGE).classes.rpt
