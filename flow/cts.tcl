# clock tree with timing repair

source flow/common.tcl
load_stage_corners 7_place
read_sdc $sdc_file
set_routing_layers -signal $signal_layers
set reports $flow_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# Put a buffer on every port that switches, because the port's outside must not meet logic directly.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# Clone the clock gates whose registers lie in parts, where the settings name them.
if {[llength $gate_clone_patterns]} {
    source flow/gate_clones.tcl
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_gates {} {
    global block clock_gate_cell
    lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $clock_gate_cell ? $inst : [continue]} }
}

proc loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# The middle of the registers and macros that a clock port reaches, directly or behind a clock gate.
proc register_centre {port} {
    global clock_gate_cell
    set x 0.0
    set y 0.0
    set count 0
    foreach sink [loads [$port getNet]] {
        set inst [$sink getInst]
        set reached [list $inst]
        if {[[$inst getMaster] getName] eq $clock_gate_cell} {
            set reached [lmap load [loads [[$inst findITerm GCLK] getNet]] { $load getInst }]
        }
        foreach register $reached {
            lassign [centre [$register getBBox]] register_x register_y
            set x [expr {$x + $register_x}]
            set y [expr {$y + $register_y}]
            incr count
        }
    }
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# Points along a path of corners, at most the spacing apart, with both ends.
proc points_along {corners spacing} {
    set legs {}
    set length 0.0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $leg]
        set length [expr {$length + $leg}]
    }
    set steps [expr {max(1, int(ceil($length / $spacing)))}]
    set points {}
    for {set step 0} {$step <= $steps} {incr step} {
        set left [expr {$length * $step / $steps}]
        foreach leg $legs {
            lassign $leg from to leg_length
            if {$left <= $leg_length || $leg eq [lindex $legs end]} {
                set share [expr {$leg_length > 0 ? min(1.0, $left / $leg_length) : 0.0}]
                lappend points [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
                    [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
                break
            }
            set left [expr {$left - $leg_length}]
        }
    }
    return $points
}

# Plan the trunks
# Each trunk leaves its pin eastward along the modulator strip, turns north in the channel between the
# exposure tables and the curve banks of lane 0, and turns east again at the height of its clock's
# registers to end at their middle. There its last buffer drives the tap, from which the tree
# builder grows the branches.
set exposure [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist *u_lane_0*u_exposure_ram*]
set curve [find_macro RM_IHPSG13_1P_512x16_c2_bm_bist *u_lane_0*u_bank_00*]
set channel_x [expr {([[$exposure getBBox] xMax] + [[$curve getBBox] xMin]) / 2}]
# Where the settings ask for it, the trunks turn north in the channel between the core's west edge and the
# exposure tables instead, which leaves the channel east of them to the data that crosses there.
if {$trunk_channel eq "west"} {
    set channel_x [expr {([[$block getCoreArea] xMin] + [[$exposure getBBox] xMin]) / 2}]
}
set strip_y [expr {[[$block getCoreArea] yMin] + [units $trunk_strip_offset]}]
set trunk_master [$db findMaster $trunk_buffer]
set half_width [expr {[$trunk_master getWidth] / 2}]
set half_height [expr {[$trunk_master getHeight] / 2}]
create_ndr -name clock_trunk -width *$trunk_rule_scale -spacing *$trunk_rule_scale
set taps {}
set trunk_cells {}
foreach {clock pin} {core_clk core_clk axi_clk s_axi_aclk} {
    set port [$block findBTerm $pin]
    set port_net [$port getNet]
    lassign [centre [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] pin_x pin_y
    lassign [register_centre $port] tap_x tap_y
    set corners [list [list $pin_x $strip_y] [list $channel_x $strip_y] [list $channel_x $tap_y] [list $tap_x $tap_y]]
    set points [points_along $corners [units $trunk_spacing]]

    # Place the trunk buffers and chain them from the pin.
    set input $port_net
    set index 0
    foreach point $points {
        lassign $point x y
        set buffer [odb::dbInst_create $block $trunk_master trunk_buffer_${clock}_$index]
        $buffer setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block trunk_${clock}_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        lappend trunk_cells $buffer
        set input $output
        incr index
    }

    # Hand every sink of the port to the tap.
    foreach sink [loads $port_net] {
        if {[string match trunk_buffer_* [[$sink getInst] getName]]} {
            continue
        }
        $sink disconnect
        $sink connect $input
    }
    foreach net [list $port_net {*}[lmap buffer [lrange $trunk_cells end-[expr {$index - 1}] end-1] { [$buffer findITerm X] getNet }]] {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    lappend taps [$input getName]
    dict set tap_buffers $clock [lindex $trunk_cells end]
    puts [format "trunk %s: %d buffers from (%.1f, %.1f) to the tap at (%.1f, %.1f) um, %d sinks" $clock $index \
        [microns $pin_x] [microns $pin_y] [microns $tap_x] [microns $tap_y] [llength [loads $input]]]
}
detailed_placement
foreach buffer $trunk_cells {
    lassign [centre [$buffer getBBox]] x y
    puts [format "  %s at (%.1f, %.1f) um" [$buffer getName] [microns $x] [microns $y]]
}

# Grow the branches below the clock gates first, then from the taps. The builder balances branches that
# it grows from a named net only against what stands below them, so the second pass sees the delay
# behind each gate and drives the gates early enough.
set gated [lmap gate [clock_gates] { [[$gate findITerm GCLK] getNet] getName }]
set tree_options [list -buf_list $tree_buffers -sink_clustering_size $leaf_fanout {*}[hook tree_options]]
clock_tree_synthesis -clk_nets $gated {*}$tree_options

# Resize the buffers below the gates, where the settings ask for it, and hold their sizes while the taps'
# trees are built, since the tree builder sizes every cell below a gate again.
source flow/tree_resize.tcl
if {$gated_tree_slew ne ""} {
    set gated_tree_cells [get_cells -quiet [resize_tree "gated tree" [lmap net $gated { $block findNet $net }] \
        $gated_tree_slew]]
    set_dont_touch $gated_tree_cells
}

# Where a clock gate drives a single buffer far away, put a buffer beside the gate, so that the long wire
# hangs on a buffer and not on the gate. The second pass then balances it with the rest.
if {$gate_drive_distance ne ""} {
    set moved 0
    foreach gate [clock_gates] {
        set net [[$gate findITerm GCLK] getNet]
        set gate_loads [loads $net]
        if {[llength $gate_loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $gate_loads 0] getInst] getMaster] getName]]} {
            continue
        }
        lassign [centre [$gate getBBox]] gate_x gate_y
        lassign [centre [[[lindex $gate_loads 0] getInst] getBBox]] load_x load_y
        if {abs($load_x - $gate_x) + abs($load_y - $gate_y) <= [units $gate_drive_distance]} {
            continue
        }
        insert_buffer -buffer_cell $gate_buffer -net [$net getName] -buffer_name [$gate getName]_drive \
            -net_name [$net getName]_drive -location [list [microns $gate_x] [microns $gate_y]]
        incr moved
    }
    detailed_placement
    puts "buffered $moved clock gates beside the gate"
}
# Where the settings bound it, the clusters that the taps' trees drive, clock gates among them, span at
# most tap_cluster_span um, so that one net does not reach gates on both sides of a macro.
if {$tap_cluster_span ne ""} {
    lappend tree_options -sink_clustering_max_diameter $tap_cluster_span
}
clock_tree_synthesis -clk_nets $taps {*}$tree_options
if {[info exists gated_tree_cells]} {
    unset_dont_touch $gated_tree_cells
}

