# clock tree check

set mode $::env(MODE)
set corner $::env(CORNER)
set layout_def $::env(FINAL_DEF)
set parasitics $::env(SPEF)
source $::env(LIMITS)
source flow/settings.tcl
source scripts/read_views.tcl

# Each corner takes the cell Liberty and the SRAM Liberty of its own conditions, and its own scale of the
# wire capacitance.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C 1.12}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C 1.0}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C 0.88}
}
lassign [dict get $corner_views $corner] cell_view sram_corner capacitance_scale

# read the layout and the libraries
read_views
read_liberty $platform/lib/$cell_view
foreach master $macro_masters {
    set view [first_view $master lib _$sram_corner.lib]
    if {$view eq ""} {
        puts "FAIL $mode $corner: no Liberty view of $master at $sram_corner"
        exit 1
    }
    read_liberty $view
}
read_def $layout_def

# The extraction at nominal RC is make clock-tree-extraction's (scripts/clock_tree_extract.tcl), keyed to the
# content of the DEF, the views and the tool.
if {![file exists $parasitics]} {
    puts "FAIL $mode $corner: no extraction $parasitics"
    exit 1
}

# Scale the wire capacitance to the corner by the SPEF's capacitance unit, as sign-off does. Its slow and
# fast corners take the spread of the kit's max and min rules on the capacitance alone, and keep the
# resistance nominal.
set corner_parasitics [file rootname $parasitics]_$corner.spef
# The scaled copies go with the extraction: make clock-tree-extraction removes them when it extracts again.
if {![file exists $corner_parasitics]} {
    set handle [open $parasitics]
    set text [read $handle]
    close $handle
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $capacitance_scale PF\n" text]} {
        puts "FAIL $mode $corner: $parasitics has no capacitance unit of 1 PF"
        exit 1
    }

    # Write under another name first, so that a run cut short leaves no partial file to be read later.
    set handle [open $corner_parasitics.part w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $corner_parasitics.part $corner_parasitics
}
puts [format "%s %s: parasitics %s, wire capacitance scaled by %.2f, resistance nominal" $mode $corner \
    $corner_parasitics $capacitance_scale]
read_spef $corner_parasitics

# constraints of the mode or of the speed grade
set mode_constraints constraints/$mode.sdc
if {[info exists ::env(MODE_SDC)]} {
    set mode_constraints $::env(MODE_SDC)
}
set clock_tree_built 1
source $mode_constraints
set_propagated_clock [all_clocks]

# measure the core tree at its registers and macros
set latencies {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
        puts "FAIL $mode $corner: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    lappend latencies [list $late [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] insertion latest_pin
set skew [expr {$insertion - $earliest}]
puts [format "%s %s: %d sinks, insertion %.3f ns at %s, skew %.3f ns from %s" $mode $corner [llength $latencies] \
    $insertion $latest_pin $skew $earliest_pin]
set failures 0
if {$insertion > $insertion_limit} {
    puts [format "FAIL %s %s: insertion %.3f ns over %.3f ns" $mode $corner $insertion $insertion_limit]
    incr failures
}
if {$skew > $skew_limit} {
    puts [format "FAIL %s %s: skew %.3f ns over %.3f ns" $mode $corner $skew $skew_limit]
    incr failures
}

# Take the clock-path slew limit of the constraints where it is tighter than the one of the limits file.
set slew_limit $clock_slew_limit
set slew_source "the limits file"
foreach file [list $mode_constraints constraints/milksnake.sdc] {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]
            && [regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value] && $value < $slew_limit} {
            set slew_limit $value
            set slew_source $file
        }
    }
    close $handle
}
puts [format "%s %s: clock slew limit %.3f ns from %s" $mode $corner $slew_limit $slew_source]

proc carries {pin clock_name} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq $clock_name} {
            return 1
        }
    }
    return 0
}

