# detailed routing

source flow/common.tcl
load_stage_corners 10_antennas
read_sdc $sdc_file
set_routing_layers -signal $signal_layers
set reports $flow_dir/reports
file mkdir $reports

# route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1

# Repair hold on the extracted routes, because the estimates of global routing read hold about 70 ps
# better at the fast corner than extraction does.
set_propagated_clock [all_clocks]
extract_for_timing $reports/route.spef
read_constraints_with_tree
if {$routed_slew_limit ne ""} {
    set_max_transition $routed_slew_limit [current_design]
}
hook repair_routes $routed_hold_margin $routed_slew_margin

# check the routes
check_antennas -report_file $reports/antennas_route.rpt
hook check_routes $reports/route_drc_after_repair.rpt
foreach corner [dict keys $corner_libraries] {
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

save_stage 11_route
