# revision C metal-only ECO on revision B's routed layout

source flow/common.tcl
set metal_dir $flow_dir
set reports $metal_dir/reports
file mkdir $reports

# load the routed base
# Every stage loads from the flow's folder, so the base's folder stands in for it until the base is read.
set flow_dir $::env(BASE_DIR)
load_stage_corners 12_final
set flow_dir $metal_dir
read_sdc $sdc_file
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]

# time the base on its extracted parasitics
set_propagated_clock [all_clocks]
extract_for_timing $reports/metal_base.spef
read_constraints_with_tree
set timing_before {}
foreach corner [dict keys $corner_libraries] {
    dict set timing_before $corner [list [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# note every cell as it stands, fill and taps included
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "base: [dict size $base_cells] cells"

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driving cell"
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_register {inst} {
    [$inst getMaster] isSequential
}

# A register by its RTL name, whatever synthesis appended.
proc register_named {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_register $inst] && [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] eq $name} {
            return $inst
        }
    }
    error "no register $name"
}

# The registers whose data input a pin reaches through logic. Scan data and scan enable pins go
# nowhere in functional mode.
proc registers_reached {iterm} {
    global reached_from
    set inst [$iterm getInst]
    if {[is_register $inst]} {
        return [expr {[[$iterm getMTerm] getName] in {SCD SCE} ? {} : [list $inst]}]
    }
    set name [$inst getName]
    if {[info exists reached_from($name)]} {
        return $reached_from($name)
    }
    set reached {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [loads_of [$output getNet]] {
            lappend reached {*}[registers_reached $load]
        }
    }
    set reached_from($name) [lsort -unique $reached]
}

# The nets of a net's logic cone, back to registers and ports.
proc cone_nets {net} {
    set found [dict create [$net getName] $net]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[catch {driver_of $net} driver] || [is_register [$driver getInst]]} {
            continue
        }
        foreach iterm [[$driver getInst] getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![dict exists $found [$input getName]]} {
                dict set found [$input getName] $input
                lappend pending $input
            }
        }
    }
    dict values $found
}

# The value of a net, from the values of the nets in the dictionary, through the Liberty functions of
# the cells that drive it.
proc net_value {net values} {
    set name [$net getName]
    if {[dict exists $values $name]} {
        return [dict get $values $name]
    }
    set driver [driver_of $net]
    set inst [$driver getInst]
    if {[is_register $inst]} {
        error "net $name is a register output without a value"
    }
    set function [get_property [lindex [get_lib_pins [[$inst getMaster] getName]/[[$driver getMTerm] getName]] 0] function]
    set expression ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+&|^()]| +} $function] {
        switch -regexp -- $token {
            {^[A-Za-z_]} {
                append expression [net_value [[$inst findITerm $token] getNet] $values]
            }
            {^[*&]$} { append expression " && " }
            {^[+|]$} { append expression " || " }
            {^\^$} { append expression " ^ " }
            default { append expression $token }
        }
    }
    expr "($expression) ? 1 : 0"
}

# the count, its event and the flag
set counter_bits {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend counter_bits [find_net "u_counters.error_count\[$bit\]"]
}
set count_registers [lmap net $counter_bits { [driver_of $net] getInst }]
set event_net [find_net u_counters.error_event]
set flag_register [register_named u_counters.framing_error]
puts "counter: [llength $count_registers] count registers, event [$event_net getName], flag [$flag_register getName]"

# Find the incrementer's carry of count bits 0 to 14: the net next to count bit 15's increment whose
# value is low exactly when bits 0 to 14 are all set.
set top_bit [lindex $counter_bits 15]
set carry_net NULL
foreach load [loads_of $top_bit] {
    foreach input [[$load getInst] getITerms] {
        set net [$input getNet]
        if {![$input isInputSignal] || $net eq "NULL" || $net eq $top_bit || [$net isSpecial]} {
            continue
        }
        if {[catch {driver_of $net} driver] || [is_register [$driver getInst]]} {
            continue
        }
        # Try bits 0 to 14 all set, each one clear alone, and random counts.
        set matches 1
        expr {srand(15)}
        for {set trial 0} {$trial < 80 && $matches} {incr trial} {
            set values {}
            set all_set 1
            for {set bit 0} {$bit < 15} {incr bit} {
                if {$trial < 16} {
                    set value [expr {$bit != $trial - 1}]
                } else {
                    set value [expr {rand() < 0.8}]
                }
                dict set values [[lindex $counter_bits $bit] getName] $value
                set all_set [expr {$all_set && $value}]
            }
            if {[catch {net_value $net $values} value] || $value != !$all_set} {
                set matches 0
            }
        }
        if {$matches} {
            set carry_net $net
            break
        }
    }
    if {$carry_net ne "NULL"} {
        break
    }
}
if {$carry_net eq "NULL"} {
    error "no net next to count bit 15 is the carry of bits 0 to 14"
}
puts "counter: carry of bits 0 to 14 on [$carry_net getName], driven by [[[[driver_of $carry_net] getInst] getMaster] getName]"

