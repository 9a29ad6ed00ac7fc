# clock gate clones
# A gated group whose registers lie in parts far apart, or on both sides of a macro, gets one gate for
# each part: the original drives the largest part and each clone, on the same clock, enable and test
# enable, drives one other. Each gate then stands at the middle of its own registers, so the tree below it
# stays local and the long wires run in the ungated tree above the gates. Sourced by flow/cts.tcl ahead
# of the trunks, where the settings name the gates to clone.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set clone_span [units $gate_clone_span]

# macro outlines, which no gated clock net may cross
set macro_boxes [lmap macro [macros] {
    set box [$macro getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc sink_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc part_box {part} {
    set xs [lmap place $part { lindex $place 0 }]
    set ys [lmap place $part { lindex $place 1 }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc part_centre {part} {
    set x 0.0
    set y 0.0
    foreach place $part {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    list [expr {round($x / [llength $part])}] [expr {round($y / [llength $part])}]
}

# A part crosses a macro when a macro's outline lies inside its box by more than a row in both directions.
proc crosses_macro {box} {
    global macro_boxes
    lassign $box left bottom right top
    set margin [units 4.0]
    foreach macro $macro_boxes {
        lassign $macro macro_left macro_bottom macro_right macro_top
        if {min($right, $macro_right) - max($left, $macro_left) > $margin
            && min($top, $macro_top) - max($bottom, $macro_bottom) > $margin} {
            return 1
        }
    }
    return 0
}

proc part_fits {part} {
    global clone_span
    set box [part_box $part]
    lassign $box left bottom right top
    expr {($right - $left) + ($top - $bottom) <= $clone_span && ![crosses_macro $box]}
}

# Split a part at the widest empty gap between its registers along either axis, or across the middle of
# its longer side when the registers lie evenly, until every part fits.
proc split_part {part} {
    if {[llength $part] < 2 || [part_fits $part]} {
        return [list $part]
    }
    set best_gap -1
    foreach axis {0 1} {
        set sorted [lsort -integer -index $axis $part]
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$gap > $best_gap} {
                set best_gap $gap
                set best [list $axis $index]
            }
        }
    }
    lassign $best axis index
    if {$best_gap < [units 20.0]} {
        lassign [part_box $part] left bottom right top
        set axis [expr {$right - $left >= $top - $bottom ? 0 : 1}]
        set index [expr {[llength $part] / 2}]
    }
    set sorted [lsort -integer -index $axis $part]
    concat [split_part [lrange $sorted 0 [expr {$index - 1}]]] [split_part [lrange $sorted $index end]]
}

# Join a part of fewer registers than the settings' least to the nearest part, where the two still fit
# with half again the span and cross no macro.
proc join_small {parts} {
    global gate_clone_least clone_span
    set parts [lsort -command {apply {{a b} { expr {[llength $a] - [llength $b]}}}} $parts]
    set index 0
    while {$index < [llength $parts]} {
        set part [lindex $parts $index]
        if {[llength $part] >= $gate_clone_least || [llength $parts] == 1} {
            incr index
            continue
        }
        lassign [part_centre $part] x y
        set nearest -1
        set nearest_distance 0
        for {set other 0} {$other < [llength $parts]} {incr other} {
            if {$other == $index} {
                continue
            }
            set joined [concat $part [lindex $parts $other]]
            lassign [part_box $joined] left bottom right top
            if {($right - $left) + ($top - $bottom) > 1.5 * $clone_span || [crosses_macro [list $left $bottom $right $top]]} {
                continue
            }
            lassign [part_centre [lindex $parts $other]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$nearest < 0 || $distance < $nearest_distance} {
                set nearest $other
                set nearest_distance $distance
            }
        }
        if {$nearest < 0} {
            incr index
            continue
        }
        lset parts $nearest [concat [lindex $parts $nearest] $part]
        set parts [lreplace $parts $index $index]
        set parts [lsort -command {apply {{a b} { expr {[llength $a] - [llength $b]}}}} $parts]
        set index 0
    }
    return $parts
}

proc place_gate {gate point} {
    global gate_master
    lassign $point x y
    $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $gate setPlacementStatus PLACED
}

# clone the gates that the settings name
set cloned_gates 0
set clone_count 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set name [$gate getName]
    if {![llength [lmap pattern $gate_clone_patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? [sink_place $iterm] : [continue]} }]
    set parts [join_small [split_part $sinks]]
    set parts [lsort -decreasing -command {apply {{a b} { expr {[llength $a] - [llength $b]}}}} $parts]

    # The original keeps the largest part.
    place_gate $gate [part_centre [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
        incr index
        set clone [odb::dbInst_create $block $gate_master ${name}_clone_$index]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_output [odb::dbNet_create $block [$output getName]_clone_$index]
        $clone_output setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_output
        foreach place $part {
            set sink [lindex $place 2]
            $sink disconnect
            $sink connect $clone_output
        }
        place_gate $clone [part_centre $part]
        incr clone_count
    }
    if {$index} {
        incr cloned_gates
    }
    puts [format "gate %s: %d registers in %d parts, %s" $name [llength $sinks] [llength $parts] \
        [join [lmap part $parts { lassign [part_box $part] left bottom right top
            format "%d at (%.0f, %.0f) over %.0f x %.0f um" [llength $part] [microns [lindex [part_centre $part] 0]] \
                [microns [lindex [part_centre $part] 1]] [microns [expr {$right - $left}]] [microns [expr {$top - $bottom}]] }] "; "]]
}
puts "gate clones: $clone_count clones of $cloned_gates gates"
detailed_placement
