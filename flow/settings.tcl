# milksnake flow settings

# design and kit
# Views come from the flow platform of the kit, as sign-off reads them, and an SRAM that the platform
# lacks comes from the kit itself.
set top milksnake
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_folders [list $platform $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set rc_script $platform/setRC.tcl
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# floorplan
set core_utilization 0.53
set core_aspect 1.6
set core_margin 10.0
set site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5

# macros
set macro_halo 10.0
set macro_channel 40.0
set line_buffer_channel 90.0
set line_buffer_gap 100.0
set curve_channel 100.0
set exposure_channel 60.0
set modulator_strip 150.0

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_corner_margin 20.0
set clock_pin_offset 20.0
set clock_pin_spacing 10.0

# power grid
set rail_width 0.44
set strap_top_width 6.0
set strap_top_spacing 6.0
set strap_top_pitch 100.0
set strap_top_offset 30.0
set macro_strap_width 4.0
set macro_strap_spacing 4.0
set macro_strap_pitch 40.0
set macro_strap_offset 10.0

# scan
set scan_chains 8
set scan_output_gate sg13g2_and2_1

# global placement
set place_density 0.60
set modulator_density 40
set modulator_margin 30.0
set spare_gates {
    sg13g2_nand2_1 8
    sg13g2_nor2_1 8
    sg13g2_inv_1 6
    sg13g2_mux2_1 4
    sg13g2_xor2_1 4
    sg13g2_a21oi_1 4
    sg13g2_o21ai_1 4
}
set spare_flops {sg13g2_sdfrbpq_1 4}
set spare_tie sg13g2_tielo

# detailed placement and repair
set setup_margin 0.0
set max_displacement 100
