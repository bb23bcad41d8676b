# =============================================================================
# handoff.mk -- hand-off package and checks of its views
# =============================================================================

SIGNOFF_DIR       ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
HANDOFF_DIR        = $(OUT)/handoff
HANDOFF            = $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_CORNERS    = ss tt ff
HANDOFF_RELEASE   ?= 1.0
HANDOFF_CHANGE    ?= none, the first release
HANDOFF_RUN       ?= run 15, the release run of 1.0
HANDOFF_MODES      = func shift
VIEW_CHECK_DIR     = $(OUT)/view_checks

.PHONY: handoff check-lef check-lef-bad check-liberty check-liberty-bad

# $(call corner_name,ss) gives SS, sign-off's name of the corner
corner_name = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

HANDOFF_FILES = $(HANDOFF).odb $(HANDOFF).def $(HANDOFF).gds $(HANDOFF).lef $(HANDOFF).v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF).$(corner).lib $(HANDOFF).$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF).$(mode).sdc) \
                $(HANDOFF).pins.csv $(HANDOFF).latency.csv $(HANDOFF).references.tsv \
                $(HANDOFF_DIR)/signoff_report.json

# Release 1.2 on: the table of spare cells (instance, cell, group, place)
HANDOFF_SPARES ?=
HANDOFF_FILES  += $(if $(HANDOFF_SPARES),$(HANDOFF).spares.csv)

$(HANDOFF).spares.csv: $(HANDOFF_SPARES) $(OUT)/9_finish.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# The views are checked before the manifest is written, so that a package
# with a manifest has passed both checks.
handoff: $(HANDOFF_FILES)
	@rm -f $(HANDOFF_DIR)/manifest.json $(HANDOFF_DIR)/SHA256SUMS
	@$(MAKE) --no-print-directory check-lef
	@$(MAKE) --no-print-directory check-liberty
	@python3 scripts/manifest.py --signoff $(HANDOFF_DIR)/signoff_report.json \
	    --layout $(HANDOFF).def $(HANDOFF).gds --package $(HANDOFF_DIR) \
	    --release "$(HANDOFF_RELEASE)" --change "$(HANDOFF_CHANGE)" --run "$(HANDOFF_RUN)"

# -----------------------------------------------------------------------------
# Sign-off run
# -----------------------------------------------------------------------------
# Only a passing run that judged this DEF and GDS is taken
$(HANDOFF_DIR)/signoff_report.json: $(SIGNOFF_DIR)/report.json $(OUT)/final.def $(OUT)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	@python3 scripts/manifest.py --signoff $< --layout $(OUT)/final.def $(OUT)/final.gds
	cp -p $< $@

# -----------------------------------------------------------------------------
# Layout and abstract
# -----------------------------------------------------------------------------
$(HANDOFF).odb: $(OUT)/9_finish.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF).def: $(OUT)/final.def $(OUT)/9_finish.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF).gds: $(OUT)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF).lef: $(VIEW_DIR)/$(DESIGN).lef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF).v: $(VIEW_DIR)/$(DESIGN).v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF).pins.csv: $(HANDOFF).def scripts/pin_table.py scripts/check_lef.py
	python3 scripts/pin_table.py --def $< --out $@

# -----------------------------------------------------------------------------
# Parasitics, timing models and constraints
# -----------------------------------------------------------------------------
# The package takes the parasitics and models of the views unchanged, and
# only from an extraction of this DEF and GDS.
layout_check = sha256sum --check --quiet $(EXTRACTION_DIR)/layout.sha256 \
               || { echo "the extraction in $(EXTRACTION_DIR) is not of this layout"; exit 1; }

$(HANDOFF).%.spef: $(HANDOFF_DIR)/signoff_report.json $(EXTRACTION_DIR)/layout.sha256
	@$(layout_check)
	cp $(EXTRACTION_DIR)/parasitics/$(call corner_name,$*).spef $@

$(HANDOFF).%.lib: $(HANDOFF_DIR)/signoff_report.json $(VIEW_DIR)/$(DESIGN).%.lib $(EXTRACTION_DIR)/layout.sha256
	@$(layout_check)
	cp $(VIEW_DIR)/$(DESIGN).$*.lib $@

$(HANDOFF).%.sdc: $(OUT)/9_finish.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF).$(corner).spef) \
                  $(SDC_FILES) scripts/mode_sdc.tcl
	@mkdir -p $(OUT)/logs
	MODE_DB=$(OUT)/9_finish.odb MODE_SPEF=$(HANDOFF).%s.spef MODE_SDC=$(MODE_SDC_PREFIX).$*.sdc MODE_FILE=$@ \
	    $(call PNR_RUN,scripts/mode_sdc.tcl,$(OUT)/logs/handoff_sdc_$*.log) > /dev/null \
	    || { tail -20 $(OUT)/logs/handoff_sdc_$*.log; exit 1; }

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------
# The port budgets count from the clock arrival at the register of each clock
# nearest the mean arrival. Sign-off's timing record of each corner in the
# functional mode names it; the table gives corner, clock, register clock pin
# and its mean arrival in ns.
$(HANDOFF).references.tsv: $(HANDOFF_DIR)/signoff_report.json
	@for corner in $(call corner_name,$(HANDOFF_CORNERS)); do \
	    record=$(SIGNOFF_DIR)/timing/func/$$corner/sta.tsv; \
	    lines=$$(grep -P "^reference\t" $$record) || { echo "no reference register in $$record"; exit 1; }; \
	    echo "$$lines" | sed "s/^reference/$$corner/"; \
	done > $@.new
	@mv $@.new $@

