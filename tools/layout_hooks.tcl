# layout tool hooks

# Bound the skew, which the tree builder otherwise spends on timing.
proc hook_tree_options {} {
    list -max_skew $::tree_skew
}

# Repair hold on the extracted routes, with the router and the extraction run again after each round.
proc hook_repair_routes {hold_margin {slew_margin {}}} {
    set design_args {}
    if {$slew_margin ne ""} {
        set design_args [list -design_args [list -slew_margin $slew_margin]]
    }
    repair_routed_timing -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] {*}$design_args
}

# Count the router's violations and the faults of the wiring.
proc hook_check_routes {report} {
    detailed_route -check_only -output_drc $report
    puts "wiring faults: [check_wiring -verbose]"
}

# Let repair change the cells of an ECO's paths in place, and keep their logic.
proc hook_patch_repair_options {} {
    list -skip_cell_moves -skip_placing_again -skip_remap
}

# Estimate wires from the extraction rules, so that estimates foretell the extraction.
proc hook_estimate_by_extraction {rules} {
    set_extraction_rules_file $rules
}

# Keep nets on a range of routing layers, apart from the ways into their pins.
proc hook_net_layers {nets layers} {
    set_net_routing -layers $layers [get_nets $nets]
}

# Cure the antenna violations of a metal-only change with metal bridges, which add no cells.
proc hook_metal_route_options {} {
    list -bridge_antennas
}
