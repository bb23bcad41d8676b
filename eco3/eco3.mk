# =============================================================================
# eco3.mk -- ECO 3, reserved descriptor bits, metal-only on release 1.2
# =============================================================================

ECO3_NAME    = $(DESIGN)_eco3
ECO3_OUT     = $(BUILD)/$(ECO3_NAME)
ECO3_SRC     = $(ECO3_OUT)/src
ECO3_CONFIG  = signoff/$(ECO3_NAME).toml
ECO3_PATCHES = eco/rtl.patch eco/bench.patch eco3/rtl.patch eco3/bench.patch
ECO3_RTL     = $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL_FILES))

# The block's own rules run in a second make with OUT set to the stage's
# folder, which must not see these.
ifneq ($(OUT),$(ECO3_OUT))

.PHONY: eco3-src eco3-synth eco3-reserved eco3-cases

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The 1.1 sources are the frozen RTL and bench with ECO 1's patches; ECO 3's
# patches go on top of them, in a copy.
eco3-src: $(ECO3_SRC)/src.hash

$(ECO3_OUT)/src.hash: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tb/*.sv) $(ECO3_PATCHES))

$(ECO3_SRC)/src.hash: $(ECO3_OUT)/src.hash
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	cp $< $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
# Sign-off's equivalence proves the metal-only netlist against it
eco3-synth: $(ECO3_SRC)/src.hash
	@$(MAKE) --no-print-directory OUT=$(ECO3_OUT) RTL_FILES="$(ECO3_RTL)" $(ECO3_OUT)/synth.v

# -----------------------------------------------------------------------------
# Bench runs of the change
# -----------------------------------------------------------------------------
ECO3_FILES = $(sort $(wildcard models/*.sv)) $(ECO3_RTL) $(ECO3_SRC)/tb/ctu_ref_model.sv $(ECO3_SRC)/tb/ctu_tb.sv

$(ECO3_OUT)/files_1_3.f: $(ECO3_SRC)/src.hash
	printf '%s\n' $(abspath $(ECO3_FILES)) > $@

# The 1.3 bench on the 1.1 RTL, to show the cases that the change decides
# failing there
$(ECO3_OUT)/files_1_1.f: $(ECO3_SRC)/src.hash $(ECO_SRC)/src.hash
	printf '%s\n' $(abspath $(sort $(wildcard models/*.sv)) $(ECO_RTL) $(ECO3_SRC)/tb/ctu_ref_model.sv \
	    $(ECO3_SRC)/tb/ctu_tb.sv) > $@

# The bench reports its verdict in its log, as the line BENCH PASS
eco3-reserved: $(ECO3_SRC)/src.hash
	printf '%s\n' $(ECO3_FILES) > $(ECO3_OUT)/reserved.f
	$(call SIM_RUN,$(ECO3_OUT)/reserved.f,ctu_tb,1) +test=reserved +period_ns=0.943 > $(ECO3_OUT)/reserved.log 2>&1; \
	    grep "^CASE\|^BENCH" $(ECO3_OUT)/reserved.log; grep -q "^BENCH PASS" $(ECO3_OUT)/reserved.log

eco3-cases: $(ECO3_OUT)/files_1_1.f $(ECO3_OUT)/files_1_3.f
	python3 eco3/check_cases.py --rtl-1-1 $(ECO3_OUT)/files_1_1.f --rtl-1-3 $(ECO3_OUT)/files_1_3.f \
	    --out $(ECO3_OUT)/cases

# -----------------------------------------------------------------------------
# Mapping onto the spares
# -----------------------------------------------------------------------------
# The spares (group, cell, role) of each check unit, chosen by their wire to
# the registers and loads that they join, from the routed 1.2 netlist.
.PHONY: eco3-map

eco3-map: $(ECO3_OUT)/patch/patch.tcl

$(ECO3_OUT)/start.hash: $(SPARE_OUT)/9_finish.odb FORCE
	$(call stamp,$(FLOW_DIR)/lib/write_netlist.tcl $(SPARE_OUT)/9_finish.hash)

$(ECO3_OUT)/start.v: $(ECO3_OUT)/start.hash
	@mkdir -p $(ECO3_OUT)/logs
	NETLIST_SOURCE=$(SPARE_OUT)/9_finish.odb NETLIST_TARGET=$@ \
	    $(call PNR_RUN,$(FLOW_DIR)/lib/write_netlist.tcl,$(ECO3_OUT)/logs/start.netlist.log) > /dev/null

$(ECO3_OUT)/patch.hash: $(ECO3_OUT)/start.v $(SPARE_OUT)/final.def FORCE
	$(call stamp,eco3/spare_map.py eco/netlist_patch.py $(ECO3_OUT)/start.hash)

$(ECO3_OUT)/patch/patch.tcl: $(ECO3_OUT)/patch.hash
	@mkdir -p $(ECO3_OUT)/logs
	python3 eco3/spare_map.py --netlist $(ECO3_OUT)/start.v --def $(SPARE_OUT)/final.def \
	    --spares $(SPARE_OUT)/9_finish.spares.csv --lef $(LEF_FILES) --out $(ECO3_OUT)/patch \
	    > $(ECO3_OUT)/logs/spare_map.log 2>&1 || { cat $(ECO3_OUT)/logs/spare_map.log; exit 1; }
	@tail -8 $(ECO3_OUT)/patch/estimate.rpt

# -----------------------------------------------------------------------------
# Connections, routing and the final database
# -----------------------------------------------------------------------------
# Stage 1 connects the spares on the routed 1.2 database and unroutes the
# changed nets. Stage 2 gives back the old wires on M4 and above of the
# nets that reached V4 (reuse.py), routes the rest in a scratch session
# where every other wire is held, and splices the routes into stage 1's
# DEF, which is the final DEF. Stage 3 reads it into the final database,
# extracts and times it.
.PHONY: eco3-route eco3-finish

ECO3_RUN = BUILD_DIR=$(ECO3_OUT) ECO3_PATCH=$(ECO3_OUT)/patch/patch.tcl ECO3_SETTINGS=eco3/settings.tcl

eco3-route: $(ECO3_OUT)/final.def
eco3-finish: $(ECO3_OUT)/9_finish.odb

$(ECO3_OUT)/1_connect.hash: $(ECO3_OUT)/patch/patch.tcl $(SPARE_OUT)/9_finish.odb FORCE
	$(call stamp,eco3/connect.tcl $(LIB_SCRIPTS) $(ECO3_OUT)/patch.hash $(SPARE_OUT)/9_finish.hash)

$(ECO3_OUT)/1_connect.odb: $(ECO3_OUT)/1_connect.hash
	@mkdir -p $(ECO3_OUT)/logs
	$(ECO3_RUN) ECO3_START_DB=$(SPARE_OUT)/9_finish.odb ECO3_OUT_DB=$@ ECO3_OUT_DEF=$(ECO3_OUT)/1_connect.def \
	    $(call PNR_RUN,eco3/connect.tcl,$(ECO3_OUT)/logs/1_connect.log) > /dev/null 2>&1 \
	    || { tail -30 $(ECO3_OUT)/logs/1_connect.log; exit 1; }
	@grep -h "^ECO3:" $(ECO3_OUT)/logs/1_connect.log

$(ECO3_OUT)/2_route.hash: $(ECO3_OUT)/1_connect.odb FORCE
	$(call stamp,eco3/reuse.py eco3/route_changed.tcl eco3/splice_def.py eco3/settings.tcl $(LIB_SCRIPTS) \
	    $(ECO3_OUT)/1_connect.hash)

$(ECO3_OUT)/final.def: $(ECO3_OUT)/2_route.hash
	python3 eco3/reuse.py --start $(SPARE_OUT)/final.def --patched $(ECO3_OUT)/1_connect.def \
	    --patch $(ECO3_OUT)/patch/patch.tcl --nets $(ECO3_OUT)/patch/changed_nets.txt \
	    --out $(ECO3_OUT)/2_route.kept.def --owners $(ECO3_OUT)/2_route.owners
	$(ECO3_RUN) ECO3_PATCHED_DEF=$(ECO3_OUT)/2_route.kept.def ECO3_ROUTED_DEF=$(ECO3_OUT)/2_route.scratch.def \
	ECO3_OWNERS=$(ECO3_OUT)/2_route.owners ECO3_DROPPED=$(ECO3_OUT)/2_route.dropped \
	    $(call PNR_RUN,eco3/route_changed.tcl,$(ECO3_OUT)/logs/2_route.log) > /dev/null 2>&1 \
	    || { tail -30 $(ECO3_OUT)/logs/2_route.log; exit 1; }
	@grep -h "^ECO3:" $(ECO3_OUT)/logs/2_route.log
	python3 eco3/splice_def.py --patched $(ECO3_OUT)/2_route.kept.def --routed $(ECO3_OUT)/2_route.scratch.def \
	    --nets $(ECO3_OUT)/patch/changed_nets.txt --owners $(ECO3_OUT)/2_route.owners \
	    --dropped $(ECO3_OUT)/2_route.dropped --out $@

$(ECO3_OUT)/9_finish.hash: $(ECO3_OUT)/final.def FORCE
	$(call stamp,eco3/finish.tcl $(LIB_SCRIPTS) $(ECO3_OUT)/2_route.hash)

$(ECO3_OUT)/9_finish.odb: $(ECO3_OUT)/9_finish.hash
	$(ECO3_RUN) ECO3_FINAL_DEF=$(ECO3_OUT)/final.def ECO3_OUT_DB=$@ ECO3_OUT_SPEF=$(ECO3_OUT)/final.spef \
	    $(call PNR_RUN,eco3/finish.tcl,$(ECO3_OUT)/logs/9_finish.log) > /dev/null 2>&1 \
	    || { tail -30 $(ECO3_OUT)/logs/9_finish.log; exit 1; }
	@grep -h "^ECO3:\|^9_finish " $(ECO3_OUT)/logs/9_finish.log

# -----------------------------------------------------------------------------
# Layout, views and reports
# -----------------------------------------------------------------------------
# The block's own rules (GDS, views, reports) take the stage's database with
# OUT set to the stage's folder.
ECO3_SUB_MAKE = $(MAKE) --no-print-directory $(HELD) OUT=$(ECO3_OUT) SIGNOFF_CONFIG=$(ECO3_CONFIG) \
                -o $(ECO3_OUT)/9_finish.odb

.PHONY: eco3 eco3-gds eco3-views eco3-check eco3-reports eco3-nets eco3-images eco3-picture eco3-scan-sim \
        eco3-xcheck eco3-signoff eco3-handoff eco3-check-lef eco3-check-liberty

eco3: eco3-gds eco3-views

eco3-gds: $(ECO3_OUT)/9_finish.odb
	@$(ECO3_SUB_MAKE) $(ECO3_OUT)/final.gds

eco3-views: $(ECO3_OUT)/9_finish.odb
	@$(ECO3_SUB_MAKE) views

# The floorplan and scan check, with the spare plan of 1.2 for the spares
# that stay free and the ECO's list for the pins that it takes
eco3-check: $(ECO3_OUT)/final.def $(ECO3_OUT)/2_scan_swap.def $(SPARE_OUT)/plan/plan.tcl $(ECO3_OUT)/patch/patch.tcl
	@$(ECO3_SUB_MAKE) check-floorplan FLOORPLAN_CHECK_DEF=$(ECO3_OUT)/final.def \
	    CHECK_SPARE_PLAN=$(SPARE_OUT)/plan/plan.tcl CHECK_SPARE_USED=$(ECO3_OUT)/patch/patch.tcl \
	    -o $(ECO3_OUT)/2_scan_swap.def -o $(ECO3_OUT)/final.def

eco3-reports: eco3-check
	@$(ECO3_SUB_MAKE) clock-report
	@$(ECO3_SUB_MAKE) delay-cells

$(ECO3_OUT)/2_scan_swap.def: $(ECO_BASE)/2_scan_swap.def
	@mkdir -p $(ECO3_OUT)
	cp $< $@

# Nets and layers whose wiring differs from the 1.2 layout, the flow's own
# reading
eco3-nets: $(ECO3_OUT)/9_finish.odb
	@mkdir -p $(ECO3_OUT)/reports
	python3 spare/net_changes.py --start $(SPARE_OUT)/final.def --final $(ECO3_OUT)/final.def --prefix eco3_ \
	    --layers --lef $(LEF_FILES) | tee $(ECO3_OUT)/reports/net_changes.rpt

eco3-images: $(ECO3_OUT)/9_finish.odb
	@$(ECO3_SUB_MAKE) HELD="$(HELD) -o $(ECO3_OUT)/9_finish.odb" $(ECO3_OUT)/images/final.layout.png

eco3-picture: $(ECO3_OUT)/9_finish.odb
	@mkdir -p $(ECO3_OUT)/images
	python3 eco3/picture.py --def $(ECO3_OUT)/final.def --lef $(LEF_FILES) --spares $(ECO3_OUT)/patch/spares.csv \
	    --nets $(ECO3_OUT)/patch/changed_nets.txt --png $(ECO3_OUT)/images/eco3_spares.png

eco3-scan-sim: $(ECO3_OUT)/views/$(DESIGN).v
	@python3 scripts/scan_shift.py --netlist $< --report $(ECO_BASE)/reports/scan_chains.rpt --out $(ECO3_OUT)/scan

eco3-xcheck: $(ECO3_OUT)/views/$(DESIGN).v $(ECO3_SRC)/src.hash
	@python3 scripts/xcheck.py --out $(ECO3_OUT)/xcheck --netlist $< --rtl $(ECO3_SRC)/rtl

$(ECO3_OUT)/views/$(DESIGN).v: $(ECO3_OUT)/9_finish.odb
	@$(ECO3_SUB_MAKE) $@

# -----------------------------------------------------------------------------
# Sign-off and hand-off
# -----------------------------------------------------------------------------
eco3-signoff: eco3 $(ECO3_SRC)/src.hash eco3-synth
	$(MAKE) --no-print-directory $(HELD) eco3-reports
	$(MAKE) --no-print-directory $(HELD) eco3-scan-sim
	$(MAKE) --no-print-directory $(HELD) eco3-xcheck
	$(MAKE) --no-print-directory $(HELD) eco3-cases
	signoff run $(ECO3_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS)

ECO3_RELEASE = HANDOFF_RELEASE=1.3 \
               HANDOFF_CHANGE="ECO 3, reserved descriptor bits fault as an invalid descriptor, metal masks alone" \
               HANDOFF_RUN="run 21, the release run of 1.3" HANDOFF_SPARES=$(ECO3_OUT)/patch/spares.csv

eco3-handoff: $(ECO3_OUT)/9_finish.odb
	@$(ECO3_SUB_MAKE) $(ECO3_RELEASE) handoff

eco3-check-lef:
	@$(ECO3_SUB_MAKE) check-lef

eco3-check-liberty:
	@$(ECO3_SUB_MAKE) check-liberty

# Worst setup and hold path through each unit's new term, one session per
# mode and corner, on the parasitics of sign-off's run
.PHONY: eco3-cones

ECO3_SIGNOFF_DIR ?= $(BUILD)/signoff/$(ECO3_NAME)
ECO3_CONES = $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO3_OUT)/cones/$(mode).$(corner).txt))

eco3-cones: $(ECO3_CONES)
	@cat $^ | grep -v "^#" | tee $(ECO3_OUT)/reports/cone_paths.rpt

$(ECO3_OUT)/cones/%.txt: $(ECO3_OUT)/9_finish.odb eco3/cone_paths.tcl FORCE
	@mkdir -p $(dir $@) $(ECO3_OUT)/logs $(ECO3_OUT)/reports
	@test -s $(ECO3_SIGNOFF_DIR)/parasitics/$(call corner_name,$(word 2,$(subst ., ,$*))).spef \
	    || { echo "no sign-off parasitics in $(ECO3_SIGNOFF_DIR)"; exit 1; }
	CONE_DB=$(ECO3_OUT)/9_finish.odb CONE_OUT=$@ CONE_MODE=$(word 1,$(subst ., ,$*)) \
	CONE_CORNER=$(word 2,$(subst ., ,$*)) CONE_SDC=constraints/$(DESIGN).$(word 1,$(subst ., ,$*)).sdc \
	CONE_SPEF=$(ECO3_SIGNOFF_DIR)/parasitics/$(call corner_name,$(word 2,$(subst ., ,$*))).spef \
	    $(call PNR_RUN,eco3/cone_paths.tcl,$(ECO3_OUT)/logs/cones_$*.log) > /dev/null \
	    || { tail -20 $(ECO3_OUT)/logs/cones_$*.log; exit 1; }


# -----------------------------------------------------------------------------
# DRC windows of the change (R7-2)
# -----------------------------------------------------------------------------
# The windows of sign-off's DRC that the changed nets' shapes touch, and
# which of the runs named in ECO3_DRC_RUNS (sign-off output folders of
# --only drc, each with its own --seed and --out) drew them
# (the machine's Python with the klayout module reads the GDS).
ECO3_DRC_RUNS  ?=
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)

.PHONY: eco3-drc-windows
eco3-drc-windows:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --start $(SPARE_OUT)/final.def --final $(ECO3_OUT)/final.def \
	    --gds $(ECO3_OUT)/final.gds --top $(DESIGN) --lef $(LEF_FILES) --runs $(ECO3_DRC_RUNS)

endif
