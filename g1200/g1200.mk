# =============================================================================
# g1200.mk -- release 2.0, the 1,200 MHz speed grade of the 1.3 function
# =============================================================================
# A new layout of the 1.3 RTL (the frozen RTL with ECO 1's and ECO 3's
# patches) with the speed grade's own patch, the reset gates of the commit
# crossing, at 830 ps, with
# the 1.3 outline, macro places, pins, pin order and power grid. The block's
# own layout rules run in a second make with the grade's constraints, block
# folder and build folder.

G12_NAME     = $(DESIGN)_1200
G12_OUT      = $(BUILD)/$(G12_NAME)
G12_SRC      = $(G12_OUT)/src
G12_CONFIG   = signoff/$(G12_NAME).toml
G12_PATCHES  = eco/rtl.patch eco/bench.patch eco3/rtl.patch eco3/bench.patch $(wildcard g1200/rtl.patch)
G12_RTL      = $(patsubst rtl/%,$(G12_SRC)/rtl/%,$(RTL_FILES))
G12_BLOCK    = $(FLOW_DIR)/$(G12_NAME)

# The grade's clock stage reads the spare plan from the environment
SPARE_PLAN  ?=
export SPARE_PLAN

# The block's own rules run in a second make with OUT set to the grade's
# folder, which must not see these.
ifneq ($(OUT),$(G12_OUT))

.PHONY: g1200-src g1200-synth g1200-place g1200-cts g1200-route g1200-finish g1200

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The 1.0 RTL and bench stay as they are; the patches go to a copy.
g1200-src: $(G12_SRC)/src.hash

$(G12_OUT)/src.hash: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(G12_PATCHES))

$(G12_SRC)/src.hash: $(G12_OUT)/src.hash
	rm -rf $(G12_SRC) && mkdir -p $(G12_SRC)
	cp -r rtl tb $(G12_SRC)/
	for patch in $(G12_PATCHES); do patch -s -p1 -d $(G12_SRC) < $$patch || exit 1; done
	cp $< $@

# -----------------------------------------------------------------------------
# Synthesis and layout
# -----------------------------------------------------------------------------
# The block's rules with the grade's constraints and block folder
# The clock stage places the spare groups (SPARE_PLAN). The plan is that of
# release 1.2, made by its own procedure (spare/spare_plan.py: the group's
# contents, a grid of 32 um and 16 um in the centre zone, reach 32 and 16 um,
# groups added where a cell is out of reach) on the 2.0 placement, so the
# stages from the clock tree on need the placed design's plan.
G12_SPARE_PLAN = $(G12_OUT)/plan/plan.tcl
G12_SUB_MAKE   = $(MAKE) --no-print-directory $(HELD) OUT=$(G12_OUT) RTL_FILES="$(G12_RTL)" \
                 FLOW_SDC=constraints/$(G12_NAME).flow.sdc VIEW_SDC=constraints/$(G12_NAME).func.sdc \
                 MODE_SDC_PREFIX=constraints/$(G12_NAME) BLOCK_DIR=$(G12_BLOCK) \
                 BLOCK_BASE_FILES="$(FLOW_DIR)/$(DESIGN)/setup.tcl $(FLOW_DIR)/$(DESIGN)/clock.tcl" \
                 CTS_EXTRA="$(G12_BLOCK)/spares.tcl $(G12_SPARE_PLAN)" SPARE_PLAN=$(G12_SPARE_PLAN) \
                 SIGNOFF_CONFIG=$(G12_CONFIG)

.PHONY: g1200-placed-files
g1200-placed-files: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) $(G12_OUT)/5_detail_place.v $(G12_OUT)/5_detail_place.def

$(G12_OUT)/plan.hash: FORCE | g1200-placed-files
	$(call stamp,spare/spare_plan.py eco/netlist_patch.py $(G12_OUT)/5_detail_place.v $(G12_OUT)/5_detail_place.def)

