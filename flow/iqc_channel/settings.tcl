# =============================================================================
# settings.tcl : partition sizes, margins and stage settings
# =============================================================================

source flow/common/hooks.tcl

set design        iqc_channel
set sram_macros   {RM_IHPSG13_1P_256x48_c2_bm_bist}
set build_dir     $::env(BUILD_DIR)
set report_dir    $build_dir/reports
set sdc_file      constraints/iqc_channel_func.sdc
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline in um: the placed cells (synthesized area with scan flops, 651,600
# um2, plus 5.5% of repair buffers and spares) fill 62% of the row area with
# 1% to spare, and the banks and halos take 326,300 um2 more. At 3.81:1
# with whole rows (162) and sites (4,916), four partitions, their channels
# and the band give a top of about 1:1.2.
set die_width          2364.48
set die_height         619.92
set core_margin_x      2.40
set core_margin_y      3.78

# Bank block: 2x2 at the east end, pin edges facing the band between pairs
set bank_east_gap      100.0
set bank_pair_gap      20.0
set bank_halo_x        10.0
set bank_halo_y        12.0

# Pin layers and the north-edge windows (x in um from the west edge)
set pin_layer_hor      Metal3
set pin_layer_ver      Metal4
set north_west_window  {20 420}
set north_clock_window {980 1060}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width         0.44
set strap_tm1_width    4.0
set strap_tm1_pitch    90.0
set strap_tm1_offset   20.0
set macro_m5_width     2.0
set macro_m5_pitch     18.9

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chains        8
set scan_max_length    1000
set scan_column_width  20.0

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density      0.70
set place_threads      $::env(PLACE_THREADS)
set utilization_target 0.62

# Units of the path report, by the name of their registers
set unit_patterns {
  input       u_input.*
  lag_line    u_lag_line.*
  lanes       g_lane*
  window      u_window_control.*
  banks       u_bank_control.*
  corrector   u_corrector.*
}
set source_patterns {
  lag_line_fanout u_lag_line.*
}

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# Times in ns, distance in um
set cts_cluster_size    8
set cts_buffer_distance 150.0
set cts_max_skew        0.15
set cts_max_slew        0.20
set bank_clock_lead     0.35
set bank_clock_lead_max 0.48
set bank_clock_buffer   sg13g2_buf_4
set setup_margin        0.05

# Hold into the banks needs a tenth of a nanosecond in hand at layout to
# stay met once the wires are extracted.
set hold_margin         0.10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set route_threads           8
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_least_slack       -0.05
set antenna_diode           sg13g2_antennanp
set antenna_margin          10
set decap_cells             {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells              {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

set spare_grid_pitch   190.0
set spare_edge_pitch   90.0
set spare_cells        {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_inv_4 sg13g2_buf_4 sg13g2_sdfrbpq_1}