# Sort the event's loads by the registers that they reach: those of the count alone take the gated
# event, and those of the flag alone keep the raw one.
proc reach_kind {iterm} {
    global count_registers flag_register
    set reached [registers_reached $iterm]
    set to_count [llength [lmap inst $reached { expr {$inst in $count_registers ? $inst : [continue]} }]]
    set to_flag [expr {$flag_register in $reached}]
    if {$to_count + $to_flag != [llength $reached]} {
        error "[pin_name $iterm] reaches registers beyond the count and the flag"
    }
    if {$to_count && $to_flag} {
        return both
    }
    expr {$to_count ? "count" : ($to_flag ? "flag" : "none")}
}

# A buffer on the event passes its loads on: they are sorted as loads of the event.
proc loads_through_buffers {net} {
    set found {}
    foreach load [loads_of $net] {
        set inst [$load getInst]
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set function ""
        if {![is_register $inst] && [llength $outputs] == 1} {
            set function [get_property [lindex [get_lib_pins [[$inst getMaster] getName]/[[[lindex $outputs 0] getMTerm] getName]] 0] function]
        }
        if {$function eq [[$load getMTerm] getName] && [[lindex $outputs 0] getNet] ne "NULL"} {
            lappend found {*}[loads_through_buffers [[lindex $outputs 0] getNet]]
        } else {
            lappend found $load
        }
    }
    return $found
}

set event_loads {}
set common_loads {}
foreach load [loads_through_buffers $event_net] {
    switch [reach_kind $load] {
        count { lappend event_loads $load }
        both { lappend common_loads $load }
    }
}
if {[llength $common_loads] > 1} {
    error "expected at most one gate that serves both the count and the flag, found [llength $common_loads]"
}

