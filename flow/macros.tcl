# macro placement

source flow/common.tcl
load_stage 2_scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set site_width 0.48
set row_height 3.78

set line_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tag_master RM_IHPSG13_1P_512x32_c2_bm_bist
set bank_master RM_IHPSG13_1P_512x16_c2_bm_bist
set exposure_master RM_IHPSG13_1P_64x64_c2_bm_bist
foreach {role master} [list line $line_master tag $tag_master bank $bank_master exposure $exposure_master] {
    set size [[ord::get_db] findMaster $master]
    set width($role) [microns [$size getWidth]]
    set height($role) [microns [$size getHeight]]
}

# Snap a coordinate to the site grid in x or the row grid in y, toward the core's inside.
proc snap_up {value origin step} {
    expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc put {master pattern x y orientation} {
    set inst [find_macro $master $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return $inst
}

# place the line buffers
# Row 1 lies against the north edge with its pins facing down, row 2 is mirrored to face it across
# the channel that holds the line-buffer registers. The gap between the two columns is a routing
# corridor from that channel south to the window unit, and is kept free of cells.
set line_0 $core_left
set line_1 [snap_up [expr {$core_left + $width(line) + $line_buffer_gap}] $core_left $site_width]
# Where the settings ask for it, the east column stands against the core's east edge, and the strip
# between the columns holds the logic that the east strip holds otherwise.
if {$line_buffer_east} {
    set line_1 [snap_down [expr {$core_right - $width(line)}] $core_left $site_width]
}
set row_1 [snap_down [expr {$core_top - $height(line)}] $core_bottom $row_height]
set row_2 [snap_down [expr {$row_1 - $line_buffer_channel - $height(line)}] $core_bottom $row_height]
put $line_master *u_tone_ram_0* $line_0 $row_1 R0
put $line_master *u_tone_ram_1* $line_1 $row_1 R0
put $line_master *u_tone_ram_2* $line_0 $row_2 MX
put $line_master *u_tone_ram_3* $line_1 $row_2 MX

# place the tag buffer below row 2, against the west edge
set tag_row [snap_down [expr {$row_2 - $macro_channel - $height(tag)}] $core_bottom $row_height]
put $tag_master *u_tag_ram* $core_left $tag_row R0

# place the exposure tables above the modulator, pins down
# A routing channel separates them from the west edge. Nets from below lane 0's table to the
# registers between the tables pass it there, where the core margin alone was too narrow.
set exposure_left [snap_up [expr {$core_left + $exposure_edge_channel}] $core_left $site_width]
set exposure_0 [snap_up [expr {$core_bottom + $modulator_strip}] $core_bottom $row_height]
set exposure_1 [snap_up [expr {$exposure_0 + $height(exposure) + $exposure_channel}] $core_bottom $row_height]
put $exposure_master *u_lane_0*u_exposure_ram* $exposure_left $exposure_0 R0
put $exposure_master *u_lane_1*u_exposure_ram* $exposure_left $exposure_1 R0

# place the curve clusters
# Each lane's banks form two rows that face each other across the channel of capture registers and
# interpolators. Lane 1 lies against the east edge and lane 0 halfway between it and the exposure tables.
set bank_step [expr {ceil(($width(bank) + $macro_channel) / $site_width) * $site_width}]
set cluster_width [expr {$bank_step + $width(bank)}]
set lane_gap [expr {($core_right - $exposure_left - $width(exposure) - 2 * $cluster_width) / 2}]
set lane_left(1) [snap_down [expr {$core_right - $cluster_width}] $core_left $site_width]
set lane_left(0) [snap_down [expr {$exposure_left + $width(exposure) + $lane_gap}] $core_left $site_width]
# Where the settings give the channel between the lanes, lane 0 stands that far from lane 1, and the
# channel beside the exposure tables, which the clock trunks take north, gets the rest.
if {$lane_channel ne ""} {
    set lane_left(0) [snap_down [expr {$lane_left(1) - $lane_channel - $cluster_width}] $core_left $site_width]
}
set upper_row [snap_up [expr {$core_bottom + $height(bank) + $curve_channel}] $core_bottom $row_height]
foreach lane {0 1} {
    set left $lane_left($lane)
    set right [expr {$left + $bank_step}]
    put $bank_master *u_lane_${lane}*u_bank_00* $left $core_bottom MX
    put $bank_master *u_lane_${lane}*u_bank_01* $right $core_bottom MX
    put $bank_master *u_lane_${lane}*u_bank_10* $left $upper_row R0
    put $bank_master *u_lane_${lane}*u_bank_11* $right $upper_row R0
}

# check that the macros are legal
set placed [macros]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        error "[$inst getName] is not placed"
    }
}
foreach first $placed {
    foreach second $placed {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {max($gap_x, $gap_y) < [units $macro_channel] - 1} {
            error "[$first getName] and [$second getName] are closer than $macro_channel um"
        }
    }
}

# block the halos
foreach inst $placed {
    set box [$inst getBBox]
    set halo [units $macro_halo]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Close the channels between macros side by side, which carry no macro pins, so that the placer
# leaves them to the router.
set channels {}
foreach first $placed {
    foreach second $placed {
        set a [$first getBBox]
        set b [$second getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set low [expr {max([$a yMin], [$b yMin])}]
        set high [expr {min([$a yMax], [$b yMax])}]
        if {$gap > 0 && $gap <= [units [expr {$line_buffer_gap + 2 * $macro_halo}]] && $high > $low} {
            odb::dbBlockage_create $block [$a xMax] $low [$b xMin] $high
            lappend channels [list [$a xMax] [expr {$low - [units $macro_halo]}] [$b xMin] [expr {$high + [units $macro_halo]}]]
        }
    }
}

# close the channel west of the exposure tables
foreach inst [list [find_macro $exposure_master *u_lane_0*] [find_macro $exposure_master *u_lane_1*]] {
    set box [$inst getBBox]
    set halo [units $macro_halo]
    set channel [list [$core xMin] [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]]
    odb::dbBlockage_create $block {*}$channel
    lappend channels $channel
}

# Cut the rows under the macros and their halos, so that no rail runs across a macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Remove the row pieces left in the closed channels and beside their halos. The grid would otherwise
# give their rails TopMetal1 straps of their own, squeezed between the regular ones.
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
        lassign $channel left bottom right top
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "rows removed from closed channels: $removed"

# list the macros
foreach inst $placed {
    set box [$inst getBBox]
    puts [format "%-40s %-32s %-3s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}

save_stage 3_macros
