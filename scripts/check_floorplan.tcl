# floorplan and scan check

set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def $::env(PLACED_DEF)
source flow/settings.tcl

# Apply the configuration's settings over the base settings, as the flow does.
if {[info exists ::env(GRADE_SETTINGS)]} {
    foreach settings $::env(GRADE_SETTINGS) {
        source $settings
    }
}
source scripts/read_views.tcl

set failures 0
set passes 0

proc report {name ok detail} {
    global failures passes
    if {$ok} {
        puts "PASS $name: $detail"
        incr passes
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# read the views
read_views
set db [ord::get_db]
set units [[$db getTech] getDbUnitsPerMicron]
proc microns {value} {
    global units
    expr {double($value) / $units}
}

# check utilization and outline on the floorplan's DEF, from its cells and rows
puts "checking $floorplan_def"
set text [read [open $floorplan_def]]
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_left die_bottom die_right die_top
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set row_height [$found getHeight]
    }
}
set core_left inf
set core_bottom inf
set core_right -inf
set core_top -inf
foreach {-> x y count step} [regexp -all -inline {\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)} $text] {
    set core_left [expr {min($core_left, $x)}]
    set core_bottom [expr {min($core_bottom, $y)}]
    set core_right [expr {max($core_right, $x + $count * $step)}]
    set core_top [expr {max($core_top, $y + $row_height)}]
}
set components [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]
set cell_area 0.0
foreach {-> inst master} [regexp -all -inline {\n\s*- (\S+) (\S+)} $components] {
    set size [$db findMaster $master]
    set cell_area [expr {$cell_area + [microns [$size getWidth]] * [microns [$size getHeight]]}]
}
set core_area [expr {[microns [expr {$core_right - $core_left}]] * [microns [expr {$core_top - $core_bottom}]]}]
set utilization [expr {$cell_area / $core_area}]
report utilization [expr {abs($utilization - $core_utilization) <= 0.01}] \
    [format "%.1f%% of the core at floorplan, aim %.1f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
set ratio [expr {double($core_right - $core_left) / ($core_top - $core_bottom)}]
report outline [expr {abs($ratio - $core_aspect) <= 0.05}] [format "core %.1f x %.1f um, %.3f:1" \
    [microns [expr {$core_right - $core_left}]] [microns [expr {$core_top - $core_bottom}]] $ratio]

# read the placed design
puts "checking $placed_def"
read_def $placed_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
report macros [expr {[llength $macros] == 15}] "[llength $macros] macros placed"

# check halos and channels
set halo [expr {round($macro_halo * $units)}]
set crowded {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend crowded "[$inst getName] at [$macro getName]"
        }
    }
}
report halos [expr {[llength $crowded] == 0}] \
    "[llength $crowded] cells within $macro_halo um of a macro[expr {[llength $crowded] ? ": [lrange $crowded 0 2]" : ""}]"
set narrow {}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set gap [microns [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
        if {$gap < $macro_channel - 0.01} {
            lappend narrow "[$first getName] and [$second getName] ([format %.1f $gap] um)"
        }
    }
}
report channels [expr {[llength $narrow] == 0}] \
    "[llength $narrow] pairs of macros closer than $macro_channel um[expr {[llength $narrow] ? ": [lindex $narrow 0]" : ""}]"

# check macro orientation
# The SRAM pins lie on the bottom edge of the view, so R0 and MY face south, MX and R180 face north.
# Most cells on a macro's data and address nets must lie on that side, and the edge must face into
# the core. Clocks, enables and other nets of wide fanout say nothing of the side and are left out.
set turned {}
foreach macro $macros {
    set box [$macro getBBox]
    set south [expr {[$macro getOrient] in {R0 MY}}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set beside 0
    set count 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
                continue
            }
            set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0}]
            incr count
            if {$south ? $y < $middle : $y > $middle} {
                incr beside
            }
        }
    }
    set room [expr {$south ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    if {$count == 0 || $beside * 2 <= $count || [microns $room] < $macro_channel} {
        lappend turned "[$macro getName] [$macro getOrient] ($beside of $count cells on its pin side)"
    }
}
report orientation [expr {[llength $turned] == 0}] \
    "[expr {[llength $macros] - [llength $turned]}] of [llength $macros] macros face their logic[expr {[llength $turned] ? ", not [lindex $turned 0]" : ""}]"

# compare the density around the modulator, over the middle 80% of its cells, with the core's
set xs {}
set ys {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match *u_modulator.* [$inst getName]]} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {[llength $xs] > 10} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 10}]
    set high [expr {[llength $xs] - 1 - $low}]
    lassign [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] left bottom right top
    set inside 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![[$inst getMaster] isBlock] && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set inside [expr {$inside + [microns [$box getDX]] * [microns [$box getDY]]}]
        }
    }
    set local [expr {$inside / ([microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]])}]
    set average [expr {$cell_area / ([microns [$core dx]] * [microns [$core dy]] - $macro_area)}]
    report modulator_density [expr {$local < $average}] [format "%.0f%% around the modulator, %.0f%% on average" \
        [expr {100 * $local}] [expr {100 * $average}]]
} else {
    report modulator_density 0 "no modulator cells found"
}

