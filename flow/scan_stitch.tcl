# scan stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The clock port that reaches a pin through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set through [$inst findITerm CLK]
        if {$through eq "NULL"} {
            set through [$inst findITerm A]
        }
        if {$through eq "NULL"} {
            break
        }
        set net [$through getNet]
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# collect the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "[$inst getName] has no clock port"
    }
    dict lappend domains $root $inst
}

# Give each domain a share of the chains that keeps the longest chain shortest.
set clocks [lsort [dict keys $domains]]
if {[llength $clocks] != 2} {
    error "expected two clock domains, found $clocks"
}
lassign $clocks first second
set first_count [llength [dict get $domains $first]]
set second_count [llength [dict get $domains $second]]
set best_length inf
for {set share 1} {$share < $scan_chains} {incr share} {
    set length [expr {max(ceil(double($first_count) / $share), ceil(double($second_count) / ($scan_chains - $share)))}]
    if {$length < $best_length} {
        set best_length $length
        set chain_share [dict create $first $share $second [expr {$scan_chains - $share}]]
    }
}

# The flop whose D alone a flop drives, apart from scan inputs, or nothing. Synchronizer stages are
# such pairs: each goes right before its successor, so that it feeds no other scan input and never
# ends a chain.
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

# Order a list of flops in vertical stripes, each run up and down in rows, so that neighbours in
# the order lie close together.
proc serpentine {flops stripes} {
    set row_height [units 40.0]
    set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[location $inst] }]]
    set per_stripe [expr {int(ceil(double([llength $sorted]) / $stripes))}]
    set ordered {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set members [lrange $sorted [expr {$stripe * $per_stripe}] [expr {($stripe + 1) * $per_stripe - 1}]]
        set rows {}
        foreach member $members {
            dict lappend rows [expr {[lindex $member 2] / $row_height}] $member
        }
        set upward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set line [lsort -integer -index 1 [dict get $rows $row]]
            if {!$upward} {
                set line [lreverse $line]
            }
            lappend ordered {*}[lmap member $line { lindex $member 0 }]
            set upward [expr {!$upward}]
        }
    }
    return $ordered
}

set chains {}
foreach clock $clocks {
    set flops [dict get $domains $clock]
    set count [dict get $chain_share $clock]

    # Keep each run of paired flops together, in the place of its last member.
    set next {}
    set paired {}
    foreach inst $flops {
        set following [successor $inst]
        if {$following ne "" && [clock_root [$following findITerm CLK]] eq $clock} {
            dict set next $inst $following
            dict set paired $following 1
        }
    }
    set runs {}
    set members {}
    dict for {head following} $next {
        if {[dict exists $paired $head]} {
            continue
        }
        set run [list $head]
        while {[dict exists $next [lindex $run end]]} {
            lappend run [dict get $next [lindex $run end]]
        }
        dict set runs [lindex $run end] $run
        foreach member $run {
            dict set members $member 1
        }
    }
    set order {}
    foreach inst [serpentine $flops $count] {
        if {[dict exists $runs $inst]} {
            lappend order {*}[dict get $runs $inst]
        } elseif {![dict exists $members $inst]} {
            lappend order $inst
        }
    }

    # Cut the order into chains of equal length, never inside a run.
    set length [expr {int(ceil(double([llength $order]) / $count))}]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {$chain == $count - 1 ? [llength $order] - 1 : min($start + $length, [llength $order]) - 1}]
        while {$end < [llength $order] - 1 && [dict exists $next [lindex $order $end]]} {
            incr end
        }
        lappend chains [list $clock [lrange $order $start $end]]
        set start [expr {$end + 1}]
    }
}

# Remove a cell whose outputs drive nothing any more, and then the cells that fed only it.
proc remove_unloaded {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                remove_unloaded $driver
            }
        }
    }
}

# connect the chains
set gate_master [$db findMaster $scan_output_gate]
set index 0
foreach chain $chains {
    lassign $chain clock members
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set input [$scan_in getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $input
    }
    foreach inst $members {
        [$inst findITerm SCD] connect $input
        set input [[$inst findITerm Q] getNet]
    }

    # Gate the chain's output with scan_en, so that scan_out stays low in functional mode.
    set output [$scan_out getNet]
    foreach iterm [$output getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $output
    set last [lindex $members end]
    set box [$last getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    puts "scan chain $index: $clock, [llength $members] flops, from [[lindex $members 0] getName] to [$last getName]"
    incr index
}
