set design dmd_chip
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# views
set srams {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach sram $srams {
  lappend cell_lefs $sram_dir/lef/$sram.lef
  lappend slow_libs $sram_dir/lib/${sram}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${sram}_fast_1p32V_m55C.lib
}

# core and die
set core_utilization 0.52
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_x 0.48
set track_y 0.42

# pad ring
set pads_per_side 20
set io_length 180.0
set io_width 80.0
set bondpad_size 70.0
set seal_margin 70.0
set pad_gap_min 4.0
set ring_offset 4.5
set ring_width 5.0
set ring_spacing 2.0
set ring_clearance 10.0
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# macros
set macro_halo 20.0
set edge_strip 40.0
set channel_min 100.0
set clock_corridor 80.0
set macro_gap 40.0

# power grid
set strap_width 4.0
set strap_pitch 60.48
set strap_offset 15.12
set sram_stripe_width 2.0
set sram_stripe_pitch 15.12
set sram_stripe_offset 5.0

# scan
set scan_chains 5
# the gate between each chain's last flop and its scan_out pad, with test_mode
set scan_out_gate_cell sg13g2_and2_2
set scan_stripe 40.0
set scan_domains {spi_sck adc_clk clk}
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_exempt {sg13g2_slgcp_* sg13g2_lgcp_* sg13g2_dl*}
set sync_first_stage {*[./]stage1*}

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5
set bottom_routing_layer Metal2
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set droute_end_iter 64

# parasitics: the capacitance of each corner against the extraction's nominal, as sign-off
# times maximum and minimum RC
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# placement
set place_density 0.65
set clock_uncertainty 0.25
set ocv_derate 0.05

# modes and cells for the stages after placement
set modes {func shift bist}
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# clock tree
set clock_trunk_cell sg13g2_buf_16
set clock_tap_cell sg13g2_buf_8
set clock_trunk_step 250.0
set cts_cluster_size 8
set test_tap_back 1
set inverted_tap_back 2
set inverted_mux_cell sg13g2_mux2_2
set insertion_max 3.5
set skew_max 0.6
set sram_lead 0.1
set balance_cell sg13g2_buf_2
set balance_tolerance 0.08

# repair
set setup_margin 0.3
set hold_margin 0.03
set sram_hold_margin 0.1
set hold_area_max 0.08
set route_setup_margin 0.1
set route_slack_limit 0.05
