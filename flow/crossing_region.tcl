# exposure crossing region
# Lane 1's exposure table is the upper of the two and faces its pins down, into the channel between the
# tables, while the modulator lies below lane 0's table. Lane 1's stages from the table address to the
# transport stage, with the logic in front of their registers and of the table's inputs, are held in that
# channel through global placement, and the exposure value's registers at its east end, so that only the
# exposure value's nets pass lane 0's table, through the channel east of it. The west end is left to the
# ports on the west edge. Sourced by flow/global_place.tcl ahead of the first placement; the regions go
# again before the detailed placement, so repair and the tree can put their cells anywhere.

set block [ord::get_db_block]
set halo [units $macro_halo]
set lower [[find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *u_lane_0*u_exposure_ram*] getBBox]
set upper [[find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *u_lane_1*u_exposure_ram*] getBBox]
set crossing_box [list [expr {[$upper xMin] + $halo}] [expr {[$lower yMax] + $halo}] \
    [expr {[$upper xMax] - $halo}] [expr {[$upper yMin] - $halo}]]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Add the logic in front of an input pin, up to registers, macros and ports.
proc add_cone {iterm} {
    global crossing_members
    global crossing_macros
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return
    }

    # Leave out logic that also drives another macro, such as the table writes that reach both tables.
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock] && ![matches_any [$inst getName] $crossing_macros]} {
            return
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[dict exists $crossing_members [$inst getName]] || [$master isBlock] || [$master isSequential]} {
            continue
        }
        dict set crossing_members [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                add_cone $input
            }
        }
    }
}

# Gather registers by name, with the logic in front of their data pins, into a group held in a box.
proc hold_in_box {name box patterns} {
    global block crossing_members
    set crossing_members [dict create]
    set registers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && [$inst getGroup] eq "NULL" && [matches_any [$inst getName] $patterns]} {
            dict set crossing_members [$inst getName] $inst
            incr registers
        }
    }
    if {$registers == 0} {
        error "crossing region: no register matches $patterns"
    }
    foreach {member inst} $crossing_members {
        set iterm [$inst findITerm D]
        if {$iterm ne "NULL"} {
            add_cone $iterm
        }
    }
    return [list $registers [make_group $name $box]]
}

proc make_group {name box} {
    global block crossing_members
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    set added 0
    foreach {member inst} $crossing_members {
        if {[$inst getGroup] ne "NULL"} {
            continue
        }
        $group addInst $inst
        incr added
        set cell [$inst getBBox]
        set area [expr {$area + [microns [$cell getDX]] * [microns [$cell getDY]]}]
    }
    lassign $box left bottom right top
    puts [format "crossing region %s: %d cells, %.0f um2 in %.1f x %.1f um at (%.1f, %.1f), %.0f%% full" $name $added \
        $area [microns [expr {$right - $left}]] [microns [expr {$top - $bottom}]] [microns $left] [microns $bottom] \
        [expr {100.0 * $area / ([microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]])}]]
    list $region $group
}

# the exposure value at the channel's east end, beside the passage east of lane 0's table
lassign $crossing_box left bottom right top
set exit_left [expr {$right - [units $crossing_exit_width]}]
set crossing_groups {}
lassign [hold_in_box crossing_exit [list $exit_left $bottom $right $top] $crossing_exit_registers] registers group
lappend crossing_groups $group

# Where the settings name some of the exposure value's registers for the west end, they stand at the
# channel's west end and their nets pass the channel west of the tables.
set stages_left $left
if {[llength $crossing_west_exit_registers]} {
    set stages_left [expr {$left + [units $crossing_west_exit_width]}]
    lassign [hold_in_box crossing_west_exit [list $left $bottom $stages_left $top] $crossing_west_exit_registers] \
        registers group
    lappend crossing_groups $group
}

# the stages from the table address to the transport stage, and the logic of the table's inputs
lassign [hold_in_box crossing_stages [list $stages_left $bottom $exit_left $top] $crossing_registers] registers group
lappend crossing_groups $group
set crossing_members [dict create]
foreach macro [macros] {
    if {[matches_any [$macro getName] $crossing_macros]} {
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal]} {
                add_cone $iterm
            }
        }
    }
}
set group [lindex $crossing_groups end 1]
foreach {member inst} $crossing_members {
    if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
    }
}
puts "crossing region: [dict size $crossing_members] cells of the table's input logic join the stages"

# Hold lane 0's curve stages between its banks, where the settings name them, so that its own crossing
# of the passage is the corrected tone and the carried class and hint.
if {[llength $crossing_curve_registers]} {
    set lower_bank [[find_macro RM_IHPSG13_1P_512x16_c2_bm_bist *u_lane_0*u_bank_00*] getBBox]
    set upper_bank [[find_macro RM_IHPSG13_1P_512x16_c2_bm_bist *u_lane_0*u_bank_11*] getBBox]
    set curve_box [list [$lower_bank xMin] [expr {[$lower_bank yMax] + $halo}] [$upper_bank xMax] \
        [expr {[$upper_bank yMin] - $halo}]]
    lassign [hold_in_box crossing_curve $curve_box $crossing_curve_registers] registers group
    lappend crossing_groups $group
}

# Keep cells out of the passage east of lane 0's table, and out of its mouth in the strip below, so that
# they are left to the routes.
set lane_bank [[find_macro RM_IHPSG13_1P_512x16_c2_bm_bist *u_lane_0*u_bank_00*] getBBox]
set passage [odb::dbBlockage_create $block [$lower xMax] [expr {[$lower yMin] - $halo - [units $crossing_mouth]}] \
    [$lane_bank xMin] [expr {[$lower yMax] + $halo}]]
puts [format "crossing passage: %.1f to %.1f um east of lane 0's table, kept free of cells" \
    [microns [$lower xMax]] [microns [$lane_bank xMin]]]
