# =============================================================================
# eco.mk -- ECO 1, inclusive descriptor limit, on the 1.0 layout
# =============================================================================

ECO_NAME     = $(DESIGN)_eco1
ECO_OUT      = $(BUILD)/$(ECO_NAME)
ECO_SRC      = $(ECO_OUT)/src
ECO_BASE     = $(BUILD)/$(DESIGN)
ECO_PATCHES  ?= eco/rtl.patch eco/bench.patch
ECO_RTL      = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# The block's own rules run in a second make with OUT set to the ECO's
# folder, which must not see these.
ifneq ($(OUT),$(ECO_OUT))

.PHONY: eco-src eco-synth

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The frozen RTL and bench stay as they are; the patches go to a copy.
eco-src: $(ECO_SRC)/src.hash

$(ECO_OUT)/src.hash: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES))

$(ECO_SRC)/src.hash: $(ECO_OUT)/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cp $< $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
# The block's own synthesis rule, run on the copy; later ECO stages take
# its content stamp.
eco-synth: $(ECO_SRC)/src.hash
	@$(MAKE) --no-print-directory OUT=$(ECO_OUT) RTL_FILES="$(ECO_RTL)" $(ECO_OUT)/synth.v

# -----------------------------------------------------------------------------
# Functional patch
# -----------------------------------------------------------------------------
# The change reaches the page bank, decided and status bits of the stage-2
# queue's entries and head (bits 11:0 of the pushed word).
ECO_CHANGED = 'g_check\[\d\]\.u_stage2\.u_stage2_queue\.(g_entry\[\d+\]\.data|head_data)\[(\d|1[01])\]\$$_DFF_P_'
ECO_EXCEPT  = signoff/$(ECO_NAME).except.toml

.PHONY: eco-patch eco-except eco-route

eco-patch: $(ECO_OUT)/patch/patch.tcl

$(ECO_OUT)/patch.hash: FORCE | eco-synth $(ECO_BASE)/9_finish.v $(ECO_BASE)/final.def
	$(call stamp,eco/netlist_patch.py $(ECO_OUT)/synth.hash $(ECO_BASE)/9_finish.hash)

$(ECO_OUT)/patch/patch.tcl: $(ECO_OUT)/patch.hash
	python3 eco/netlist_patch.py --routed $(ECO_BASE)/9_finish.v --patched $(ECO_OUT)/synth.v \
	    --lef $(LEF_FILES) --changed $(ECO_CHANGED) --def $(ECO_BASE)/final.def \
	    --out $(ECO_OUT)/patch --except-toml $(ECO_OUT)/patch/$(notdir $(ECO_EXCEPT))
	@cmp -s $(ECO_OUT)/patch/$(notdir $(ECO_EXCEPT)) $(ECO_EXCEPT) \
	    || { echo "the removed cells differ from $(ECO_EXCEPT); make eco-except writes it again"; exit 1; }

# Sign-off's list of removed cells, written from the patch and committed
eco-except: $(ECO_OUT)/patch.hash
	python3 eco/netlist_patch.py --routed $(ECO_BASE)/9_finish.v --patched $(ECO_OUT)/synth.v \
	    --lef $(LEF_FILES) --changed $(ECO_CHANGED) --def $(ECO_BASE)/final.def \
	    --out $(ECO_OUT)/patch --except-toml $(ECO_EXCEPT)

# -----------------------------------------------------------------------------
# Placement and routing of the patch
# -----------------------------------------------------------------------------
ECO_SCRIPTS = eco/eco_common.tcl $(LIB_SCRIPTS)
ECO_RUN     = ECO_DIR=eco BUILD_DIR=$(ECO_OUT) ECO_PATCH=$(ECO_OUT)/patch/patch.tcl

eco-route: $(ECO_OUT)/1_patch_route.odb

# Each stamp takes the stage before it as a prerequisite, so that the
# stamp file it names exists when it is taken.
$(ECO_OUT)/1_patch_route.hash: $(ECO_OUT)/patch/patch.tcl FORCE
	$(call stamp,eco/patch_route.tcl $(ECO_SCRIPTS) $(ECO_OUT)/patch.hash)

$(ECO_OUT)/1_patch_route.odb: $(ECO_OUT)/1_patch_route.hash | $(ECO_OUT)/patch/patch.tcl
	@mkdir -p $(ECO_OUT)/logs
	$(ECO_RUN) ECO_START_DB=$(ECO_BASE)/9_finish.odb ECO_OUT_DB=$@ ECO_OUT_DEF=$(ECO_OUT)/1_patch_route.def \
	    $(call PNR_RUN,eco/patch_route.tcl,$(ECO_OUT)/logs/1_patch_route.log) > /dev/null 2>&1 \
	    || { tail -30 $(ECO_OUT)/logs/1_patch_route.log; exit 1; }
	@grep -h "^ECO:\|^1_patch_route " $(ECO_OUT)/logs/1_patch_route.log

