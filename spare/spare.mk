# =============================================================================
# spare.mk -- release 1.2, spare-cell groups on the routed 1.1 layout
# =============================================================================
# The stage needs the 1.1 layout, not its sign-off verdict. Its RTL is the
# patched RTL of ECO 1, which eco.mk builds.

SPARE_NAME   = $(DESIGN)_eco2
SPARE_OUT    = $(BUILD)/$(SPARE_NAME)
SPARE_CONFIG = signoff/$(SPARE_NAME).toml

# The block's own rules run in a second make with OUT set to the stage's
# folder, which must not see these.
ifneq ($(OUT),$(SPARE_OUT))

.PHONY: spare-plan spare-place spare spare-gds spare-views spare-reports spare-check spare-picture spare-images \
        spare-nets spare-scan-sim spare-xcheck spare-signoff spare-handoff spare-check-lef spare-check-liberty

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------
# Cone counts and group points from the 1.1 netlist and routed layout
spare-plan: $(SPARE_OUT)/plan/plan.tcl

$(SPARE_OUT)/start.hash: $(ECO_OUT)/9_finish.odb FORCE
	$(call stamp,$(FLOW_DIR)/lib/write_netlist.tcl $(ECO_OUT)/9_finish.hash)

$(SPARE_OUT)/start.v: $(SPARE_OUT)/start.hash
	@mkdir -p $(SPARE_OUT)/logs
	NETLIST_SOURCE=$(ECO_OUT)/9_finish.odb NETLIST_TARGET=$@ \
	    $(call PNR_RUN,$(FLOW_DIR)/lib/write_netlist.tcl,$(SPARE_OUT)/logs/start.netlist.log) > /dev/null

$(SPARE_OUT)/plan.hash: $(SPARE_OUT)/start.v $(ECO_OUT)/final.def FORCE
	$(call stamp,spare/spare_plan.py eco/netlist_patch.py $(ECO_OUT)/9_finish.hash)

$(SPARE_OUT)/plan/plan.tcl: $(SPARE_OUT)/plan.hash
	python3 spare/spare_plan.py --netlist $(SPARE_OUT)/start.v --def $(ECO_OUT)/final.def --lef $(LEF_FILES) \
	    --out $(SPARE_OUT)/plan > $(SPARE_OUT)/logs/spare_plan.log 2>&1 || { cat $(SPARE_OUT)/logs/spare_plan.log; exit 1; }
	@tail -4 $(SPARE_OUT)/plan/plan.rpt

# -----------------------------------------------------------------------------
# Placement and tie routing
# -----------------------------------------------------------------------------
# The stage's database is the final one of release 1.2; the block's own
# rules (GDS, views, reports) take it with OUT set to the stage's folder.
SPARE_SCRIPTS = spare/spare_place.tcl eco/eco_common.tcl $(LIB_SCRIPTS)

spare-place: $(SPARE_OUT)/9_finish.odb

$(SPARE_OUT)/9_finish.hash: $(SPARE_OUT)/plan/plan.tcl $(ECO_OUT)/9_finish.odb FORCE
	$(call stamp,$(SPARE_SCRIPTS) $(SPARE_OUT)/plan.hash $(ECO_OUT)/9_finish.hash)

$(SPARE_OUT)/9_finish.odb: $(SPARE_OUT)/9_finish.hash
	@mkdir -p $(SPARE_OUT)/logs
	ECO_DIR=eco BUILD_DIR=$(SPARE_OUT) SPARE_PLAN=$(SPARE_OUT)/plan/plan.tcl \
	SPARE_START_DB=$(ECO_OUT)/9_finish.odb SPARE_OUT_DB=$@ SPARE_OUT_DEF=$(SPARE_OUT)/final.def \
	SPARE_OUT_SPEF=$(SPARE_OUT)/final.spef \
	    $(call PNR_RUN,spare/spare_place.tcl,$(SPARE_OUT)/logs/9_finish.log) > /dev/null 2>&1 \
	    || { tail -30 $(SPARE_OUT)/logs/9_finish.log; exit 1; }
	@grep -h "^SPARE:\|^9_finish " $(SPARE_OUT)/logs/9_finish.log

$(SPARE_OUT)/final.def $(SPARE_OUT)/9_finish.spares.csv: $(SPARE_OUT)/9_finish.odb

