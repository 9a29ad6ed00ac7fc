# revision B ECO on the routed base

source flow/common.tcl
set eco_dir $flow_dir
set reports $eco_dir/reports
file mkdir $reports
set step_start [clock milliseconds]
set step_times {}

proc step_done {step} {
    global step_start step_times
    set seconds [expr {([clock milliseconds] - $step_start) / 1000.0}]
    lappend step_times $step $seconds
    puts [format "eco step: %s took %.0f s" $step $seconds]
    set step_start [clock milliseconds]
}

# The worst setup path into the modulator's registers at the slow corner, and its start.
proc loop_slack {} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins u_core.u_modulator.*/D] -sort_by_slack] 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# load the routed base
# Every stage loads from the flow's folder, so the base's folder stands in for it until the base is read.
set flow_dir $::env(BASE_DIR)
load_stage_corners 12_final
set flow_dir $eco_dir
read_sdc $sdc_file
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
step_done "load the base"

# time the base on its extracted parasitics
set_propagated_clock [all_clocks]
extract_for_timing $reports/eco_base.spef
read_constraints_with_tree
lassign [loop_slack] loop_before loop_start_before
set timing_before {}
foreach corner [dict keys $corner_libraries] {
    dict set timing_before $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts [format "base: modulator loop setup slack %.3f ns, from %s" $loop_before $loop_start_before]
step_done "time the base"

# Take out the fill and open an incremental route, which must see every edit that follows.
remove_fillers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
step_done "open the incremental route"

# dump the connectivity, with the pin directions of every master
set dump $eco_dir/eco_layout.txt
set out [open $dump w]
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend pins "[$mterm getName]:[expr {[$mterm getIoType] eq "OUTPUT" ? "out" : "in"}]"
            }
        }
        puts $out "master [$master getName] [join $pins]"
    }
}
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    puts $out "cell [$inst getName] [[$inst getMaster] getName] [centre $inst] [join $pins]"
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ni {POWER GROUND} && $net ne "NULL"} {
        puts $out "port [$bterm getName] [expr {[$bterm getIoType] eq "OUTPUT" ? "out" : "in"}] [$net getName]"
    }
}
close $out

# Work out the patch against the resynthesized netlist. The scan outputs are the layout's own.
set patch $eco_dir/eco_patch.tcl
exec python3 scripts/eco_patch.py --layout $dump --netlist $::env(ECO_NETLIST) --liberty $cell_liberty \
    --patch $patch --skip-ports {scan_out*} >@ stdout 2>@ stderr
source $patch
step_done "compute the patch"

# Note every net whose pins change, so that its wires can be taken up before routing.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc attach {iterm net} {
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Collect what pulls each patched cell: the placed cells on its nets and the other patched cells. A net
# with many pins pulls only through its driver, so that a reset or enable tree does not drag the cell.
set pull_limit 12
set patched_cells {}
foreach entry [concat $eco_gates $eco_registers] {
    lassign $entry name master pins
    dict set patched_cells $name $pins
}
set net_cells {}
dict for {name pins} $patched_cells {
    foreach {pin net} $pins {
        dict lappend net_cells $net $name
    }
}
set moved_loads {}
foreach reconnect $eco_reconnects {
    lassign $reconnect name pin net
    dict lappend moved_loads $net [centre [$block findInst $name]]
}

proc anchors {net} {
    global block pull_limit moved_loads
    set points [expr {[dict exists $moved_loads $net] ? [dict get $moved_loads $net] : {}}]
    set existing [$block findNet $net]
    if {$existing eq "NULL"} {
        return $points
    }
    if {[load_count $existing] > $pull_limit} {
        set driver [driver_of $existing]
        return [expr {$driver eq "NULL" ? $points : [concat $points [list [centre [$driver getInst]]]]}]
    }
    foreach iterm [$existing getITerms] {
        lappend points [centre [$iterm getInst]]
    }
    return $points
}

# Put each patched cell at the mean of what pulls it, in rounds. A cell that nothing placed reaches
# goes to the mean of the others.
set targets {}
set held {}
proc settle_targets {rounds} {
    global patched_cells net_cells targets held
    for {set round 0} {$round < $rounds} {incr round} {
        dict for {name pins} $patched_cells {
            if {[dict exists $held $name]} {
                continue
            }
            set points {}
            foreach {pin net} $pins {
                lappend points {*}[anchors $net]
                foreach other [dict get $net_cells $net] {
                    if {$other ne $name && [dict exists $targets $other]} {
                        lappend points [dict get $targets $other]
                    }
                }
            }
            if {[llength $points] > 0} {
                dict set targets $name [mean $points]
            }
        }
    }
    set placed [dict values $targets]
    dict for {name pins} $patched_cells {
        if {![dict exists $targets $name]} {
            dict set targets $name [mean $placed]
        }
    }
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}
settle_targets 30

