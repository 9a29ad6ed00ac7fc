# detailed placement with timing repair

source flow/common.tcl
load_stage 6_global_place
keep_untouched_nets
set_routing_layers -signal $signal_layers
set reports $flow_dir/reports
file mkdir $reports

# repair slew, load and fanout, which builds the scan_en tree
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement

# Repair setup. Where the settings ask, the scan_en tree that repair_design just built is held, because
# setup repair rebuffers it past its fanout limit.
estimate_parasitics -placement
set held_scan_nets {}
if {$hold_scan_tree} {
    set held_scan_nets [get_nets [buffer_tree_nets scan_en]]
    set_dont_touch $held_scan_nets
}
repair_timing -setup -setup_margin $setup_margin
if {[llength $held_scan_nets]} {
    unset_dont_touch $held_scan_nets
}
detailed_placement -max_displacement $max_displacement

# Where the settings ask, repair fanout again: the setup repair's new buffers on the scan_en tree can drive
# more loads than its fanout limit allows.
if {$fanout_after_setup} {
    estimate_parasitics -placement
    repair_design
    detailed_placement -max_displacement $max_displacement
}
optimize_mirroring

# check placement, supplies and constraints
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_setup -verbose -unconstrained_endpoints -loops

# write the reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_setup.rpt

# List the worst endpoint paths, start, end and slack, all of them and those that start at no macro.
proc list_paths {file skip_macros} {
    set out [open $file w]
    puts $out [format "%-64s %-64s %8s" start end slack]
    set listed 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        if {$skip_macros && [string match *u_macro/* $start]} {
            continue
        }
        puts $out [format "%-64s %-64s %8.3f" $start [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        if {[incr listed] == 100} {
            break
        }
    }
    close $out
}
list_paths $reports/place_worst_paths.rpt 0
list_paths $reports/place_worst_logic_paths.rpt 1
report_path_classes $reports/place_path_classes.rpt

save_stage 7_place
write_verilog $flow_dir/7_place.v

# estimate congestion by a global route that is not saved
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-Metal5 0.2
file delete $reports/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
if {[file exists $reports/place_congestion.rpt]} {
    puts "congestion: gcell edges over capacity, see $reports/place_congestion.rpt"
} else {
    puts "congestion: no gcell edge over capacity"
}
