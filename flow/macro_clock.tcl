# early SRAM clock branches

# The SRAMs of the masters in advanced_macros leave their leaves and take their clock from branches of
# their own, one for each group in advanced_macro_groups. A branch starts beside the core trunk's tap
# with a launch buffer on one of the trunk's nets, runs with repeaters to the middle of the group's clock
# pins, and there drives one tap buffer beside each SRAM's clock pin. Each SRAM's advance is sized from
# its own read slack, up to the slack that advance_read_margin asks for. The trunk net that feeds the
# branch is the one that brings the group nearest its target, and no SRAM clock pin may come earlier than
# the latest register less advance_skew_budget, which keeps the skew over registers and SRAM clock pins
# inside its limit.
set block [ord::get_db_block]
set db [ord::get_db]
set reports $flow_dir/reports
set branch_master [$db findMaster $trunk_buffer]
set tap_masters [lmap master $advance_buffers { $db findMaster $master }]
set tap_master [lindex $tap_masters 0]
set driver_masters [lmap master $advance_drivers { $db findMaster $master }]

proc clock_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc read_slack {macro} {
    set worst 1e9
    foreach pin [get_pins $macro/A_DOUT*] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc load_count {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc worst_slew {pins} {
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $slew
}

# Estimate wires from the extraction rules where the layout tool can. Its default clock wire, priced
# on the lower layers, put the branches' wide upper-layer wires 0.2 ns later than extraction did.
hook estimate_by_extraction $platform/rcx_patterns.rules

# Measure the latest register of the core clock, SRAMs aside.
estimate_parasitics -placement
set latest 0.0
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set floor [expr {$latest - $advance_skew_budget}]
puts [format "sram clock: latest register %.3f ns, no SRAM clock pin before %.3f ns" $latest $floor]

# The trunk nets that can feed a branch, from the tap down to the clock port.
set tap_buffer [dict get $tap_buffers core_clk]
set sources [list [[$tap_buffer findITerm X] getNet]]
set source_buffer $tap_buffer
while {1} {
    set net [[$source_buffer findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        break
    }
    lappend sources $net
    set source_buffer [$driver getInst]
}
lassign [centre [$tap_buffer getBBox]] tap_x tap_y

# Size each SRAM's advance from its read slack on its leaf.
set plan [dict create]
foreach {group pattern} $advanced_macro_groups {
    foreach inst [macros] {
        if {[lsearch -exact $advanced_macros [[$inst getMaster] getName]] < 0 || ![string match $pattern [$inst getName]]} {
            continue
        }
        set name [$inst getName]
        set slack [read_slack $name]
        set arrival [clock_arrival $name/A_CLK]
        set advance [expr {min($advance_limit, max(0.0, $advance_read_margin - $slack))}]
        dict lappend plan $group [list $inst $slack $arrival $advance]
    }
}

# Build each group's branch.
set rows {}
set index 0
dict for {group members} $plan {
    set x 0
    set y 0
    foreach member $members {
        lassign [centre [[[lindex $member 0] findITerm A_CLK] getBBox]] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set group_x [expr {$x / [llength $members]}]
    set group_y [expr {$y / [llength $members]}]

    # Place the launch, the repeaters and the group's driver along the path, vertical first.
    set points [points_along [list [list $tap_x $tap_y] [list $tap_x $group_y] [list $group_x $group_y]] [units $trunk_spacing]]
    set input ""
    set branch_cells {}
    set step 0
    foreach point $points {
        lassign $point x y
        set buffer [odb::dbInst_create $block $branch_master sram_branch_${group}_$step]
        $buffer setLocation [expr {$x - [$branch_master getWidth] / 2}] [expr {$y + [units 4.0]}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block sram_clock_${group}_$step]
        $output setSigType CLOCK
        [$buffer findITerm X] connect $output
        if {$input ne ""} {
            [$buffer findITerm A] connect $input
            assign_ndr -ndr clock_trunk -net [$input getName]
        }
        lappend branch_cells $buffer
        set input $output
        incr step
    }
    set launch [lindex $branch_cells 0]
    set group_net $input

    # Give each SRAM a spoke buffer beside the group's driver, whose wire runs to a tap buffer beside the
    # SRAM's clock pin. One wire a buffer keeps the slews low and the estimates near the extraction.
    set branch_pins [lmap buffer $branch_cells { get_pins [$buffer getName]/A }]
    set spoke 0
    foreach member $members {
        set inst [lindex $member 0]
        set name [$inst getName]
        set clock_pin [$inst findITerm A_CLK]
        set leaf [$clock_pin getNet]
        set pin_box [$clock_pin getBBox]
        set box [$inst getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$tap_master getWidth] / 2}]
        if {[$pin_box yMin] < ([$box yMin] + [$box yMax]) / 2} {
            set y [expr {[$box yMin] - [units 6.0] - [$tap_master getHeight]}]
        } else {
            set y [expr {[$box yMax] + [units 6.0]}]
        }
        set tap [odb::dbInst_create $block $tap_master ${name}_clock_tap]
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        set tap_net [odb::dbNet_create $block ${name}_clock]
        $tap_net setSigType CLOCK
        [$tap findITerm X] connect $tap_net
        $clock_pin disconnect
        $clock_pin connect $tap_net

        set spoke_buffer [odb::dbInst_create $block $branch_master ${name}_clock_spoke]
        $spoke_buffer setLocation [expr {$group_x + $spoke * [$branch_master getWidth]}] [expr {$group_y - [units 8.0]}]
        $spoke_buffer setPlacementStatus PLACED
        set spoke_net [odb::dbNet_create $block ${name}_spoke]
        $spoke_net setSigType CLOCK
        [$spoke_buffer findITerm A] connect $group_net
        [$spoke_buffer findITerm X] connect $spoke_net
        [$tap findITerm A] connect $spoke_net
        assign_ndr -ndr clock_trunk -net [$spoke_net getName]
        lappend branch_cells $spoke_buffer
        lappend branch_pins [get_pins ${name}_clock_spoke/A] [get_pins ${name}_clock_tap/A] [get_pins $name/A_CLK]
        incr spoke

        # Remove a leaf buffer that drove this SRAM alone.
        if {[load_count $leaf] == 0} {
            set driver [$leaf getFirstOutput]
            if {$driver ne "NULL"} {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $leaf
        }
    }
    assign_ndr -ndr clock_trunk -net [$group_net getName]

    # Feed the launch from the trunk net, and size the group's driver and the tap buffers, so that the
    # group comes nearest its target, never before the floor.
    set target 1e9
    foreach member $members {
        lassign $member inst slack arrival advance
        set target [expr {min($target, $arrival - $advance)}]
    }
    set target [expr {max($floor, $target)}]
    set taps [lmap member $members { $block findInst [[lindex $member 0] getName]_clock_tap }]
    set driver [lindex $branch_cells end-[llength $members]]
    set chosen ""
    set best_error 1e9
    foreach net $sources {
        if {[load_count $net] >= 8} {
            continue
        }
        [$launch findITerm A] disconnect
        [$launch findITerm A] connect $net
        foreach driver_master $driver_masters {
            $driver swapMaster $driver_master
            foreach master $tap_masters {
                foreach tap $taps {
                    $tap swapMaster $master
                }
                estimate_parasitics -placement
                set earliest [tcl::mathfunc::min {*}[lmap member $members { clock_arrival [[lindex $member 0] getName]/A_CLK }]]
                set slew [worst_slew $branch_pins]
                puts [format "  trial %s from %s by %s and %s: earliest %.3f ns, slew %.3f ns" $group [$net getName] \
                    [$driver_master getName] [$master getName] $earliest $slew]
                if {$earliest < $floor || $slew > $advance_slew} {
                    continue
                }
                if {abs($earliest - $target) < $best_error} {
                    set best_error [expr {abs($earliest - $target)}]
                    set chosen $net
                    set chosen_driver $driver_master
                    set chosen_master $master
                }
            }
        }
    }
    if {$chosen eq ""} {
        error "sram clock: no trunk net feeds the $group branch within the floor and the slew limit"
    }
    [$launch findITerm A] disconnect
    [$launch findITerm A] connect $chosen
    $driver swapMaster $chosen_driver
    foreach tap $taps {
        $tap swapMaster $chosen_master
    }
    foreach member $members {
        lappend rows [concat $member $group [$chosen getName]]
    }

    # Keep repair off the branch, whose delays are now chosen.
    foreach cell [concat $branch_cells $taps] {
        set_dont_touch [get_cells [$cell getName]]
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} {
                set_dont_touch [get_nets [[$iterm getNet] getName]]
            }
        }
    }
    puts [format "sram clock: %s branch of %d buffers from %s, driver %s, taps %s, target %.3f ns" $group \
        [llength $branch_cells] [$chosen getName] [$chosen_driver getName] [$chosen_master getName] $target]
}
detailed_placement
estimate_parasitics -placement

# Report the intended and the built advance of each SRAM.
set out [open $reports/sram_clock.rpt w]
set line [format "%-44s %8s %8s %8s %8s %8s %8s  %s" sram slack arrival intended built arrival slack branch]
puts $out $line
puts $line
foreach row $rows {
    lassign $row inst slack arrival advance group source
    set name [$inst getName]
    set arrival_now [clock_arrival $name/A_CLK]
    set line [format "%-44s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s from %s" $name $slack $arrival $advance \
        [expr {$arrival - $arrival_now}] $arrival_now [read_slack $name] $group $source]
    puts $out $line
    puts $line
}
puts $out [format "latest register %.3f ns, floor %.3f ns" $latest $floor]
close $out