# A gate that serves both must read 1 whenever the event is low, so that the gated form of its output
# is the output ORed with the full count. Its count loads then take that form, from the inverter among
# them, whose output is the tap. Without such a gate the flag's loads keep the raw event on their own.
set enable_net NULL
set enable_loads {}
set common_net NULL
set common_count_loads {}
if {[llength $common_loads] == 1} {
    set common_gate [[lindex $common_loads 0] getInst]
    set common_net [[lindex [lmap iterm [$common_gate getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
    set other_inputs [lmap iterm [$common_gate getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne $event_net ? [[$iterm getNet] getName] : [continue]}
    }]
    for {set pattern 0} {$pattern < (1 << [llength $other_inputs])} {incr pattern} {
        set values [dict create [$event_net getName] 0]
        foreach name $other_inputs position [lsearch -all $other_inputs *] {
            dict set values $name [expr {($pattern >> $position) & 1}]
        }
        if {[net_value $common_net $values] != 1} {
            error "[$common_gate getName] does not read 1 with the event low"
        }
    }
    set enable_net NULL
    set common_count_loads {}
    foreach load [loads_of $common_net] {
        set kind [reach_kind $load]
        if {$kind eq "both"} {
            error "[pin_name $load] serves both the count and the flag"
        }
        if {$kind ne "count"} {
            continue
        }
        set master [[$load getInst] getMaster]
        if {$enable_net eq "NULL" && [string match *_inv_* [$master getName]]} {
            set enable_net [[[$load getInst] findITerm Y] getNet]
        } else {
            lappend common_count_loads $load
        }
    }
    if {$enable_net eq "NULL"} {
        error "no inverter among the count loads of [$common_net getName]"
    }
    set enable_loads [loads_of $enable_net]
    puts "counter: [llength $event_loads] event loads on the count, common gate [$common_gate getName],\
        enable [$enable_net getName] with [llength $enable_loads] loads, [llength $common_count_loads] more count loads"
} else {
    puts "counter: [llength $event_loads] event loads on the count, no gate serves both the count and the flag"
}

# Find the CONFIG select of read-data bit 5 (TEMPLATE_COUNT is 36, so CONFIG sets bits 2 and 5) and the
# qualifier that it is ANDed with there, by their functions. Each net of bit 5's cone is evaluated over
# every value of the AXI slave's word address, access kind and state at once, one bit a pattern, and the
# other registers of its cone take two random fills. The select reads 1 exactly at CONFIG's word address
# (0x00B), whatever the other registers hold, and the select ANDed with the qualifier reads 1 exactly on
# a register read of CONFIG in the accept state (state 1), which is when the capture register loads it.
set capture_5 [register_named u_axi_slave.rdata\[5\]]
set capture_2 [register_named u_axi_slave.rdata\[2\]]
set capture_9 [register_named u_axi_slave.rdata\[9\]]
set pattern_bits 15
set pattern_count [expr {1 << $pattern_bits}]
set all_patterns [expr {(1 << $pattern_count) - 1}]

# the patterns in which bit 'bit' of the pattern's index is set
proc pattern_vector {bit} {
    global pattern_count all_patterns
    set width [expr {1 << ($bit + 1)}]
    set block [expr {((1 << ($width / 2)) - 1) << ($width / 2)}]
    expr {$block * ($all_patterns / ((1 << $width) - 1))}
}

set pattern_registers {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend pattern_registers [register_named u_axi_slave.word_address\[$bit\]]
}
lappend pattern_registers [register_named u_axi_slave.access_write]
lappend pattern_registers [register_named u_axi_slave.state\[0\]] [register_named u_axi_slave.state\[1\]]
set known_vectors [dict create]
foreach inst $pattern_registers bit [lsearch -all $pattern_registers *] {
    dict set known_vectors [[[$inst findITerm Q] getNet] getName] [pattern_vector $bit]
}

# A net's vector under one fill, and whether a register outside the patterns reaches it.
proc net_vector {net fill} {
    global known_vectors all_patterns pattern_count vector_memo
    set name [$net getName]
    if {[dict exists $known_vectors $name]} {
        return [list [dict get $known_vectors $name] 0]
    }
    if {[info exists vector_memo($fill,$name)]} {
        return $vector_memo($fill,$name)
    }
    set driver [driver_of $net]
    set inst [$driver getInst]
    if {[is_register $inst]} {
        set vector 0
        for {set filled 0} {$filled < $pattern_count} {incr filled 30} {
            set vector [expr {($vector << 30) | int(rand() * (1 << 30))}]
        }
        set result [list [expr {$vector & $all_patterns}] 1]
    } else {
        set function [get_property [lindex [get_lib_pins [[$inst getMaster] getName]/[[$driver getMTerm] getName]] 0] function]
        set expression ""
        set free 0
        foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+&|^()]| +} $function] {
            switch -regexp -- $token {
                {^[A-Za-z_]} {
                    lassign [net_vector [[$inst findITerm $token] getNet] $fill] vector input_free
                    append expression $vector
                    set free [expr {$free || $input_free}]
                }
                {^1$} { append expression $all_patterns }
                {^0$} { append expression 0 }
                {^!$} { append expression " ~" }
                {^[*&]$} { append expression " & " }
                {^[+|]$} { append expression " | " }
                {^\^$} { append expression " ^ " }
                default { append expression $token }
            }
        }
        set result [list [expr "($expression) & $all_patterns"] $free]
    }
    set vector_memo($fill,$name) $result
    return $result
}

