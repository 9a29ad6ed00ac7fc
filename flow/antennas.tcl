# antenna repair

source flow/common.tcl
load_stage_corners 9_global_route
read_sdc $sdc_file
set_routing_layers -signal $signal_layers
set reports $flow_dir/reports
file mkdir $reports
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_constraints_with_tree

# Put diodes on the nets that break the antenna rules on their global routes, with a margin for the
# detailed routes, which run longer.
set diodes [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
puts "antenna repair added [llength $diodes] diodes"
check_antennas -report_file $reports/antennas_global_route.rpt
global_connect

# check the routes and the timing again
estimate_parasitics -global_routing
foreach corner [dict keys $corner_libraries] {
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
check_placement -verbose

save_stage 10_antennas