$(G12_SPARE_PLAN): $(G12_OUT)/plan.hash
	@mkdir -p $(G12_OUT)/logs
	python3 spare/spare_plan.py --netlist $(G12_OUT)/5_detail_place.v --def $(G12_OUT)/5_detail_place.def \
	    --lef $(LEF_FILES) --out $(G12_OUT)/plan > $(G12_OUT)/logs/spare_plan.log 2>&1 \
	    || { cat $(G12_OUT)/logs/spare_plan.log; exit 1; }
	@tail -4 $(G12_OUT)/plan/plan.rpt

g1200-synth: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) $(G12_OUT)/synth.v

g1200-place: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) place

g1200-cts: $(G12_SRC)/src.hash $(G12_SPARE_PLAN)
	@$(G12_SUB_MAKE) cts

g1200-route: $(G12_SRC)/src.hash $(G12_SPARE_PLAN)
	@$(G12_SUB_MAKE) route

g1200-finish: $(G12_SRC)/src.hash $(G12_SPARE_PLAN)
	@$(G12_SUB_MAKE) finish

g1200: $(G12_SRC)/src.hash $(G12_SPARE_PLAN)
	@$(G12_SUB_MAKE) gds views

# Any rule of the block on the grade's folder: make g1200-run RULE=...
g1200-run: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) $(RULE)

# -----------------------------------------------------------------------------
# The project's own checks
# -----------------------------------------------------------------------------
.PHONY: g1200-check-placed g1200-check g1200-scan-sim g1200-xcheck g1200-assertion-runs g1200-reports \
        g1200-classes g1200-images g1200-signoff g1200-handoff g1200-check-lef g1200-check-liberty \
        g1200-check-dropin g1200-check-dropin-bad g1200-check-lef-bad g1200-check-liberty-bad \
        crossing-test crossing-test-bad

# The floorplan and scan check on the placed design, whose DEF the floorplan
# fault plants in, and on the routed design with its spare plan
g1200-check-placed: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) check-floorplan

g1200-check: $(G12_SRC)/src.hash $(G12_SPARE_PLAN)
	@$(G12_SUB_MAKE) check-floorplan FLOORPLAN_CHECK_DEF=$(G12_OUT)/final.def CHECK_SPARE_PLAN=$(G12_SPARE_PLAN)

# Scan shift through every chain and the four-state reset check on the
# netlist of the routed design, the RTL check on the 2.0 RTL
g1200-scan-sim: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) scan-sim

g1200-xcheck: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) $(G12_OUT)/views/$(DESIGN).v
	@python3 scripts/xcheck.py --out $(G12_OUT)/xcheck --netlist $(G12_OUT)/views/$(DESIGN).v --rtl $(G12_SRC)/rtl

# The resets run of the 2.0 RTL with every assertion
g1200-assertion-runs: $(G12_SRC)/src.hash
	@python3 scripts/assertion_runs.py --out $(G12_OUT)/assertion_runs --rtl $(G12_SRC)/rtl --jobs $(NUM_THREADS)

# The power-up runs of the commit crossing from random starts, with hclk
# idle until after the initialization and with clk idle and rst_n low. The
# 1.3 RTL, which lacks the reset gates, must fail them by the test's own
# verdict.
CROSSING_OUT = $(BUILD)/crossing_test
CROSSING_1_3 = $(CROSSING_OUT)/rtl_1_3

crossing-test: $(G12_SRC)/src.hash
	@python3 scripts/crossing_test.py --rtl $(G12_SRC)/rtl --out $(CROSSING_OUT)/release_2_0 --jobs $(NUM_THREADS)

crossing-test-bad:
	@rm -rf $(CROSSING_1_3) && mkdir -p $(CROSSING_1_3) && cp -r rtl $(CROSSING_1_3)/
	@for patch in eco/rtl.patch eco3/rtl.patch; do patch -s -p1 -d $(CROSSING_1_3) < $$patch || exit 1; done
	@python3 scripts/crossing_test.py --rtl $(CROSSING_1_3)/rtl --out $(CROSSING_OUT)/release_1_3 --jobs $(NUM_THREADS); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^CROSSING TEST FAIL" $(CROSSING_OUT)/release_1_3/*.log; then \
	    echo "the crossing test failed on the 1.3 RTL, as it must"; \
	elif [ $$status -eq 0 ]; then echo "the crossing test passed the 1.3 RTL"; exit 1; \
	else echo "the crossing test did not run on the 1.3 RTL"; exit 1; fi

