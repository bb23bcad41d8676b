# =============================================================================
# setup.tcl -- kahayan_ctu settings by stage of the flow
# =============================================================================

# -----------------------------------------------------------------------------
# Libraries and layers
# -----------------------------------------------------------------------------
set site_name        asap7sc7p5t
set tap_master       TAPCELL_ASAP7_75t_L
set signal_layers    M2-M7
set clock_layers     M4-M7
set top_signal_layer M7

# The platform's list, less the scan flops and clock gates that the flow
# needs, plus the flops without a scan twin and the RVT cells.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQ*_ASAP7*
    SDFL*_ASAP7*
    *_ASAP7_75t_R
}

# The delay cells fall under the small-cell bar above, but they take far
# fewer cells than buffers to meet hold on the scan paths. Only hold repair
# may use them.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Sizes are derived in the floorplan section of the flow documentation.
set die_margin       2.16
set core_height      182.25
set macro_halo       2.0
set page_stack_gap   0.96

# Zone widths from west to east, in um
set zone_west        27.0
set zone_desc_pins    8.0
set zone_centre      30.0
set zone_page_pins    8.0
set zone_east        16.5

set desc_master      fakeram_256x128
set page_master      fakeram7_64x256

# Bank number in a macro's instance name
set bank_index_regexp {([0-9]+)\\?\]}

set utilization_target    0.46
set utilization_tolerance 0.01

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density    0.60
set place_seed       1

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_clk_chains      19
set scan_max_length      1000
set scan_hclk_chain      19
set scan_swap_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Reset synchronizer flops stay out of scan; synchronizer pairs stay adjacent.
set scan_exclude_pattern {u_reset_sync.sync_stage*}
set sync_first_regexp    {^(.*_sync\.)stage1_q}
set sync_second_regexp   {^(.*_sync\.)stage2_q}
set scan_column_width    6.0

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer      BUFx12_ASAP7_75t_L
set sram_clock_buffer    BUFx8_ASAP7_75t_L
set cts_cluster_size     24
set cts_cluster_diameter 40

# Times in ps
set setup_margin         0.0
set hold_margin          5.0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set routing_adjustment 0.25
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
                        FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