# List the free spare cells by master, from the groups that the settings give the functional ECO. The
# group beside the counters is left to a later metal-only change.
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name]} {
        continue
    }
    foreach group $eco_spare_groups {
        if {[string match spare_${group}_* $name]} {
            dict lappend spares [[$inst getMaster] getName] $inst
        }
    }
}

proc take_spare {master point reach} {
    global spares
    if {![dict exists $spares $master]} {
        return NULL
    }
    set best NULL
    set best_distance $reach
    foreach spare [dict get $spares $master] {
        set gap [distance [centre $spare] $point]
        if {$gap <= $best_distance} {
            set best $spare
            set best_distance $gap
        }
    }
    if {$best ne "NULL"} {
        dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
    }
    return $best
}

# Free a spare cell from its tie net. Spare gates and their ties are under dont_touch.
proc untie {spare} {
    global block
    set tie [$block findInst [$spare getName]_tie]
    if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
    }
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
}

# create the patch's nets
foreach name $eco_nets {
    odb::dbNet_create $block $name
}

# Give each new register the nearest free spare flop of its scan twin, under the register's own name.
set registers_added {}
set spares_taken {}
foreach register $eco_registers {
    lassign $register name master pins equivalents
    set scan_master [regsub {^sg13g2_df} $master sg13g2_sdf]
    set flop [take_spare $scan_master [dict get $targets $name] Inf]
    if {$flop eq "NULL"} {
        error "no spare $scan_master for $name"
    }
    untie $flop
    puts [format "register %s takes %s at (%.1f, %.1f) um" $name [$flop getName] \
        {*}[lmap value [centre $flop] { microns $value }]]
    lappend spares_taken [$flop getName]
    dict set start_cells $name [dict get $start_cells [$flop getName]]
    $flop rename $name
    foreach {pin net} $pins {
        if {$pin ne "RESET_B"} {
            attach [$flop findITerm $pin] [$block findNet $net]
        }
    }
    dict set held $name 1
    dict set targets $name [centre $flop]
    lappend registers_added [list $flop [dict get $equivalents RESET_B]]
}
settle_targets 30

# Put each gate on a free spare of its master within reach, or else on a new cell.
set spare_reach [units 80.0]
set cells_added {}
foreach gate $eco_gates {
    lassign $gate name master pins
    set point [dict get $targets $name]
    set inst [take_spare $master $point $spare_reach]
    if {$inst ne "NULL"} {
        untie $inst
        lappend spares_taken [$inst getName]
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {[lindex $point 0] - $width / 2}] [expr {[lindex $point 1] - $height / 2}]
        $inst setPlacementStatus PLACED
        lappend cells_added $name
    }
    foreach {pin net} $pins {
        attach [$inst findITerm $pin] [$block findNet $net]
    }
}

# move the loads and endpoints that the patch names
foreach reconnect $eco_reconnects {
    lassign $reconnect name pin net
    attach [[$block findInst $name] findITerm $pin] [$block findNet $net]
}

# The net ahead of the buffers and delay cells that drive a net.
proc through_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# The clock port or clock gate that a clock pin hangs from.
proc clock_source {iterm} {
    set net [through_buffers [$iterm getNet]]
    if {$net eq "NULL"} {
        return ""
    }
    if {[llength [$net getBTerms]] > 0} {
        return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

# The flop ahead of a flop in its scan chain, or NULL at the head of the chain.
proc scan_source {inst} {
    set net [through_buffers [[$inst findITerm SCD] getNet]]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL" || [[$driver getInst] findITerm SCD] eq "NULL"} {
        return NULL
    }
    return [$driver getInst]
}

# The scan input port at the head of a flop's chain.
proc chain_port {inst} {
    set count 0
    while {[set previous [scan_source $inst]] ne "NULL" && [incr count] < 100000} {
        set inst $previous
    }
    set net [through_buffers [[$inst findITerm SCD] getNet]]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0 ? [[lindex [$net getBTerms] 0] getName] : "none"}]
}

