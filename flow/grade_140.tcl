# milksnake flow settings, 140 MHz grade

# design and kit
set core_clock_period 7.142
set sdc_file constraints/milksnake_140.sdc
set mode_sdc_files {func constraints/func_140.sdc shift constraints/shift_140.sdc}

# Keep the read data of the 512-word SRAMs unbuffered. Repair buffered it against the platform Liberty's
# A_DOUT limit of "6.4e-14" pF, which cost each read 0.12 ns. make clock-tree-check holds these nets
# to the kit's limit of 0.064 pF.
set untouched_pins {*.u_tone_ram_*.u_macro/A_DOUT* *.u_tag_ram.u_macro/A_DOUT* *.u_bank_*.u_macro/A_DOUT*}

# clock tree
# A tighter register tree leaves the SRAM advance more of the 0.6 ns skew limit.
set tree_skew 0.1
set gate_drive_distance 40.0

# The 512-word SRAMs read too slowly for one period at their capture registers' clock, so each group
# gets an early branch of its own, as the specification derives (140 MHz grade). The skew budget is in
# the flow's estimate, which reads the tree about 0.1 ns early against the extraction, so 0.48 ns here
# came to 0.54 ns in make clock-tree-check. On the layout of the mended RTL, 0.48 ns and a read margin of
# 0.2 ns left the line buffer's tag RAM read at -0.005 ns in sign-off; 0.50 ns and 0.25 ns give +0.033 ns
# there, with 0.520 ns of skew in the check.
set advanced_macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}
set advanced_macro_groups {
    line_buffer u_core.u_line_buffer.*
    curve_banks_0 u_core.u_lane_0.*
    curve_banks_1 u_core.u_lane_1.*
}
set advance_read_margin 0.25
set advance_limit 0.6
set advance_skew_budget 0.50
set advance_drivers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set advance_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set advance_slew 0.16

# detailed placement and repair
# The scan_en tree met its fanout limit at placement without being held, and the layout stays as it was.
set hold_scan_tree 0
