# global routing

source flow/common.tcl
load_stage_corners 8_cts
read_sdc $sdc_file
set_routing_layers -signal $signal_layers
set reports $flow_dir/reports
file mkdir $reports

# route on reduced capacity, which leaves the detailed router room on the crowded lower layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
file delete $reports/global_route_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/global_route_congestion.rpt -verbose

# time the routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_constraints_with_tree

# Split the tree nets that the routes made slow, where the settings ask for it.
if {$clock_net_slew ne ""} {
    source flow/clock_split.tcl
}

# Mend hold that the routes broke, with the routes of the touched nets updated.
if {[worst_slack -min] < 0.0} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

# Where the settings ask for it, route every net afresh once the edits stand, because incremental routing
# reroutes only the nets that changed and leaves the overflow that they met.
if {$route_afresh} {
    file delete $reports/global_route_afresh_congestion.rpt
    set afresh_options {}
    if {$route_afresh_iterations ne ""} {
        lappend afresh_options -congestion_iterations $route_afresh_iterations
    }
    global_route -allow_congestion -congestion_report_file $reports/global_route_afresh_congestion.rpt -verbose \
        {*}$afresh_options
    estimate_parasitics -global_routing
    if {[file exists $reports/global_route_afresh_congestion.rpt]} {
        puts "congestion afresh: gcell edges over capacity, see $reports/global_route_afresh_congestion.rpt"
    } else {
        puts "congestion afresh: no gcell edge over capacity"
    }
}

# write the reports
foreach corner [dict keys $corner_libraries] {
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
report_tns
report_tns -min
foreach corner [dict keys $corner_libraries] {
    report_clock_latency -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_limits.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/global_route_hold.rpt
if {[file exists $reports/global_route_congestion.rpt]} {
    puts "congestion: gcell edges over capacity, see $reports/global_route_congestion.rpt"
} else {
    puts "congestion: no gcell edge over capacity"
}

save_stage 9_global_route