set config_address 0x00B
set select_target 0
set read_target 0
for {set pattern 0} {$pattern < $pattern_count} {incr pattern} {
    if {($pattern & 0xFFF) == $config_address} {
        set select_target [expr {$select_target | (1 << $pattern)}]
        if {($pattern >> 12) == 2} {
            set read_target [expr {$read_target | (1 << $pattern)}]
        }
    }
}
set select_nets {}
set address_nets {}
set cone_list {}
foreach capture [list $capture_5 $capture_2 $capture_9] {
    foreach net [cone_nets [[$capture findITerm D] getNet]] {
        if {$net ni $cone_list} {
            lappend cone_list $net
        }
    }
}
foreach net $cone_list {
    if {[$net isSpecial] || [catch {driver_of $net} driver] || [is_register [$driver getInst]]} {
        continue
    }
    expr {srand(5)}
    lassign [net_vector $net 0] first free
    if {$free} {
        continue
    }
    expr {srand(6)}
    lassign [net_vector $net 1] second free
    if {$first != $second} {
        continue
    }
    lappend address_nets [list $net $first]
    if {$first == $select_target || $first == $read_target} {
        lappend select_nets $net
    }
}
# A qualifier that reads 0 on such a read serves too, through a mux on a spare. Of the pairs found, the
# one whose drivers lie nearest bit 9's capture register for their drive strength is taken, since their
# wires run to the spares beside it.
proc drive_distance {net point} {
    set inst [[driver_of $net] getInst]
    set strength 1
    regexp {_(\d+)$} [[$inst getMaster] getName] -> strength
    expr {double([distance [centre $inst] $point]) / $strength}
}
set select_net NULL
set qualifier_low 0
set best_cost Inf
set capture_point [centre $capture_9]
foreach net $select_nets {
    set select_vector [lindex [net_vector $net 0] 0]
    foreach candidate $address_nets {
        lassign $candidate qualifier vector
        if {($vector & $select_vector) == $read_target} {
            set low 0
        } elseif {($all_patterns & ~$vector & $select_vector) == $read_target} {
            set low 1
        } else {
            continue
        }
        set cost [expr {max([drive_distance $net $capture_point], [drive_distance $qualifier $capture_point])}]
        puts [format "config: select %s with %s qualifier %s, %.0f um for drive 1" [$net getName] \
            [expr {$low ? "low" : "high"}] [$qualifier getName] [microns $cost]]
        if {$cost < $best_cost} {
            set best_cost $cost
            set select_net $net
            set qualifier_net $qualifier
            set qualifier_low $low
        }
    }
}
if {$select_net eq "NULL"} {
    error "no CONFIG select and qualifier found among [llength $address_nets] address nets of read-data bit 5\
        ([llength $select_nets] selects)"
}
set select_pin [lindex [loads_of $select_net] 0]
set read_net [[$capture_9 findITerm D] getNet]
puts "config: select [$select_net getName] and qualifier [$qualifier_net getName][expr {$qualifier_low ? " (low)" : ""}],\
    read-data bit 9 on [$read_net getName]"

# Open an incremental route, which must see every edit that follows. Fill stays where it is.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# List the free spare gates by master. A spare that revision B's ECO took has an input off its tie net
# or a load on its output, and stays as it is.
set spares {}
set spares_in_use {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name] || [is_register $inst]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isInputSignal] && ([catch {driver_of $net} driver] || ![string match *_tie [[$driver getInst] getName]])} {
            set free 0
        }
        if {[$iterm isOutputSignal] && [llength [loads_of $net]]} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares [[$inst getMaster] getName] $inst
    } else {
        lappend spares_in_use $name
    }
}
puts "spares: [llength $spares_in_use] in use already: $spares_in_use"

# Write the spare inventory with each gate's distance to the counter's and the read path's taps.
set counter_point [mean_point [lmap iterm [concat $event_loads $enable_loads [list [driver_of $carry_net]]] {
    centre [$iterm getInst]
}]]
set config_point [mean_point [list [centre [$select_pin getInst]] [centre [[driver_of $select_net] getInst]] \
    [centre $capture_9]]]
set out [open $reports/metal_spares.txt w]
puts $out [format "%-30s %-16s %8s %8s %9s %9s" spare master x y "to count" "to read"]
foreach master [lsort [dict keys $spares]] {
    foreach spare [dict get $spares $master] {
        lassign [centre $spare] x y
        puts $out [format "%-30s %-16s %8.1f %8.1f %9.0f %9.0f" [$spare getName] $master [microns $x] [microns $y] \
            [microns [distance [list $x $y] $counter_point]] [microns [distance [list $x $y] $config_point]]]
    }
}
puts $out [format "taps of the count at (%.1f, %.1f) um, of the read path at (%.1f, %.1f) um" \
    [microns [lindex $counter_point 0]] [microns [lindex $counter_point 1]] \
    [microns [lindex $config_point 0]] [microns [lindex $config_point 1]]]
close $out

# Take the free spare of a master nearest a point.
set spares_taken {}
proc take_spare {master point} {
    global spares
    set best NULL
    foreach spare [dict get $spares $master] {
        if {$best eq "NULL" || [distance [centre $spare] $point] < [distance [centre $best] $point]} {
            set best $spare
        }
    }
    if {$best eq "NULL"} {
        error "no free spare $master"
    }
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
    lappend ::spares_taken [$best getName]
    puts "spare: [$best getName] at ([microns [lindex [centre $best] 0]], [microns [lindex [centre $best] 1]]) um"
    return $best
}

