# fill and final views

source flow/common.tcl
load_stage_corners 11_route
read_sdc $sdc_file
set reports $flow_dir/reports
file mkdir $reports

# Fill the rows with plain fill cells. Decap cells are left out because they break the kit's rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
hook check_routes $reports/final_drc.rpt

save_stage 12_final
write_verilog -remove_cells $fill_cells $flow_dir/12_final.v

# Time the extracted layout. The extraction drops the router's patches, so the views are written before it.
set_propagated_clock [all_clocks]
extract_for_timing $reports/final.spef
read_constraints_with_tree
foreach corner [dict keys $corner_libraries] {
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
    report_clock_latency -scenes $corner
}
report_tns
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
report_path_classes $reports/final_path_classes.rpt

# report the modulator's registers, whose loop keeps room for the second revision
set loop_path [lindex [find_timing_paths -path_delay max -to [get_pins u_core.u_modulator.*/D] -sort_by_slack] 0]
puts [format "modulator loop: setup slack %.3f ns, from %s" [get_property $loop_path slack] \
    [get_full_name [get_property $loop_path startpoint]]]
