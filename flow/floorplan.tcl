# floorplan

source flow/common.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_sdc $sdc_file
source $rc_script
check_setup -verbose -unconstrained_endpoints -loops

set block [ord::get_db_block]

# size the core from the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
# A configuration with a fixed outline gives the core as sites and rows, and the utilization follows.
if {[info exists core_sites]} {
    set core_width [expr {$core_sites * $site_width}]
    set core_height [expr {$core_rows * $row_height}]
}
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% utilization" $cell_area $macro_area $core_width \
    $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Start the core on a common multiple of the site and the track pitches, so that tracks, sites and
# rows line up without offsets.
set origin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set origin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_box [list $origin_x $origin_y [expr {$origin_x + $core_width}] [expr {$origin_y + $core_height}]]
set die_box [list 0 0 [expr {2 * $origin_x + $core_width}] [expr {2 * $origin_y + $core_height}]]
initialize_floorplan -die_area $die_box -core_area $core_box -site $site

# make the routing tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

save_stage 1_floorplan