# Hang each new register on the leaf of a nearby flop of its clock and reset, and put it into that
# flop's scan chain right ahead of it. A flop whose scan input is also the data input that its
# predecessor drives, as in a synchronizer, is passed over, so that no synchronizer stage gains a load.
foreach entry $registers_added {
    lassign $entry flop resets
    set name [$flop getName]
    set clock_wanted [dict get $eco_register_clocks $name]
    set point [centre $flop]
    set best ""
    set best_score Inf
    foreach inst [$block getInsts] {
        if {$inst eq $flop || [$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[clock_source [$inst findITerm CLK]] ne $clock_wanted || [[[$inst findITerm RESET_B] getNet] getName] ni $resets} {
            continue
        }
        set previous [scan_source $inst]
        if {$previous eq "NULL" || [[$previous findITerm Q] getNet] eq [[$inst findITerm D] getNet]} {
            continue
        }
        set leaf [driver_of [[$inst findITerm CLK] getNet]]
        set score [expr {[distance [centre $inst] $point] + [distance [centre [$leaf getInst]] $point]}]
        if {$score < $best_score} {
            set best $inst
            set best_score $score
        }
    }
    if {$best eq ""} {
        error "no scan neighbour on the clock $clock_wanted and reset of $name"
    }

    # Clock, reset, scan enable and chain. A register far from its neighbour joins the net above the
    # neighbour's leaf buffer, whose stronger driver carries the long wire within the clock slew limit,
    # since the tree's own cells stay as they are.
    set clock_net [[$best findITerm CLK] getNet]
    if {[distance [centre $best] $point] > [units $eco_leaf_reach]} {
        set leaf_buffer [[driver_of $clock_net] getInst]
        if {[$leaf_buffer findITerm A] ne "NULL" && [[$leaf_buffer findITerm A] getNet] ne "NULL"} {
            set clock_net [[$leaf_buffer findITerm A] getNet]
        }
    }
    attach [$flop findITerm CLK] $clock_net
    attach [$flop findITerm RESET_B] [[$best findITerm RESET_B] getNet]
    attach [$flop findITerm SCE] [[$best findITerm SCE] getNet]
    attach [$flop findITerm SCD] [[$best findITerm SCD] getNet]
    attach [$best findITerm SCD] [[$flop findITerm Q] getNet]
    puts [format "register %s: clock net %s, chain %s ahead of %s, %.1f um away" $name \
        [[[$flop findITerm CLK] getNet] getName] [chain_port $flop] [$best getName] \
        [microns [distance [centre $best] $point]]]
}

# Sweep the cells that drive nothing any more, and then those that fed only them. Registers, macros and
# unused spare cells stay.
set cells_removed {}
proc sweep {name} {
    global block cells_removed touched
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net] > 0} {
        return
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
            return
        }
        if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
            return
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal] && [load_count $other] > 0} {
                return
            }
            if {[$iterm isInputSignal]} {
                lappend inputs [$other getName]
            }
        }
        lappend cells_removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            dict set touched $input 1
            sweep $input
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
foreach name [dict keys $touched] {
    sweep $name
}
set cells_added [lmap name $cells_added { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]
puts "patch: [llength $cells_added] cells added, [llength $spares_taken] spare cells taken,\
    [llength $cells_removed] cells removed"
step_done "apply the patch"

# Legalize the new and changed cells alone, with every other cell locked where it stands, and note
# the nets of the cells that moved.
proc legalize_changes {} {
    global block start_cells max_displacement
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
            && [lindex [dict get $start_cells $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne
            [list [$inst getLocation] [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
    }
    global_connect
    check_placement -verbose
}
legalize_changes
step_done "legalize the new cells"

# The gates between the modulator's registers, and the new cells.
proc loop_cells {} {
    global block start_cells
    set cells {}
    set stack {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} {
            dict set cells [$inst getName] 1
        }
        if {[string match u_core.u_modulator.* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
            lappend stack [[$inst findITerm D] getNet]
        }
    }
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $cells [$inst getName]] && [dict exists $start_cells [$inst getName]]} {
            continue
        }
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
            continue
        }
        dict set cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend stack [$iterm getNet]
            }
        }
    }
    return $cells
}

