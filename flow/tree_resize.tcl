# clock tree resize
# The tree builder drives each cluster with its largest buffer, whatever the cluster's load, and such a
# buffer draws most of its power inside the cell. resize_tree gives each buffer below the named nets the
# smallest size that keeps the transition at its loads within a limit, from the leaves up, so that a
# buffer is sized for the input pins of the smaller buffers below it. The walk stops at clock gates, so
# the taps' trees and the trees below the gates are sized apart. Sourced by flow/cts.tcl, and by
# flow/global_route.tcl where the settings size the trees again on the routes.

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc load_slew {inst} {
    set worst 0.0
    foreach iterm [[buffer_output $inst] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $worst
}

# The input pins below a net, through buffers and clock gates: with "sinks", only the clock pins of
# registers and macros.
proc tree_sinks {net {which sinks}} {
    global clock_gate_cell
    set sinks {}
    set front [list $net]
    while {[llength $front]} {
        set front [lassign $front net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[string match sg13g2_buf_* $master]} {
                lappend front [buffer_output $inst]
            } elseif {$master eq $clock_gate_cell} {
                lappend front [[$inst findITerm GCLK] getNet]
            } else {
                lappend sinks $pin
                continue
            }
            if {$which ne "sinks"} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# the latest clock arrival at the pins, in ns
proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        if {[llength $pin]} {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return $latest
}

proc pin_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Record the clock arrival and the transition at each pin below the nets, as the reference that later
# changes are measured from.
proc record_arrivals {nets} {
    global arrival_reference slew_reference
    set arrival_reference [dict create]
    set slew_reference [dict create]
    foreach net $nets {
        foreach pin [tree_sinks $net all] {
            if {[llength $pin]} {
                dict set arrival_reference [get_full_name $pin] [get_property $pin arrival_max_rise]
                dict set slew_reference [get_full_name $pin] [pin_slew $pin]
            }
        }
    }
}

# Whether every pin below the net arrives at most the budget later than recorded, or no later than the
# ceiling, and no pin's transition exceeds the limit or, where it did already, its recorded value.
proc within_budget {net budget limit {ceiling 0.0}} {
    global arrival_reference slew_reference
    foreach pin [tree_sinks $net all] {
        if {![llength $pin]} {
            continue
        }
        set name [get_full_name $pin]
        if {[pin_slew $pin] > max($limit, [dict get $slew_reference $name])} {
            return 0
        }
        if {[get_property $pin arrival_max_rise] > max([dict get $arrival_reference $name] + $budget, $ceiling)} {
            return 0
        }
    }
    return 1
}

# Resize the buffers below the nets, and return their names. The transitions are read on the placement's
# estimate, or on the global routes' where the fourth argument names them. Where the fifth gives a time, a
# buffer takes a smaller size only if no pin below it then arrives later than that budget after its arrival
# recorded by record_arrivals, or later than the sixth, the ceiling, where that is later, so that the skew
# grows by no more than the budget, and no transition below it grows over the limit.
proc resize_tree {label nets limit {parasitics -placement} {budget {}} {ceiling 0.0}} {
    global tree_resize_buffers tree_resize_leaves_only
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics $parasitics

    # the buffers below the nets, with their depth
    set depth_of [dict create]
    set front [lmap net $nets { list $net 1 }]
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item net depth
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $tree_resize_buffers
                || [string match trunk_buffer_* [$inst getName]]} {
                continue
            }
            dict set depth_of [$inst getName] $depth
            lappend front [list [buffer_output $inst] [expr {$depth + 1}]]
        }
    }

    # Resize from the deepest buffers up, and where the settings ask for it only the buffers that drive no
    # other buffer of the tree, so that the levels above keep their delay.
    set resized [dict create]
    foreach {name depth} [lsort -integer -decreasing -stride 2 -index 1 $depth_of] {
        set inst [$block findInst $name]
        set original [[$inst getMaster] getName]
        if {$tree_resize_leaves_only && [llength [lmap iterm [[buffer_output $inst] getITerms] {
                expr {[$iterm isInputSignal] && [dict exists $depth_of [[$iterm getInst] getName]] ? 1 : [continue]} }]]} {
            continue
        }
        foreach size $tree_resize_buffers {
            if {$size eq $original} {
                break
            }
            replace_cell [get_cells $name] $size
            if {[load_slew $inst] <= $limit && ($budget eq ""
                || [within_budget [buffer_output $inst] $budget $limit $ceiling])} {
                break
            }
            replace_cell [get_cells $name] $original
        }
        set final [[$inst getMaster] getName]
        if {$final ne $original} {
            dict incr resized "$original to $final"
        }
    }
    dict for {change count} $resized {
        puts "$label resize: $count buffers $change"
    }
    puts [format "%s resize: %d buffers, %d resized" $label [dict size $depth_of] \
        [::tcl::mathop::+ 0 {*}[dict values $resized]]]
    if {$parasitics eq "-placement"} {
        detailed_placement
    }
    return [dict keys $depth_of]
}
