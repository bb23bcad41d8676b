# =============================================================================
# g1200.mk -- release 2.0, the 1,200 MHz speed grade of the 1.3 function
# =============================================================================
# A new layout of the 1.3 RTL (the frozen RTL with ECO 1's and ECO 3's
# patches, and the speed grade's own patch where one exists) at 830 ps, with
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
G12_SUB_MAKE = $(MAKE) --no-print-directory $(HELD) OUT=$(G12_OUT) RTL_FILES="$(G12_RTL)" \
               FLOW_SDC=constraints/$(G12_NAME).flow.sdc VIEW_SDC=constraints/$(G12_NAME).func.sdc \
               MODE_SDC_PREFIX=constraints/$(G12_NAME) BLOCK_DIR=$(G12_BLOCK) \
               BLOCK_BASE_FILES=$(FLOW_DIR)/$(DESIGN)/setup.tcl SIGNOFF_CONFIG=$(G12_CONFIG)

g1200-synth: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) $(G12_OUT)/synth.v

g1200-place: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) place

g1200-cts: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) cts

g1200-route: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) route

g1200-finish: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) finish

g1200: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) gds views

# Any rule of the block on the grade's folder: make g1200-run RULE=...
g1200-run: $(G12_SRC)/src.hash
	@$(G12_SUB_MAKE) $(RULE)

endif
