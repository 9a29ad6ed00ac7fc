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
set sdc_file constraints/milksnake.sdc
set untouched_pins {}
set mode_sdc_files {func constraints/func.sdc shift constraints/shift.sdc}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# floorplan
set core_utilization 0.53
set core_aspect 1.6
# The core is 4,506 sites by 358 rows (2,162.88 x 1,353.24 um, a die of 3,003,688 um2), the widest that
# the die limit of 3,004,000 um2 allows at this height. Sized from 53% of the mended RTL's cells, it was
# two sites wider and the die 3,004,302 um2.
set core_sites 4506
set core_rows 358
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
set line_buffer_east 0
set curve_channel 100.0
# channel between the two lanes' curve clusters; empty splits the free width evenly with the channel
# beside the exposure tables
set lane_channel {}
set exposure_channel 60.0
set exposure_edge_channel 20.0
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
set rail_via_columns 4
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
# low density around macro corners: master, instance pattern, corner (ne nw se sw), width and height in
# um, density in percent
set corner_relief {}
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
# A third group goes beside the counters. Revision C's metal-only change taps the error counter and the
# AXI read data there, over 500 um from the other two groups, and a drive-1 tap does not carry that far
# within the 1.0 ns transition limit.
set spare_extra_groups {counters u_counters}
# spare groups that a functional ECO may take from
set eco_spare_groups {modulator registers}
# distance in um from a new register to its scan neighbour beyond which it joins the clock above the
# neighbour's leaf buffer
set eco_leaf_reach 100.0
set spare_spread_cells {}
set spare_spread_spacing 300.0
set template_columns 0
# boxes that hold the template registers (band, strip, below, east; flow/template_region.tcl); empty leaves
# them to the placer
set template_region {}
# registers held between the exposure tables through global placement (flow/crossing_region.tcl), with the
# macros whose input logic joins them; empty leaves them to the placer
set crossing_registers {}
set crossing_macros {}
set crossing_exit_registers {}
set crossing_exit_width 160.0
set crossing_west_exit_registers {}
set crossing_west_exit_width 80.0
set crossing_curve_registers {}
set crossing_mouth 0.0

# detailed placement and repair
set setup_margin 0.0
set max_displacement 100
# repair slew, load and fanout again after the setup repair
set fanout_after_setup 0
# Hold the scan_en tree in the placement's setup repair. On revision A's layout from the mended RTL the
# repair rebuffered it to a buffer of 12 loads, which the floorplan check fails (limit 8), and repairing
# the fanout again after it moved an exposure table's capture registers to 76 fF of read-data load.
set hold_scan_tree 1

# clock tree
# Hold is repaired at the slow and the fast corner. The kit has the fast SRAM views at -55 C only.
set corner_libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]
set port_buffer sg13g2_buf_2
set clock_gate_cell sg13g2_slgcp_1
set trunk_buffer sg13g2_buf_16
set trunk_spacing 450.0
set trunk_strip_offset 20.0
set trunk_rule_scale 2
# channel in which the trunks turn north past the exposure tables: east or west of them
set trunk_channel east
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_fanout 8
# widest cluster of clock pins and gates under one cell of the taps' trees, in um; empty: the tree builder's
set tap_cluster_span {}
set gate_fanout 6
set gate_buffer sg13g2_buf_8
# A clock gate that drives a single buffer farther away than this, in um, gets a buffer beside it; empty:
# none. Without it, template gates of revision A's layout from the mended RTL broke the 0.2 ns clock-path
# slew at the slow corner (0.241 ns at 14 pins in the own clock-tree check).
set gate_drive_distance 40.0
# widest box of a gate and the registers that it drives directly, as width plus height in um; empty: no bound
set gate_drive_span {}
# clock gates, by instance pattern, whose tree nets lose the builder's non-default rule (wider spacing)
# once the trees stand; empty: every tree keeps the builder's rule
set ndr_free_gates {}
# clock gates to clone where their registers lie in parts (flow/gate_clones.tcl), the widest part as width
# plus height in um, and the fewest registers that a clone drives where a nearer part can take them
set gate_clone_patterns {}
set gate_clone_span 250.0
set gate_clone_least 4
# transition in the placement's estimate that sizes the buffers below the gates and those of the taps'
# trees (flow/tree_resize.tcl), in ns; empty keeps the tree builder's sizes
set gated_tree_slew {}
set tap_tree_slew {}
set tree_resize_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_resize_leaves_only 0
set tree_skew 0.3
set balance_stages 6
# buffer put in front of an SRAM clock pin that the tree reaches before every register; empty: none
set sram_clock_lag {}
set hold_margin 0.1
set advanced_macros {}

# global routing
set route_adjustments {Metal2 0.35 Metal3 0.35 Metal4 0.15 Metal5 0.1}
# route every net afresh once the stage's edits stand
set route_afresh 0
# rounds that the route afresh may spend removing overflow; empty: the router's own limit
set route_afresh_iterations {}
# transition in the routes' estimate above which a tree net below the trunks is split, in ns; empty leaves
# the trees as the builder made them
set clock_net_slew {}
# split a trunk's tap net as well, which drives the first buffers of its tree
set split_trunk_taps 0
# transition in the routes' estimate to which the taps' trees are sized again after the splits, in ns;
# empty keeps the tree stage's sizes
set routed_tap_tree_slew {}
# the same for the trees below the clock gates, with the taps' trees
set routed_gated_tree_slew {}
# most that the routed resize may delay any clock pin, in ns
set routed_resize_delay 0.05
# how far below the latest arrival an early branch may be delayed by the routed resize, in ns; empty: no
# further than the budget above
set routed_resize_margin {}
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# detailed routing
set route_bottom_layer Metal1
set route_top_layer Metal5
set routed_hold_margin 0.1
# slew margin in percent for the repair on the extracted routes; empty: the limit itself
set routed_slew_margin {}
# slew limit in ns on every pin, held while the routes are repaired in place of the constraints' own;
# empty: the constraints' limit
set routed_slew_limit {}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# metal-only eco
# A net whose pins span more than this runs between the logic and the spare gates.
set metal_long_span 100.0
set metal_long_layers Metal4-Metal5