# -----------------------------------------------------------------------------
# Layout, views and reports
# -----------------------------------------------------------------------------
SPARE_SUB_MAKE = $(MAKE) --no-print-directory $(HELD) OUT=$(SPARE_OUT) SIGNOFF_CONFIG=$(SPARE_CONFIG) \
                 -o $(SPARE_OUT)/9_finish.odb

spare: spare-gds spare-views

spare-gds: $(SPARE_OUT)/9_finish.odb
	@$(SPARE_SUB_MAKE) $(SPARE_OUT)/final.gds

spare-views: $(SPARE_OUT)/9_finish.odb
	@$(SPARE_SUB_MAKE) views

# The floorplan and scan check, with the spare plan; it compares with the
# 1.0 floorplan
spare-check: $(SPARE_OUT)/final.def $(SPARE_OUT)/2_scan_swap.def $(SPARE_OUT)/plan/plan.tcl
	@$(SPARE_SUB_MAKE) check-floorplan FLOORPLAN_CHECK_DEF=$(SPARE_OUT)/final.def \
	    CHECK_SPARE_PLAN=$(SPARE_OUT)/plan/plan.tcl -o $(SPARE_OUT)/2_scan_swap.def -o $(SPARE_OUT)/final.def

spare-reports: spare-check
	@$(SPARE_SUB_MAKE) clock-report
	@$(SPARE_SUB_MAKE) delay-cells

$(SPARE_OUT)/2_scan_swap.def.hash: $(ECO_BASE)/2_scan_swap.def FORCE
	$(call stamp,$(ECO_BASE)/2_scan_swap.def.hash)

$(SPARE_OUT)/2_scan_swap.def: $(SPARE_OUT)/2_scan_swap.def.hash
	cp $(ECO_BASE)/2_scan_swap.def $@

# Nets whose wiring differs from the 1.1 layout, the flow's own reading
spare-nets: $(SPARE_OUT)/9_finish.odb
	python3 spare/net_changes.py --start $(ECO_OUT)/final.def --final $(SPARE_OUT)/final.def \
	    | tee $(SPARE_OUT)/reports/net_changes.rpt

# The routed layout of 1.2, with its database held as built
spare-images: $(SPARE_OUT)/9_finish.odb
	@$(SPARE_SUB_MAKE) HELD="$(HELD) -o $(SPARE_OUT)/9_finish.odb" $(SPARE_OUT)/images/final.layout.png

# The groups over the layout
spare-picture: $(SPARE_OUT)/9_finish.odb
	@mkdir -p $(SPARE_OUT)/images
	python3 eco/eco_picture.py --def $(SPARE_OUT)/final.def --lef $(LEF_FILES) \
	    --new-cells $(SPARE_OUT)/9_finish.new_cells --png $(SPARE_OUT)/images/spare_cells.png

spare-scan-sim: $(SPARE_OUT)/views/$(DESIGN).v
	@python3 scripts/scan_shift.py --netlist $< --report $(ECO_BASE)/reports/scan_chains.rpt --out $(SPARE_OUT)/scan

spare-xcheck: $(SPARE_OUT)/views/$(DESIGN).v $(ECO_SRC)/src.hash
	@python3 scripts/xcheck.py --out $(SPARE_OUT)/xcheck --netlist $< --rtl $(ECO_SRC)/rtl

$(SPARE_OUT)/views/$(DESIGN).v: $(SPARE_OUT)/9_finish.odb
	@$(SPARE_SUB_MAKE) $@

# -----------------------------------------------------------------------------
# Sign-off and hand-off
# -----------------------------------------------------------------------------
spare-signoff: spare $(ECO_SRC)/src.hash
	$(MAKE) --no-print-directory $(HELD) spare-reports
	$(MAKE) --no-print-directory $(HELD) spare-scan-sim
	$(MAKE) --no-print-directory $(HELD) spare-xcheck
	signoff run $(SPARE_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS)

SPARE_RELEASE = HANDOFF_RELEASE=1.2 HANDOFF_CHANGE="spare-cell groups in the base layers, for metal-only changes" \
                HANDOFF_RUN="run 19, the release run of 1.2" HANDOFF_SPARES=$(SPARE_OUT)/9_finish.spares.csv

spare-handoff: $(SPARE_OUT)/9_finish.odb
	@$(SPARE_SUB_MAKE) $(SPARE_RELEASE) handoff

spare-check-lef:
	@$(SPARE_SUB_MAKE) check-lef

spare-check-liberty:
	@$(SPARE_SUB_MAKE) check-liberty

endif