# check pin sides
proc side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}

set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [side $bterm]
    if {$name in {core_clk s_axi_aclk}} {
        set ok [expr {$edge eq "bottom" && $x - [microns [$core xMin]] <= 100.0}]
    } elseif {[string match pulse_* $name]} {
        set ok [expr {$edge eq "bottom" && $x <= [microns [$die xMax]] / 3}]
    } elseif {[string match pix_* $name]} {
        set ok [expr {$edge eq "top"}]
    } elseif {[string match s_axi_* $name]} {
        set ok [expr {$edge eq "right"}]
    } else {
        set ok [expr {$edge eq "left"}]
    }
    if {!$ok} {
        lappend wrong "$name on $edge"
    }
}
report pin_sides [expr {[llength $wrong] == 0}] \
    "[llength $wrong] pins off their edge[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"

# A pin lies over a macro when a macro within one channel width of its edge spans it, halo included.
set covered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set edge [side $bterm]
    foreach macro $macros {
        set keep [$macro getBBox]
        set reach [expr {round($macro_channel * $units)}]
        switch $edge {
            top { set near [expr {[$core yMax] - [$keep yMax] <= $reach}]; set low [$keep xMin]; set high [$keep xMax]; set at [$box xMin]; set to [$box xMax] }
            bottom { set near [expr {[$keep yMin] - [$core yMin] <= $reach}]; set low [$keep xMin]; set high [$keep xMax]; set at [$box xMin]; set to [$box xMax] }
            left { set near [expr {[$keep xMin] - [$core xMin] <= $reach}]; set low [$keep yMin]; set high [$keep yMax]; set at [$box yMin]; set to [$box yMax] }
            right { set near [expr {[$core xMax] - [$keep xMax] <= $reach}]; set low [$keep yMin]; set high [$keep yMax]; set at [$box yMin]; set to [$box yMax] }
            default { set near 0 }
        }
        if {$near && $to > $low - $halo && $at < $high + $halo} {
            lappend covered "[$bterm getName] over [$macro getName]"
        }
    }
}
report pins_clear [expr {[llength $covered] == 0}] \
    "[llength $covered] pins over a macro[expr {[llength $covered] ? ": [lrange $covered 0 2]" : ""}]"

# trace the scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set through [$inst findITerm CLK]
        if {$through eq "NULL"} {
            set through [$inst findITerm A]
        }
        if {$through eq "NULL"} {
            return ""
        }
        set net [$through getNet]
    }
    return ""
}

# The scan inputs and output gates that a net reaches through buffers and inverters.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            lappend found $iterm
        } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
            lappend found $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# The output port that a net drives through buffers and inverters.
proc port_of {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
            return [port_of [[$inst findITerm $output] getNet]]
        }
    }
    return ""
}

# The input port that drives a net through buffers and inverters.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Where a net's value comes from, through buffers: constant, port, the clock port of a flop, or logic.
proc origin {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return port
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return logic
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return constant
        }
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            return [clock_root [$inst findITerm CLK]]
        }
        if {![string match sg13g2_buf_* $master]} {
            return logic
        }
        set net [[$inst findITerm A] getNet]
    }
    return logic
}

proc successor {inst} {
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
        return ""
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "D" || [[$iterm getInst] findITerm SCD] eq "NULL"} {
            return ""
        }
        lappend loads [$iterm getInst]
    }
    if {[llength $loads] != 1 || [lindex $loads 0] eq $inst} {
        return ""
    }
    return [lindex $loads 0]
}