# -----------------------------------------------------------------------------
# Repair round on sign-off's parasitics
# -----------------------------------------------------------------------------
# Sign-off extracts the patched layout alone, and the round repairs what
# misses on that extraction. Its database is the ECO's final one, which the
# block's own rules (GDS, views, reports) then take with OUT set to the ECO's
# folder and that database held as built.
ECO_CONFIG     = signoff/$(ECO_NAME).toml
ECO_SUB_MAKE   = $(MAKE) --no-print-directory $(HELD) OUT=$(ECO_OUT) SIGNOFF_CONFIG=$(ECO_CONFIG) -o $(ECO_OUT)/9_finish.odb

.PHONY: eco eco-gds eco-views eco-reports eco-picture eco-limits eco-cases eco-scan-sim eco-xcheck eco-signoff \
        eco-handoff eco-check-lef eco-check-liberty

# Sign-off's timing of the patched layout gives its parasitics and its port
# budgets' frame; a miss there is what the round repairs, so the build does
# not judge this reading. It has its own folder and log, and make prints
# only its slack lines, marked as a reading before repair.
ECO_SIGNOFF_SDC = $(ECO_OUT)/extraction_route/timing/func/FF/effective.sdc

$(ECO_OUT)/extraction_route/parasitics/FF.spef: $(ECO_OUT)/1_patch_route.odb
	@mkdir -p $(ECO_OUT)/logs
	@echo "timing reading of the patched layout before repair, not judged by the build: $(ECO_OUT)/logs/extraction_route.log"
	-signoff run $(ECO_CONFIG) --only slack -D layout=1_patch_route --out $(ECO_OUT)/extraction_route \
	    -j $(NUM_THREADS) > $(ECO_OUT)/logs/extraction_route.log 2>&1
	@grep -iE "^ *[A-Z]+ +slack" $(ECO_OUT)/logs/extraction_route.log | sed 's/^/before repair: /' || true
	@test -s $(ECO_OUT)/extraction_route/parasitics/SS.spef && test -s $@ && test -s $(ECO_SIGNOFF_SDC) \
	    || { echo "sign-off's timing of the patched layout gave no parasitics or constraints"; exit 1; }

$(ECO_OUT)/9_finish.hash: $(ECO_OUT)/1_patch_route.odb FORCE
	$(call stamp,eco/repair.tcl $(ECO_SCRIPTS) $(ECO_OUT)/1_patch_route.hash)

$(ECO_OUT)/9_finish.odb: $(ECO_OUT)/9_finish.hash $(ECO_OUT)/extraction_route/parasitics/FF.spef
	$(ECO_RUN) ECO_START_DB=$(ECO_OUT)/1_patch_route.odb ECO_NEW_CELLS=$(ECO_OUT)/1_patch_route.new_cells \
	ECO_SPEF_DIR=$(ECO_OUT)/extraction_route/parasitics ECO_SIGNOFF_SDC=$(ECO_SIGNOFF_SDC) \
	ECO_OUT_DB=$@ ECO_OUT_DEF=$(ECO_OUT)/final.def \
	    $(call PNR_RUN,eco/repair.tcl,$(ECO_OUT)/logs/9_finish.log) > /dev/null 2>&1 \
	    || { tail -30 $(ECO_OUT)/logs/9_finish.log; exit 1; }
	@cat $(ECO_OUT)/reports/9_finish.ports.rpt
	@grep -h "^ECO:\|^9_finish " $(ECO_OUT)/logs/9_finish.log

$(ECO_OUT)/final.def: $(ECO_OUT)/9_finish.odb

# -----------------------------------------------------------------------------
# Layout, views and reports of the ECO
# -----------------------------------------------------------------------------
eco: eco-gds eco-views

eco-gds: $(ECO_OUT)/9_finish.odb
	@$(ECO_SUB_MAKE) $(ECO_OUT)/final.gds

eco-views: $(ECO_OUT)/9_finish.odb
	@$(ECO_SUB_MAKE) views

eco-reports: $(ECO_OUT)/9_finish.odb $(ECO_OUT)/2_scan_swap.def
	@$(ECO_SUB_MAKE) check-floorplan FLOORPLAN_CHECK_DEF=$(ECO_OUT)/final.def -o $(ECO_OUT)/2_scan_swap.def \
	    -o $(ECO_OUT)/final.def
	@$(ECO_SUB_MAKE) clock-report
	@$(ECO_SUB_MAKE) delay-cells

