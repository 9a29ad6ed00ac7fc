# global placement

source flow/common.tcl
load_stage 5_pdn
keep_untouched_nets
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Give every tied pin its own tie cell, which the placer puts beside it, in place of one tie cell
# with a buffer tree across the die.
proc tied_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? [[$inst findITerm X] getNet] : "NULL"}]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
            lappend loads {*}[tied_loads $output]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set ties [lmap inst [$block getInsts] { expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach tie $ties {
    set output [lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    foreach load [tied_loads $net] {
        $load connect $net
    }
}
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# keep each template with its matcher slices, where the settings ask for it
if {$template_columns} {
    source flow/template_columns.tcl
}
if {[llength $template_region]} {
    source flow/template_region.tcl
}

# Hold lane 1's late stages between the exposure tables, where the settings name them.
if {[llength $crossing_registers]} {
    source flow/crossing_region.tcl
}

# place once to order the scan chains
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl
source flow/spare_cells.tcl

# add spare cells beside the modulator, the register file and the settings' other instances
set modulator [centre_of u_modulator]
set registers [centre_of u_registers]
add_spares modulator $modulator
add_spares registers $registers
foreach {group instance} $spare_extra_groups {
    add_spares $group [centre_of $instance]
}

# Hold placement density below average around the modulator, which takes the functional change of
# the second revision. The box spans the middle 80% of its cells in each direction, so that a few
# cells pulled far away do not stretch it.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_modulator.* $name] || [string match *.u_modulator.* $name] || [string match spare_modulator_* $name]} {
        lassign [location $inst] x y
        lappend xs $x
        lappend ys $y
    }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set low [expr {[llength $xs] / 10}]
set high [expr {[llength $xs] - 1 - [llength $xs] / 10}]
set core [$block getCoreArea]
set margin [units $modulator_margin]
set left [expr {max([lindex $xs $low] - $margin, [$core xMin])}]
set bottom [expr {max([lindex $ys $low] - $margin, [$core yMin])}]
set right [expr {min([lindex $xs $high] + $margin, [$core xMax])}]
set top [expr {min([lindex $ys $high] + $margin, [$core yMax])}]
set region [odb::dbBlockage_create $block $left $bottom $right $top]
$region setMaxDensity $modulator_density
puts [format "modulator region %.1f %.1f %.1f %.1f um at %d%% density" [microns $left] [microns $bottom] \
    [microns $right] [microns $top] $modulator_density]

# Hold density low around the macro corners that the settings name, where the routes of two regions
# meet and turn: a box of the given width and height centred on the corner.
set relief {}
foreach corner $corner_relief {
    lassign $corner master pattern side width height density
    set box [[find_macro $master $pattern] getBBox]
    set x [expr {[string index $side 1] eq "e" ? [$box xMax] : [$box xMin]}]
    set y [expr {[string index $side 0] eq "n" ? [$box yMax] : [$box yMin]}]
    set half_width [units [expr {$width / 2}]]
    set half_height [units [expr {$height / 2}]]
    set blockage [odb::dbBlockage_create $block [expr {max($x - $half_width, [$core xMin])}] \
        [expr {max($y - $half_height, [$core yMin])}] [expr {min($x + $half_width, [$core xMax])}] \
        [expr {min($y + $half_height, [$core yMax])}]]
    $blockage setMaxDensity $density
    lappend relief $blockage
    puts [format "relief at the %s corner of %s: %.0f x %.0f um at %d%% density" $side $pattern $width $height $density]
}

# place again around the new cells
# The legalizer takes a partial blockage for a full one, so the region goes once the placer has
# spread the modulator's cells.
global_placement -incremental -timing_driven -density $place_density
odb::dbBlockage_destroy $region
if {[info exists crossing_groups]} {
    foreach pair $crossing_groups {
        lassign $pair region group
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}
foreach blockage $relief {
    odb::dbBlockage_destroy $blockage
}

# Spread a few spare gates along the way from the modulator's group to the register file's and through
# the middle band, so that a later metal-only change can split a long net. They go in after the
# placer, which would otherwise pull them together with their tie cells.
if {[llength $spare_spread_cells]} {
    set spacing [units $spare_spread_spacing]
    set exposure_box [[find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *u_lane_0*u_exposure_ram*] getBBox]
    set lower_box [[find_macro RM_IHPSG13_1P_512x16_c2_bm_bist *u_lane_0*u_bank_00*] getBBox]
    set upper_box [[find_macro RM_IHPSG13_1P_512x16_c2_bm_bist *u_lane_0*u_bank_10*] getBBox]
    set line_box [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_tone_ram_2*] getBBox]
    set tag_box [[find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_tag_ram*] getBBox]

    # walk east along the modulator strip, north past the exposure tables and east along the band
    set gap_x [expr {([$exposure_box xMax] + [$lower_box xMin]) / 2}]
    set band_y [expr {([$upper_box yMax] + [$line_box yMin]) / 2}]
    lassign $modulator modulator_x modulator_y
    lassign $registers registers_x registers_y
    set path [list $modulator_x $modulator_y $gap_x $modulator_y $gap_x $band_y $registers_x $band_y \
        $registers_x $registers_y]
    set points [points_along $path $spacing]

    # cover the rest of the band east of the tag buffer
    set band [list [expr {[$tag_box xMax] + [units $macro_halo]}] $band_y [[$block getCoreArea] xMax] $band_y]
    foreach band_point [points_along $band $spacing -middle] {
        lassign $band_point band_x
        set near 0
        foreach point $points {
            lassign $point x y
            if {abs($x - $band_x) + abs($y - $band_y) < $spacing / 2} {
                set near 1
            }
        }
        if {!$near} {
            lappend points $band_point
        }
    }

    set added 0
    set index 0
    foreach point $points {
        incr added [add_spare_point $index $point]
        incr index
    }
    puts "added $added spare cells at [llength $points] points"
}
global_connect

# check the constraints
check_setup -verbose -unconstrained_endpoints -loops

save_stage 6_global_place
write_verilog $flow_dir/6_global_place.v