# Note every net whose pins change, so that its wires can be taken up before routing.
set touched {}
proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

proc move_load {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Free a spare input from its tie net, whose tie cell stays, and connect it.
proc attach {spare pin net} {
    set iterm [$spare findITerm $pin]
    $spare setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

set patch_nets {}
proc patch_net {name} {
    global block patch_nets
    set net [odb::dbNet_create $block $name]
    lappend patch_nets $name
    return $net
}

# Gate the count's event where the count is full. The gates sit on the spares nearest the counter's
# taps, and each net that runs back to the counter leaves a mux2 or an inverter.
set event_mux [take_spare sg13g2_mux2_1 $counter_point]
set top_inverter [take_spare sg13g2_inv_1 [centre $event_mux]]
set full_gate [take_spare sg13g2_nor2_1 [centre $event_mux]]

set top_low [patch_net eco_count_top_low]
set full [patch_net eco_count_full]
set event_gated [patch_net eco_count_event]

# full = bit 15 and the carry of bits 0 to 14
attach $top_inverter A $top_bit
attach $top_inverter Y $top_low
attach $full_gate A $carry_net
attach $full_gate B $top_low
attach $full_gate Y $full

# The muxes pass the event and the enable until the count is full, then their A1 input, which stays on
# the spare's own tie net.
attach $event_mux S $full
attach $event_mux A0 $event_net
attach $event_mux X $event_gated
foreach load $event_loads {
    move_load $load $event_gated
}

# the common gate's count enable and its other count loads
if {$enable_net ne "NULL"} {
    set enable_mux [take_spare sg13g2_mux2_1 [centre $event_mux]]
    set hold_inverter [take_spare sg13g2_inv_1 [centre $enable_mux]]
    set enable_gated [patch_net eco_count_enable]
    set hold_gated [patch_net eco_count_hold]
    attach $enable_mux S $full
    attach $enable_mux A0 $enable_net
    attach $enable_mux X $enable_gated
    attach $hold_inverter A $enable_gated
    attach $hold_inverter Y $hold_gated
    foreach load $enable_loads {
        move_load $load $enable_gated
    }
    foreach load $common_count_loads {
        move_load $load $hold_gated
    }
}

# OR the CONFIG select into read-data bit 9 for REVISION 2, on the spares nearest the read path's taps.
# A low qualifier first passes the select through a mux, whose output then serves as both AND inputs.
set revision_gate [take_spare sg13g2_a21oi_1 $config_point]
set revision_inverter [take_spare sg13g2_inv_1 [centre $revision_gate]]
set revision_low [patch_net eco_revision_low]
set revision_read [patch_net eco_revision_read]
set tap_select $select_net
set tap_qualifier $qualifier_net
if {$qualifier_low} {
    set qualifier_mux [take_spare sg13g2_mux2_1 [centre $revision_gate]]
    set revision_select [patch_net eco_revision_select]
    attach $qualifier_mux S $qualifier_net
    attach $qualifier_mux A0 $select_net
    attach $qualifier_mux X $revision_select
    set select_net $revision_select
    set qualifier_net $revision_select
}
attach $revision_gate A1 $select_net
attach $revision_gate A2 $qualifier_net
attach $revision_gate B1 $read_net
attach $revision_gate Y $revision_low
attach $revision_inverter A $revision_low
attach $revision_inverter Y $revision_read
move_load [$capture_9 findITerm D] $revision_read

# Keep every net that crosses between the logic and the spares on Metal4 and Metal5.
set long_nets {}
foreach name [dict keys $touched] {
    set net [find_net $name]
    set points [lmap iterm [$net getITerms] { centre [$iterm getInst] }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > [units $metal_long_span]} {
        lappend long_nets $name
    }
}
hook net_layers $long_nets $metal_long_layers
puts "routing: [llength $long_nets] long nets on $metal_long_layers: $long_nets"

# Take up the wires of every touched net, and route those nets again.
set rerouted {}
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "routing: [llength $rerouted] nets to route: $rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/metal_route_drc.rpt -verbose 1 {*}[hook metal_route_options]
set antenna_violations [check_antennas -report_file $reports/metal_antennas.rpt]
hook check_routes $reports/metal_final_drc.rpt
set file [open $reports/metal_final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $file]]
close $file

# Compare every cell with the base: none may be added, removed, resized or moved.
set cells_added {}
set cells_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend cells_added $name
    } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend cells_changed $name
    }
}
set cells_removed [expr {[dict size $base_cells] - ([llength [$block getInsts]] - [llength $cells_added])}]
puts "cells: [llength $cells_added] added, $cells_removed removed, [llength $cells_changed] resized or moved"