# The floorplan check compares with the 1.0 floorplan
$(ECO_OUT)/2_scan_swap.def.hash: $(ECO_BASE)/2_scan_swap.def FORCE
	$(call stamp,$(ECO_BASE)/2_scan_swap.def.hash)

$(ECO_OUT)/2_scan_swap.def: $(ECO_OUT)/2_scan_swap.def.hash
	cp $(ECO_BASE)/2_scan_swap.def $@

# Places of the ECO's cells over the layout
eco-picture: $(ECO_OUT)/9_finish.odb
	@mkdir -p $(ECO_OUT)/images
	python3 eco/eco_picture.py --def $(ECO_OUT)/final.def --lef $(LEF_FILES) \
	    --new-cells $(ECO_OUT)/1_patch_route.new_cells --png $(ECO_OUT)/images/eco_cells.png

# -----------------------------------------------------------------------------
# Bench runs of the change
# -----------------------------------------------------------------------------
ECO_FILES = $(sort $(wildcard models/*.sv)) $(ECO_RTL) $(ECO_SRC)/tb/ctu_ref_model.sv $(ECO_SRC)/tb/ctu_tb.sv

$(ECO_OUT)/files_1_1.f: $(ECO_SRC)/src.hash
	printf '%s\n' $(abspath $(ECO_FILES)) > $@

# The patched bench on the 1.0 RTL, to show each boundary case failing there
$(ECO_OUT)/files_1_0.f: $(ECO_SRC)/src.hash
	printf '%s\n' $(abspath $(sort $(wildcard models/*.sv)) $(RTL_FILES) $(ECO_SRC)/tb/ctu_ref_model.sv \
	    $(ECO_SRC)/tb/ctu_tb.sv) > $@

# The bench reports its verdict in its log, as the line BENCH PASS. The
# file list names the copy by relative paths, so that a planted fault in a
# copy of the project is the one simulated.
eco-limits: $(ECO_SRC)/src.hash
	printf '%s\n' $(ECO_FILES) > $(ECO_OUT)/limits.f
	$(call SIM_RUN,$(ECO_OUT)/limits.f,ctu_tb,1) +test=limits +period_ns=0.943 > $(ECO_OUT)/limits.log 2>&1; \
	    grep "^CASE\|^BENCH" $(ECO_OUT)/limits.log; grep -q "^BENCH PASS" $(ECO_OUT)/limits.log

eco-cases: $(ECO_OUT)/files_1_0.f $(ECO_OUT)/files_1_1.f
	python3 eco/check_cases.py --rtl-1-0 $(ECO_OUT)/files_1_0.f --rtl-1-1 $(ECO_OUT)/files_1_1.f \
	    --out $(ECO_OUT)/cases

eco-scan-sim: $(ECO_OUT)/views/$(DESIGN).v
	@python3 scripts/scan_shift.py --netlist $< --report $(ECO_BASE)/reports/scan_chains.rpt --out $(ECO_OUT)/scan

eco-xcheck: $(ECO_OUT)/views/$(DESIGN).v $(ECO_SRC)/src.hash
	@python3 scripts/xcheck.py --out $(ECO_OUT)/xcheck --netlist $< --rtl $(ECO_SRC)/rtl

$(ECO_OUT)/views/$(DESIGN).v: $(ECO_OUT)/9_finish.odb
	@$(ECO_SUB_MAKE) $@

# -----------------------------------------------------------------------------
# Sign-off and hand-off of the ECO
# -----------------------------------------------------------------------------
eco-signoff: eco
	$(MAKE) --no-print-directory $(HELD) eco-reports
	$(MAKE) --no-print-directory $(HELD) eco-scan-sim
	$(MAKE) --no-print-directory $(HELD) eco-xcheck
	$(MAKE) --no-print-directory $(HELD) eco-cases
	signoff run $(ECO_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS)

ECO_RELEASE = HANDOFF_RELEASE=1.1 HANDOFF_CHANGE="ECO 1, the descriptor limit is the offset of the last byte" \
              HANDOFF_RUN="run 17, the release run of 1.1"

eco-handoff: $(ECO_OUT)/9_finish.odb
	@$(ECO_SUB_MAKE) $(ECO_RELEASE) handoff

eco-check-lef:
	@$(ECO_SUB_MAKE) check-lef

eco-check-liberty:
	@$(ECO_SUB_MAKE) check-liberty

endif
