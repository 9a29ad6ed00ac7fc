# clock tree resize
# The tree builder drives each cluster with its largest buffer, whatever the cluster's load, and such a
# buffer draws most of its power inside the cell. resize_tree gives each buffer below the named nets the
# smallest size that keeps the transition at its loads within a limit, from the leaves up, so that a
# buffer is sized for the input pins of the smaller buffers below it. The walk stops at clock gates, so
# the taps' trees and the trees below the gates are sized apart. Sourced by flow/cts.tcl.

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

# Resize the buffers below the nets, and return their names.
proc resize_tree {label nets limit} {
    global tree_resize_buffers tree_resize_leaves_only
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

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
            if {[load_slew $inst] <= $limit} {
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
    detailed_placement
    return [dict keys $depth_of]
}
