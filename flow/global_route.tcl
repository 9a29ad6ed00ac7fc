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

# Where the settings ask for it, size the buffers of the trees again on the routes, split buffers included:
# those below the clock gates first, then the taps' trees above them. The tree stage sized them on the
# placement's estimate with a margin for the routes, and each buffer now takes the smallest size that keeps
# the transition at every pin below it within the limit that the splits hold the tree nets to, and delays
# no clock pin below it by more than a budget, or, for an early branch, beyond a ceiling under the latest
# arrival (flow/tree_resize.tcl).
if {$routed_tap_tree_slew ne ""} {
    if {$clock_net_slew eq ""} {
        error "routed_tap_tree_slew needs clock_net_slew, whose splits it follows"
    }
    source flow/tree_resize.tcl
    # A tap net is the output of the last numbered buffer of a trunk.
    set last [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^trunk_buffer_(core|axi)_clk_([0-9]+)$} [$inst getName] -> clock index]
            && (![dict exists $last $clock] || $index > [lindex [dict get $last $clock] 0])} {
            dict set last $clock [list $index $inst]
        }
    }
    set tap_nets [lmap {clock entry} $last { [[lindex $entry 1] findITerm X] getNet }]
    puts "routed resize: taps [lmap net $tap_nets { $net getName }]"
    # No clock pin may arrive more than the budget later than before the resize, so that the skew grows by
    # no more than that.
    estimate_parasitics -global_routing
    set slow_before [lmap net [slow_clock_nets $clock_net_slew] { $net getName }]
    set tree_pins [concat {*}[lmap net $tap_nets { tree_sinks $net }]]
    record_arrivals $tap_nets
    # An early branch may be delayed further, up to the routed_resize_margin below the latest arrival.
    set ceiling [expr {$routed_resize_margin eq "" ? 0.0 : [latest_arrival $tree_pins] - $routed_resize_margin}]
    puts [format "routed resize: latest clock arrival %.3f ns, budget %.3f ns, ceiling %.3f ns" \
        [latest_arrival $tree_pins] $routed_resize_delay $ceiling]
    global_route -start_incremental
    # the trees below the clock gates first, where the settings ask for it, then the taps' trees above them
    if {$routed_gated_tree_slew ne ""} {
        set gated_nets [lmap inst [[ord::get_db_block] getInsts] {
            expr {[[$inst getMaster] getName] eq $clock_gate_cell ? [[$inst findITerm GCLK] getNet] : [continue]}
        }]
        resize_tree "routed gated tree" $gated_nets $routed_gated_tree_slew -global_routing $routed_resize_delay $ceiling
    }
    resize_tree "routed tap tree" $tap_nets $routed_tap_tree_slew -global_routing $routed_resize_delay $ceiling
    puts [format "routed resize: latest clock arrival %.3f ns after" [latest_arrival $tree_pins]]
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    # A net that the resize made slow takes a larger driver again, the next size up until its loads are
    # within the split limit; one that no size mends is split. Nets that the splits left slow stay as they
    # are.
    set slow [lmap net [slow_clock_nets $clock_net_slew] { expr {[$net getName] in $slow_before ? [continue] : $net} }]
    puts "routed resize: [llength $slow] clock nets over $clock_net_slew ns at a load after the resize, not before"
    if {[llength $slow]} {
        global_route -start_incremental
        set upsized 0
        set split 0
        foreach net $slow {
            set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
            set mended 0
            if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]
                && ![string match trunk_buffer_* [$driver getName]]} {
                set sizes [lrange $tree_resize_buffers [expr {[lsearch $tree_resize_buffers [[$driver getMaster] getName]] + 1}] end]
                foreach size $sizes {
                    replace_cell [get_cells [$driver getName]] $size
                    if {[load_slew $driver] <= $clock_net_slew} {
                        set mended 1
                        break
                    }
                }
            }
            if {$mended} {
                incr upsized
            } else {
                split_clock_net $net
                incr split
            }
        }
        puts "routed resize: $upsized drivers sized up again, $split nets split"
        detailed_placement -max_displacement $max_displacement
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
    }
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
