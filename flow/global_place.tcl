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

# place once to order the scan chains
global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl
source flow/spare_cells.tcl

# add spare cells beside the modulator and the register file
set modulator [centre_of u_modulator]
set registers [centre_of u_registers]
add_spares modulator $modulator
add_spares registers $registers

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

# place again around the new cells
# The legalizer takes a partial blockage for a full one, so the region goes once the placer has
# spread the modulator's cells.
global_placement -incremental -timing_driven -density $place_density
odb::dbBlockage_destroy $region
global_connect

# check the constraints
check_setup -verbose -unconstrained_endpoints -loops

save_stage 6_global_place
write_verilog $flow_dir/6_global_place.v
