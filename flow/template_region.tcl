# template region
# The template registers and their clock gates are kept in the middle band, and where the settings name
# it in the lower east strip beside it, so that neither they nor the clock trees below their gates reach
# the line buffers' register channel on the far side of the second row of line buffers (doc/plan.rst,
# section "Compact derivative"). The matcher logic follows them. Sourced by flow/global_place.tcl before
# the first placement, where the settings ask for it.

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [units $macro_halo]
set tag_box [[find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_tag_ram*] getBBox]
set bank_box [[find_macro RM_IHPSG13_1P_512x16_c2_bm_bist *u_lane_0*u_bank_10*] getBBox]
set west_line_box [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_tone_ram_2*] getBBox]
set east_line_box [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_tone_ram_3*] getBBox]

set boxes {}
# the middle band: east of the tag buffer, above the upper row of curve banks, below the second row of
# line buffers, inside the halos
if {"band" in $template_region} {
    lappend boxes [list [expr {[$tag_box xMax] + $halo}] [expr {[$bank_box yMax] + $halo}] [$core xMax] \
        [expr {[$west_line_box yMin] - $halo}]]
}
# the whole core below the second row of line buffers
if {"below" in $template_region} {
    lappend boxes [list [$core xMin] [$core yMin] [$core xMax] [expr {[$west_line_box yMin] - $halo}]]
}
# the east strip at its full height
if {"east" in $template_region} {
    lappend boxes [list [expr {[$east_line_box xMax] + $halo}] [expr {[$west_line_box yMin] - $halo}] [$core xMax] \
        [$core yMax]]
}
# the east strip beside the second row of line buffers
if {"strip" in $template_region} {
    lappend boxes [list [expr {[$east_line_box xMax] + $halo}] [expr {[$west_line_box yMin] - $halo}] [$core xMax] \
        [$east_line_box yMax]]
}

set region [odb::dbRegion_create $block template_region]
foreach box $boxes {
    odb::dbBox_create $region {*}$box
}
set group [odb::dbGroup_create $region template_region]
set members 0
foreach inst [$block getInsts] {
    if {[string match {u_registers.g_template\\\[*} [$inst getName]] || [string match {u_registers.g_template\[*} [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "template region: no template registers found"
}
puts "template region: $members cells in [llength $boxes] boxes: [lmap box $boxes { lmap value $box { format %.1f [microns $value] } }]"