# Resize the buffers of the taps' trees, where the settings ask for it.
if {$tap_tree_slew ne ""} {
    resize_tree "tap tree" [lmap net $taps { $block findNet $net }] $tap_tree_slew
}
report_cts -out_file $reports/cts.rpt

# Let each clock gate drive at most six registers or one buffer, because sg13g2_slgcp_1 with more loads
# breaks the clock-pin slew limit at the typical corner. Where the settings bound it, a gate's registers
# must also lie within that span of it, as width plus height of the box round the gate and its loads.
proc load_span {gate gate_loads} {
    set xs {}
    set ys {}
    foreach inst [concat [list $gate] [lmap load $gate_loads { $load getInst }]] {
        lassign [centre [$inst getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set buffered 0
foreach gate [clock_gates] {
    set net [[$gate findITerm GCLK] getNet]
    set gate_loads [loads $net]
    set registers [lmap load $gate_loads { expr {[[[$load getInst] getMaster] isSequential] ? $load : [continue]} }]
    if {[llength $gate_loads] == 1 && [llength $registers] == 0} {
        continue
    }
    if {[llength $gate_loads] == [llength $registers] && [llength $registers] <= $gate_fanout
        && ($gate_drive_span eq "" || [load_span $gate $gate_loads] <= [units $gate_drive_span])} {
        continue
    }
    insert_buffer -buffer_cell $gate_buffer -net [$net getName] -buffer_name [$gate getName]_buffer \
        -net_name [$net getName]_buffered
    incr buffered
}
puts "buffered $buffered clock gates"

# Balance the two trees to one insertion. The earlier clock gets trunk buffers ahead of its tap, one
# at a time, for as long as each brings the mean arrivals at the registers closer.
set_propagated_clock [all_clocks]
set clock_tree_built 1
proc arrival_gap {} {
    estimate_parasitics -placement
    expr {[mean_clock_arrival axi_clk slow] - [mean_clock_arrival core_clk slow]}
}
set gap [arrival_gap]
puts [format "balance: mean arrivals at the slow corner %.3f ns apart" $gap]
for {set added 0} {$added < $balance_stages} {incr added} {
    set early [expr {$gap > 0 ? "core_clk" : "axi_clk"}]
    set tap_buffer [dict get $tap_buffers $early]
    lassign [centre [$tap_buffer getBBox]] x y
    set delay [insert_buffer -buffer_cell $trunk_buffer -load_pins [get_pins [$tap_buffer getName]/A] \
        -location [list [microns $x] [microns [expr {$y - [units 10.0]}]]] \
        -buffer_name trunk_buffer_${early}_delay -net_name trunk_${early}_delay]
    detailed_placement
    set new_gap [arrival_gap]
    if {abs($new_gap) >= abs($gap)} {
        remove_buffers [list $delay]
        detailed_placement
        break
    }
    puts [format "balance: a buffer ahead of the %s tap, %.3f ns apart" $early $new_gap]
    set gap $new_gap
}
set_dont_touch [get_cells trunk_buffer_*]
puts [format "balance: %d trunk buffers added, mean arrivals at the slow corner %.3f ns apart" $added [arrival_gap]]

# Where the settings ask for it, put a buffer in front of each SRAM clock pin that the tree reaches before
# the earliest register, up to three, since the skew counts the SRAMs with the registers.
if {$sram_clock_lag ne ""} {
    estimate_parasitics -placement
    set earliest_register 1e9
    set sram_pins {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sram_pins $pin
        } else {
            set earliest_register [expr {min($earliest_register, [get_property $pin arrival_max_rise])}]
        }
    }
    set lagged 0
    foreach pin $sram_pins {
        set name [get_full_name $pin]
        for {set stage 0} {$stage < 3 && [get_property [get_pins $name] arrival_max_rise] < $earliest_register} {incr stage} {
            set macro [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
            insert_buffer -buffer_cell $sram_clock_lag -load_pins [get_pins $name] \
                -buffer_name [$macro getName]_clock_lag_$stage -net_name [$macro getName]_clock_lag_$stage
            estimate_parasitics -placement
            incr lagged
        }
    }
    detailed_placement
    puts [format "sram clock lag: %d buffers in front of %d SRAM clock pins, earliest register at %.3f ns" $lagged \
        [llength $sram_pins] $earliest_register]
}

# time the ports against the tree
estimate_parasitics -placement
read_constraints_with_tree

# Tap the clock pins of the SRAMs that the settings list early.
if {[llength $advanced_macros]} {
    source flow/macro_clock.tcl
}

# Where the settings name gates, the nets of their trees lose the builder's non-default rule, once the trees
# stand as built, so that no step of the tree sees the change.
proc clear_tree_rules {gate} {
    set cleared 0
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front]} {
        set front [lassign $front net]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
        foreach iterm [loads $net] {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend front [$output getNet]
                    }
                }
            }
        }
    }
    return $cleared
}
if {[llength $ndr_free_gates]} {
    set cleared 0
    set trees 0
    foreach gate [clock_gates] {
        if {[llength [lmap pattern $ndr_free_gates { expr {[string match $pattern [$gate getName]] ? 1 : [continue]} }]]} {
            incr cleared [clear_tree_rules $gate]
            incr trees
        }
    }
    puts "tree: non-default rule taken off $cleared nets of $trees gated trees"
}

# repair slew and load, then hold at both corners, then setup
repair_design
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_connect

# write the reports
estimate_parasitics -placement
foreach corner [dict keys $corner_libraries] {
    puts "corner $corner"
    report_clock_latency -scenes $corner
    puts [format "setup %.3f ns, hold %.3f ns" [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/cts_hold.rpt
report_path_classes $reports/cts_path_classes.rpt

save_stage 8_cts
write_verilog $flow_dir/8_cts.v