# -----------------------------------------------------------------------------
# Latency
# -----------------------------------------------------------------------------
$(HANDOFF).latency.csv: $(HANDOFF_DIR)/signoff_report.json scripts/latency_table.py
	python3 scripts/latency_table.py --log "$(SIGNOFF_DIR)/bench/run.test=latency.log" --out $@

# -----------------------------------------------------------------------------
# Abstract check
# -----------------------------------------------------------------------------
# The checks judge the package as built and build nothing: a missing file
# fails them.
CHECK_LEF ?= $(HANDOFF).lef

check-lef:
	@python3 scripts/check_lef.py --design $(DESIGN) --lef $(CHECK_LEF) --def $(HANDOFF).def \
	    --netlist $(HANDOFF).v --pin-order $(BLOCK_DIR)/pin_order.txt

# A copy of the abstract with two west pins swapped must fail the order check
check-lef-bad:
	@mkdir -p $(VIEW_CHECK_DIR)
	@cp $(HANDOFF).lef $(VIEW_CHECK_DIR)/swapped.lef
	@python3 tests/cases/lef_bad/swap_pins.py $(VIEW_CHECK_DIR)/swapped.lef req0_valid req0_ready
	@if $(MAKE) --no-print-directory check-lef CHECK_LEF=$(VIEW_CHECK_DIR)/swapped.lef > $(VIEW_CHECK_DIR)/lef_bad.log; then \
	    echo "the abstract check passed swapped pins"; exit 1; \
	elif grep -q "^FAIL order west" $(VIEW_CHECK_DIR)/lef_bad.log; then \
	    echo "the abstract check failed on the swapped pins, as it must"; \
	else cat $(VIEW_CHECK_DIR)/lef_bad.log; echo "the abstract check did not finish on the swapped pins"; exit 1; fi

# -----------------------------------------------------------------------------
# Timing model check
# -----------------------------------------------------------------------------
# Sign-off lists each endpoint's worst path, which gives the slack of every
# output but not of every input. The router therefore times the packaged
# layout with sign-off's parasitics and the committed constraints, one
# session a corner, timing as sign-off does and counting the port budgets
# from the reference registers of the package's table, which sign-off's
# timing record names (scripts/port_timing.tcl). The models may differ from it by the
# tolerance, which covers the tables' interpolation at the slow slews of long
# port wires and the ideal input ramp that the models are written with in
# place of the driving cell.
CHECK_MODELS      ?= $(HANDOFF)
LIBERTY_TOLERANCE ?= 6.0
TIMING_TOLERANCE  ?= 1.0

check-liberty:
	@mkdir -p $(VIEW_CHECK_DIR) $(OUT)/logs
	@for corner in ss ff; do \
	    PORT_CORNER=$$corner PORT_DB=$(HANDOFF).odb PORT_SPEF=$(HANDOFF).$$corner.spef \
	    PORT_SDC=$(MODE_SDC_PREFIX).func.sdc PORT_REPORT=$(VIEW_CHECK_DIR)/port_timing.$$corner.tsv \
	    PORT_REFERENCES=$(HANDOFF).references.tsv \
	        $(call PNR_RUN,scripts/port_timing.tcl,$(OUT)/logs/port_timing_$$corner.log) > /dev/null \
	        || { tail -5 $(OUT)/logs/port_timing_$$corner.log; echo "the port timing run at $$corner did not finish"; exit 1; }; \
	done
	@python3 scripts/check_liberty.py --design $(DESIGN) \
	    $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(CHECK_MODELS).$(corner).lib) \
	    --netlist $(HANDOFF).v --lef $(HANDOFF).lef --sdc $(HANDOFF).func.sdc \
	    --setup-timing $(VIEW_CHECK_DIR)/port_timing.ss.tsv --hold-timing $(VIEW_CHECK_DIR)/port_timing.ff.tsv \
	    --signoff $(HANDOFF_DIR)/signoff_report.json --tolerance $(LIBERTY_TOLERANCE) --equal $(TIMING_TOLERANCE)

# Copies of the models with the setup of req0_valid 20 ps longer at the slow
# corner must fail the setup comparison
check-liberty-bad:
	@mkdir -p $(VIEW_CHECK_DIR)
	@for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF).$$corner.lib $(VIEW_CHECK_DIR)/shifted.$$corner.lib; done
	@python3 tests/cases/liberty_bad/shift_setup.py $(VIEW_CHECK_DIR)/shifted.ss.lib req0_valid 20
	@if $(MAKE) --no-print-directory check-liberty CHECK_MODELS=$(VIEW_CHECK_DIR)/shifted > $(VIEW_CHECK_DIR)/liberty_bad.log; then \
	    echo "the timing model check passed a shifted setup arc"; exit 1; \
	elif grep -q "^FAIL ss setup, request inputs" $(VIEW_CHECK_DIR)/liberty_bad.log; then \
	    echo "the timing model check failed on the shifted setup arc, as it must"; \
	else cat $(VIEW_CHECK_DIR)/liberty_bad.log; echo "the timing model check did not finish on the shifted setup arc"; exit 1; fi