# Walk each tree from its source port through every cell whose output carries the clock on (buffers,
# inverters, gates and muxes), and read the slew at every pin of its nets.
set block [ord::get_db_block]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set pending {}
    foreach source [get_property $clock sources] {
        lappend pending [get_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]]
    }
    set visited [dict create]
    set slews {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [get_full_name $net]]} {
            continue
        }
        dict set visited [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            lappend slews [list $slew [get_full_name $pin]]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next] && [carries $output $clock_name]} {
                    lappend pending $next
                }
            }
        }
    }
    if {[llength $slews] < 2} {
        puts "FAIL $mode $corner $clock_name: no tree found behind [get_full_name [get_property $clock sources]]"
        incr failures
        continue
    }

    # Fail where the walk stopped short of a register or macro of the clock.
    set read_pins [dict create]
    foreach entry $slews {
        dict set read_pins [lindex $entry 1] 1
    }
    set missed 0
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {![dict exists $read_pins [get_full_name $pin]]} {
            if {$missed < 5} {
                puts "FAIL $mode $corner $clock_name: the walk did not reach [get_full_name $pin]"
            }
            incr missed
        }
    }
    if {$missed} {
        puts "FAIL $mode $corner $clock_name: $missed clock pins of registers and macros not read"
        incr failures
    }

    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach entry $slews {
        if {[lindex $entry 0] > $slew_limit} {
            incr over
        }
    }
    puts [format "%s %s %s: %d clock pins on %d nets, worst slew %.3f ns against %.3f ns" $mode $corner $clock_name \
        [llength $slews] [dict size $visited] [lindex $slews 0 0] $slew_limit]
    foreach entry [lrange $slews 0 4] {
        puts [format "  slew %.3f ns at %s" {*}$entry]
    }
    if {$over} {
        puts [format "FAIL %s %s %s: slew over %.3f ns at %d of %d clock pins" $mode $corner $clock_name \
            $slew_limit $over [llength $slews]]
        incr failures
    }
}

# Hold every SRAM read-data net to the kit's load limit. Sign-off lifts it, because the platform's Liberty
# gives it in the wrong unit. The load does not depend on the mode, so it is read once, at the slow corner.
if {$corner eq "slow" && $mode eq "func"} {
    set scene [sta::cmd_scene]
    set loads {}
    set open 0
    foreach master $macro_masters {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] \
            -filter "direction == output"] {
            if {![string match A_DOUT* [get_property $pin lib_pin_name]]} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} {
                incr open
                continue
            }
            set wire [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
            set total [sta::capacitance_sta_ui [$net capacitance $scene max]]
            if {$wire <= 0.0} {
                puts "FAIL $mode $corner: read-data net [get_full_name $net] has no extracted wire"
                incr failures
            }
            lappend loads [list $total $wire [get_full_name $pin] [get_full_name $net]]
        }
    }
    if {![llength $loads]} {
        puts "FAIL $mode $corner: no SRAM read-data pin found"
        incr failures
    } else {
        set loads [lsort -real -decreasing -index 0 $loads]
        set over 0
        foreach entry $loads {
            if {[lindex $entry 0] > $sram_read_load_limit} {
                incr over
            }
        }
        puts [format "%s %s: %d SRAM read-data nets (%d pins open), worst load %.2f fF against %.2f fF" $mode $corner \
            [llength $loads] $open [expr {[lindex $loads 0 0] * 1000}] [expr {$sram_read_load_limit * 1000}]]
        foreach entry [lrange $loads 0 4] {
            lassign $entry total wire pin net
            puts [format "  load %.2f fF (wire %.2f fF) at %s, net %s" [expr {$total * 1000}] [expr {$wire * 1000}] $pin $net]
        }
        if {$over} {
            puts [format "FAIL %s %s: read-data load over %.2f fF on %d of %d nets" $mode $corner \
                [expr {$sram_read_load_limit * 1000}] $over [llength $loads]]
            incr failures
        }
    }
}

if {$failures} {
    exit 1
}
puts "PASS $mode $corner"