# Clock trees, delay cells and the path classes at placement and routed
g1200-reports: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) clock-report
	@$(G12_SUB_MAKE) delay-cells
	@$(G12_SUB_MAKE) path-classes CLASS_STAGE=5_detail_place
	@$(G12_SUB_MAKE) path-classes CLASS_STAGE=9_finish

g1200-images: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) images $(G12_OUT)/images/final.clock.png

# -----------------------------------------------------------------------------
# Sign-off and hand-off
# -----------------------------------------------------------------------------
g1200-signoff: g1200 g1200-synth
	$(MAKE) --no-print-directory $(HELD) g1200-check-placed
	$(MAKE) --no-print-directory $(HELD) g1200-check
	$(MAKE) --no-print-directory $(HELD) g1200-scan-sim
	$(MAKE) --no-print-directory $(HELD) g1200-xcheck
	$(MAKE) --no-print-directory $(HELD) g1200-reports
	$(MAKE) --no-print-directory $(HELD) g1200-assertion-runs
	$(MAKE) --no-print-directory $(HELD) crossing-test crossing-test-bad
	signoff run $(G12_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS)

G12_RELEASE = HANDOFF_RELEASE="2.0, 1,200 MHz" \
              HANDOFF_CHANGE="the 1,200 MHz speed grade (830 ps) of the 1.3 function with the reset gates of the commit crossing, a new layout with the 1.3 outline, pins and top straps" \
              HANDOFF_RUN="$(G12_RUN)" HANDOFF_SPARES=$(G12_OUT)/spares.csv
G12_RUN    ?= run 25, the reset gates of the commit crossing

g1200-handoff: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) $(G12_RELEASE) handoff
	@$(MAKE) --no-print-directory g1200-check-dropin

g1200-check-lef:
	@$(G12_SUB_MAKE) check-lef

g1200-check-liberty:
	@$(G12_SUB_MAKE) check-liberty

# The views' checks on their bad inputs (two pins swapped, a setup arc shifted)
g1200-check-lef-bad:
	@$(G12_SUB_MAKE) check-lef-bad

g1200-check-liberty-bad:
	@$(G12_SUB_MAKE) check-liberty-bad

# The drop-in: the 2.0 abstract's outline and pins against those of 1.3,
# the abstract of the 1.3 views, which its hand-off package copies
G12_DROPIN_LEF ?= $(G12_OUT)/handoff/$(DESIGN).lef
G12_DROPIN_REF  = $(ECO3_OUT)/views/$(DESIGN).lef

g1200-check-dropin:
	@python3 scripts/check_dropin.py --design $(DESIGN) --lef $(G12_DROPIN_LEF) --reference $(G12_DROPIN_REF)

# A copy of the abstract with one pin moved by three tracks must fail by the
# check's own verdict; the target fails otherwise.
g1200-check-dropin-bad:
	@mkdir -p $(G12_OUT)/view_checks
	@cp $(G12_DROPIN_LEF) $(G12_OUT)/view_checks/moved.lef
	@python3 tests/cases/lef_bad/move_pin.py $(G12_OUT)/view_checks/moved.lef req0_valid 0.144
	@if $(MAKE) --no-print-directory g1200-check-dropin G12_DROPIN_LEF=$(G12_OUT)/view_checks/moved.lef \
	        > $(G12_OUT)/view_checks/dropin_bad.log; then \
	    echo "the drop-in check passed a moved pin"; exit 1; \
	elif grep -q "^FAIL pin req0_valid" $(G12_OUT)/view_checks/dropin_bad.log; then \
	    echo "the drop-in check failed on the moved pin, as it must"; \
	else cat $(G12_OUT)/view_checks/dropin_bad.log; echo "the drop-in check did not finish on the moved pin"; exit 1; fi

endif
