# split slow clock nets

# Each tree net below the trunks on which the routes' estimate reads a slower transition at some load than
# the settings allow is split: its loads are halved across the longer side of their box, and the half
# further from the driver gets a buffer of its own in its middle. The tree builder's own estimate draws a
# net straight across the macros, where the routes go round them, so the split waits for the global route.
# Sourced by flow/global_route.tcl where the settings ask for it.

proc clock_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_clock_net {net} {
    global trunk_buffer
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net_loads [clock_loads $net]
    if {$driver eq "" || [llength $net_loads] < 2} {
        return 0
    }
    lassign [iterm_centre $driver] driver_x driver_y
    set places [lmap load $net_loads { concat [iterm_centre $load] [list $load] }]
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    # Loads on the far side of the second row of line buffers from the driver, which the routes reach only
    # round the row, through the corridor between its macros or the east strip, go to the buffer as a
    # group, and the buffer stands at the mouth of the nearer way on the driver's side. Otherwise the loads
    # are halved across the longer side, and the buffer stands halfway between the driver and the middle
    # of its loads, so that both wires are about half as long; a round that finds the new net still slow
    # halves it again.
    global split_row split_corridor_x split_strip_x split_halo
    lassign $split_row row_left row_bottom row_right row_top
    set driver_north [expr {$driver_y > $row_top}]
    set driver_south [expr {$driver_y < $row_bottom}]
    set far {}
    if {$driver_x < $row_right && ($driver_north || $driver_south)} {
        set far [lmap place $places {
            lassign $place x y
            expr {$x < $row_right && (($driver_north && $y < $row_bottom) || ($driver_south && $y > $row_top)) ? $place : [continue]}
        }]
    }
    if {[llength $far] && [llength $far] < [llength $places]} {
        set far_x [expr {double([::tcl::mathop::+ {*}[lmap place $far { lindex $place 0 }]]) / [llength $far]}]
        set x [expr {abs($driver_x - $split_corridor_x) + abs($far_x - $split_corridor_x) \
            <= abs($driver_x - $split_strip_x) + abs($far_x - $split_strip_x) ? $split_corridor_x : $split_strip_x}]
        set y [expr {$driver_north ? $row_top + 2 * $split_halo : $row_bottom - 2 * $split_halo}]
    } else {
        set axis [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -integer -index $axis $places]
        set half [expr {[llength $sorted] / 2}]
        set low [lrange $sorted 0 [expr {$half - 1}]]
        set high [lrange $sorted $half end]
        set driver_at [expr {$axis == 0 ? $driver_x : $driver_y}]
        set far [expr {abs([lindex [lindex $high end] $axis] - $driver_at) >= abs($driver_at - [lindex [lindex $low 0] $axis]) ? $high : $low}]
        set far_x [expr {double([::tcl::mathop::+ {*}[lmap place $far { lindex $place 0 }]]) / [llength $far]}]
        set far_y [expr {double([::tcl::mathop::+ {*}[lmap place $far { lindex $place 1 }]]) / [llength $far]}]
        set x [expr {round(($driver_x + $far_x) / 2)}]
        set y [expr {round(($driver_y + $far_y) / 2)}]
    }
    set pins [lmap place $far { set iterm [lindex $place 2]; get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $trunk_buffer -load_pins $pins -location [list [microns $x] [microns $y]] \
        -buffer_name [$net getName]_split -net_name [$net getName]_split
    return 1
}

# A trunk net whose loads are all tree buffers below the trunk: the net of a trunk's tap.
proc trunk_tap_net {net} {
    foreach load [clock_loads $net] {
        if {[string match trunk_* [[$load getInst] getName]]} {
            return 0
        }
    }
    return 1
}

# The tree nets below the trunks with a load slower than the limit, on the parasitics already estimated.
# Where the settings ask, a trunk's tap net is split too.
proc slow_clock_nets {limit} {
    global split_trunk_taps
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getBTerms]] || ([string match trunk_* [$net getName]]
            && !($split_trunk_taps && [trunk_tap_net $net]))} {
            continue
        }
        if {[$net getSigType] ne "CLOCK" && ![string match *_split* [$net getName]]} {
            continue
        }
        foreach load [clock_loads $net] {
            set pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
            if {[llength $pin] && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
                lappend slow $net
                break
            }
        }
    }
    return $slow
}

# the second row of line buffers, which the routes between the register channel and the middle band
# go round
set west_box [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_tone_ram_2*] getBBox]
set east_box [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_tone_ram_3*] getBBox]
set split_row [list [$west_box xMin] [$east_box yMin] [$east_box xMax] [$east_box yMax]]
set split_halo [units $macro_halo]
set split_corridor_x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set split_strip_x [expr {min([$east_box xMax] + 2 * $split_halo, [[[ord::get_db_block] getCoreArea] xMax] - 2 * $split_halo)}]

# Split the slow nets in up to five rounds, on the global routes, which are updated for the touched nets.
global_route -start_incremental
for {set round 1} {$round <= 5} {incr round} {
    set slow [slow_clock_nets $clock_net_slew]
    foreach net $slow {
        split_clock_net $net
    }
    detailed_placement -max_displacement $max_displacement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    puts "split round $round: [llength $slow] clock nets over $clock_net_slew ns at a load in the routes' estimate"
    if {![llength $slow]} {
        break
    }
    global_route -start_incremental
}