# Repair setup on placement estimates, with every cell outside the modulator's loop and the patch held
# under dont_touch, because repair otherwise resizes cells all over the die. Repair aims 0.4 ns past
# zero, because sign-off read the patched loop about 0.17 ns worse than this flow's extraction does.
set eco_setup_margin 0.4
estimate_parasitics -placement
puts [format "patched: setup %.3f ns on placement estimates" [worst_slack -max -corner slow]]
set repair_cells [loop_cells]
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $repair_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
puts "repair: [dict size $repair_cells] cells of the loop and the patch may change"

# Buffer the nets that the patch loaded past the fanout limit, then repair setup.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal -skip_gate_cloning \
    {*}[hook patch_repair_options]
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
legalize_changes
estimate_parasitics -placement
puts [format "repaired: setup %.3f ns on placement estimates" [worst_slack -max -corner slow]]
step_done "repair the patched paths"

# count the cells of the base that moved or changed size
set cells_added {}
set cells_moved {}
set cells_resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend cells_added $name
        continue
    }
    lassign [dict get $start_cells $name] location master
    if {$location ne [$inst getLocation]} {
        lappend cells_moved $name
    }
    if {$master ne [[$inst getMaster] getName]} {
        lappend cells_resized $name
    }
}

# Take up the wires of every touched net, and route those nets again.
set rerouted {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "routing: [llength $rerouted] nets to route again"
global_route -end_incremental -allow_congestion
step_done "global routing"

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/eco_route_drc.rpt -verbose 1
step_done "detailed routing"

# Repair antennas that the new routes break, and route the repaired nets again.
set antenna_violations [check_antennas -report_file $reports/eco_antennas.rpt]
set diodes {}
for {set round 0} {$antenna_violations > 0 && $round < 3} {incr round} {
    lappend diodes {*}[repair_antennas $antenna_cell -ratio_margin $antenna_margin]
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $reports/eco_route_drc.rpt -verbose 1
    set antenna_violations [check_antennas -report_file $reports/eco_antennas.rpt]
}
puts "antennas: $antenna_violations violations left, [llength $diodes] diodes added"
step_done "antenna check and repair"

# Fill the rows again, as the final stage does.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
hook check_routes $reports/eco_final_drc.rpt
set file [open $reports/eco_final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $file]]
close $file
step_done "fill and check"

save_stage 12_final
write_verilog -remove_cells $fill_cells $eco_dir/12_final.v
step_done "write the views"

# time the patched layout on its extracted parasitics
set_propagated_clock [all_clocks]
extract_for_timing $reports/eco_final.spef
read_constraints_with_tree
lassign [loop_slack] loop_after loop_start_after
foreach corner [dict keys $corner_libraries] {
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
report_tns
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco_hold.rpt
report_checks -path_delay max -to [get_pins u_core.u_modulator.*/D] -format full_clock_expanded > $reports/eco_loop.rpt
puts [format "modulator loop: setup slack %.3f ns before, from %s" $loop_before $loop_start_before]
puts [format "modulator loop: setup slack %.3f ns after, from %s" $loop_after $loop_start_after]
step_done "time the result"

# write the ECO's record
set out [open $reports/eco.rpt w]
puts $out "cells added [expr {[llength $cells_added] + [llength $diodes]}] (of them [llength $diodes] antenna diodes)"
puts $out "spare cells taken [llength $spares_taken]"
puts $out "cells removed [llength $cells_removed]"
puts $out "cells resized [llength $cells_resized]"
puts $out "cells moved [llength $cells_moved]"
puts $out "nets rerouted [llength $rerouted]"
puts $out "router violations after routing $drc_count"
puts $out "antenna violations after routing $antenna_violations"
puts $out [format "modulator loop setup slack %.3f ns before, %.3f ns after" $loop_before $loop_after]
foreach corner [dict keys $corner_libraries] {
    lassign [dict get $timing_before $corner] setup hold
    puts $out [format "corner %s: setup %.3f ns before, %.3f ns after; hold %.3f ns before, %.3f ns after" $corner \
        $setup [worst_slack -max -corner $corner] $hold [worst_slack -min -corner $corner]]
}
foreach {step seconds} $step_times {
    puts $out [format "step %-28s %6.0f s" $step $seconds]
}
puts $out "added: $cells_added"
puts $out "spares: $spares_taken"
puts $out "removed: $cells_removed"
puts $out "moved: $cells_moved"
puts $out "resized: $cells_resized"
close $out
puts "eco: record in $reports/eco.rpt"