set chained {}
set lengths {}
set roots_of {}
set chain_faults {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set members {}
    set ends ""
    while {$net ne "NULL" && $ends eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $index splits or stops after [llength $members] flops at [$net getName]"
            break
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "A"} {
            set ends $inst
            break
        }
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$ends eq ""} {
        continue
    }
    set output [[$ends findITerm X] getNet]
    set reaches_port [expr {[port_of $output] eq "scan_out\[$index\]"}]
    if {[source_of [[$ends findITerm B] getNet]] ne "scan_en"} {
        lappend chain_faults "scan_out\[$index\] is not gated by scan_en"
    }
    set roots [lsort -unique [lmap inst $members { clock_root [$inst findITerm CLK] }]]
    if {!$reaches_port} {
        lappend chain_faults "chain $index does not reach scan_out\[$index\]"
    }
    if {[llength $roots] != 1 || [lindex $roots 0] eq ""} {
        lappend chain_faults "chain $index spans clocks $roots"
    }
    # A synchronizer's first stage takes a constant, a port or another clock's flop and feeds only
    # the D of the next stage, which must follow it in the chain.
    foreach inst $members following [lrange $members 1 end] {
        set successor [successor $inst]
        if {$successor eq "" || [origin [[$inst findITerm D] getNet]] ni [list constant port [expr {[lindex $roots 0] eq "core_clk" ? "s_axi_aclk" : "core_clk"}]]} {
            continue
        }
        if {$successor ne $following} {
            lappend chain_faults "chain $index has [$inst getName] before [expr {$following eq "" ? "its end" : [$following getName]}], not before [$successor getName]"
        }
    }
    foreach inst $members {
        dict set chained [$inst getName] $index
    }
    lappend lengths [llength $members]
    lappend roots_of [lindex $roots 0]
    puts "  chain $index: [llength $members] flops on [lindex $roots 0]"
}
set unchained 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
        ![dict exists $chained [$inst getName]]} {
        incr unchained
    }
}
if {$unchained} {
    lappend chain_faults "$unchained flops on no chain"
}
# About equal: within a domain the chains differ by a few flops, and the domains share the chains so
# that the longest is as short as whole chains allow.
if {[llength $lengths] == $scan_chains} {
    set counts {}
    dict for {name index} $chained {
        dict lappend counts [lindex $roots_of $index] $index
    }
    set totals [lmap root [dict keys $counts] { llength [dict get $counts $root] }]
    set best inf
    if {[llength $totals] == 2} {
        for {set share 1} {$share < $scan_chains} {incr share} {
            set best [expr {min($best, max(ceil(double([lindex $totals 0]) / $share), ceil(double([lindex $totals 1]) / ($scan_chains - $share))))}]
        }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > $best + 3} {
        lappend chain_faults "the longest chain has $longest flops where whole chains allow [expr {int($best)}]"
    }
    foreach root [lsort -unique $roots_of] {
        set domain_lengths [lmap length $lengths root_of $roots_of { expr {$root_of eq $root ? $length : [continue]} }]
        if {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] > 3} {
            lappend chain_faults "chains on $root differ in length: $domain_lengths"
        }
    }
}
foreach fault $chain_faults {
    puts "  $fault"
}
report scan_chains [expr {[llength $chain_faults] == 0}] \
    "[llength $lengths] chains of $lengths flops[expr {[llength $chain_faults] ? ", [lindex $chain_faults 0]" : ""}]"

# check the scan_en buffer tree against the fanout limit of 8
set wide {}
set tree_nets [list [[$block findBTerm scan_en] getNet]]
set tree_loads 0
while {[llength $tree_nets]} {
    set net [lindex $tree_nets 0]
    set tree_nets [lrange $tree_nets 1 end]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] > 8} {
        lappend wide "[$net getName] ([llength $loads])"
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
            lappend tree_nets [[lindex [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0] getNet]
        } else {
            incr tree_loads
        }
    }
}
report scan_enable [expr {[llength $wide] == 0 && $tree_loads > 0}] \
    "scan_en reaches $tree_loads pins[expr {[llength $wide] ? ", but nets over a fanout of 8: [lrange $wide 0 2]" : " through a buffer tree"}]"

# check routing and supply layers
set layer_names [lmap layer [[$db getTech] getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
lassign [split $signal_layers -] lowest highest
set allowed [lrange $layer_names [lsearch $layer_names $lowest] [lsearch $layer_names $highest]]
set above {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND} ? $layer ne "TopMetal1" : $layer ni $allowed} {
                lappend above "[$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend above "[$net getName] on TopMetal2"
            }
        }
    }
}
report layers [expr {[lsearch -exact $layer_names $highest] <= [lsearch -exact $layer_names Metal5] && [llength $above] == 0}] \
    "signals on $signal_layers, supply pins on TopMetal1[expr {[llength $above] ? ", but [lrange $above 0 2]" : ""}]"

puts "floorplan check: $passes passed, $failures failed"
exit [expr {$failures > 0}]