save_stage 12_final
write_verilog -remove_cells $fill_cells $metal_dir/12_final.v

# the loads that the patch moved, with their nets before, for the bad cases of the proof
set out [open $reports/metal_eco_nets.txt w]
puts $out "event [$event_net getName] [join [lmap load $event_loads { pin_name $load }]]"
if {$enable_net ne "NULL"} {
    puts $out "enable [$enable_net getName] [join [lmap load $enable_loads { pin_name $load }]]"
    puts $out "hold [$common_net getName] [join [lmap load $common_count_loads { pin_name $load }]]"
}
puts $out "read [$read_net getName] [pin_name [$capture_9 findITerm D]]"
close $out

# time the edited layout on its extracted parasitics
extract_for_timing $reports/metal_final.spef
read_constraints_with_tree
foreach corner [dict keys $corner_libraries] {
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_limits.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/metal_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/metal_hold.rpt

# Tabulate each patch net and tap: driver, length by layer, load, worst transition, slack.
proc wire_layers {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            set layer [[$shape getTechLayer] getName]
            dict incr lengths $layer [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        }
    }
    return $lengths
}

proc net_capacitance {net} {
    sta::redirect_string_begin
    report_net -digits 4 [$net getName]
    set text [sta::redirect_string_end]
    regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high
    expr {1000.0 * ($high eq "" ? $low : $high)}
}

proc path_slack {pin delay scene} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -through [get_pins $pin]] 0]
    expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}
}

set table_nets $patch_nets
foreach net [list $event_net $top_bit $carry_net $enable_net $tap_select $tap_qualifier $read_net] {
    if {$net ne "NULL" && [$net getName] ni $table_nets} {
        lappend table_nets [$net getName]
    }
}
set out [open $reports/metal_eco_table.txt w]
puts $out [format "%-26s %-36s %6s %-30s %6s %5s %8s %8s %s" net driver length layers load slew setup hold loads]
foreach name $table_nets {
    set net [find_net $name]
    set driver [driver_of $net]
    set layers [wire_layers $net]
    set length 0
    set layer_text {}
    foreach {layer amount} $layers {
        set length [expr {$length + $amount}]
        if {$amount >= [units 5.0]} {
            lappend layer_text "$layer [format %.0f [microns $amount]]"
        }
    }
    set slew 0.0
    foreach iterm [$net getITerms] {
        set slew [expr {max($slew, [get_property [get_pins [pin_name $iterm]] slew_max])}]
    }
    puts $out [format "%-26s %-36s %6.0f %-30s %6.1f %5.3f %8s %8s %d" $name \
        "[pin_name $driver] [[[$driver getInst] getMaster] getName]" [microns $length] [join $layer_text ,] \
        [net_capacitance $net] $slew [path_slack [pin_name $driver] max slow] [path_slack [pin_name $driver] min fast] \
        [llength [loads_of $net]]]
}
close $out

# write the record
set out [open $reports/metal_eco.rpt w]
puts $out "cells added [llength $cells_added]: $cells_added"
puts $out "cells removed $cells_removed"
puts $out "cells resized or moved [llength $cells_changed]: $cells_changed"
puts $out "spare gates taken [llength $spares_taken]: $spares_taken"
puts $out "nets rerouted [llength $rerouted], on Metal4 and Metal5 [llength $long_nets]"
puts $out "router violations after routing $drc_count"
puts $out "antenna violations after routing $antenna_violations"
foreach corner [dict keys $corner_libraries] {
    lassign [dict get $timing_before $corner] setup hold
    puts $out [format "corner %s: setup %.3f ns before, %.3f ns after; hold %.3f ns before, %.3f ns after" $corner \
        $setup [worst_slack -max -corner $corner] $hold [worst_slack -min -corner $corner]]
}
close $out
puts "metal eco: record in $reports/metal_eco.rpt and $reports/metal_eco_table.txt"

if {[llength $cells_added] || $cells_removed || [llength $cells_changed]} {
    error "the edit changed cells of the base"
}
