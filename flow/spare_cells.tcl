# spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# The middle of the placed cells under an instance, at any depth.
proc centre_of {instance} {
    global block
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $instance.* [$inst getName]] || [string match *.$instance.* [$inst getName]]} {
            lassign [location $inst] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
            incr count
        }
    }
    if {$count == 0} {
        error "no cells under $instance"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Make one spare cell with its own tie cell and tie net. Gates are kept as they are; flops stay free,
# because the clock tree builder refuses a flop under dont_touch.
proc new_spare {name master} {
    global block db spare_flops spare_tie
    set spare [odb::dbInst_create $block [$db findMaster $master] $name]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${name}_tie]
    set tied [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L_LO] connect $tied
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $tied
        }
    }
    set_dont_touch [get_cells ${name}_tie]
    if {$master ni $spare_flops} {
        set_dont_touch [get_cells $name]
    }
    list $spare $tie
}

# Put a group of spare cells around a point.
proc add_spares {group centre} {
    global spare_gates spare_flops
    lassign $centre centre_x centre_y
    set pitch [units 12.0]
    set index 0
    foreach {master count} [concat $spare_gates $spare_flops] {
        set kind [regsub {^sg13g2_} $master {}]
        for {set copy 0} {$copy < $count} {incr copy} {
            set column [expr {$index % 8 - 4}]
            set row [expr {$index / 8 - 4}]
            foreach inst [new_spare spare_${group}_${kind}_$copy $master] offset {0 6} {
                $inst setLocation [expr {round($centre_x + $column * $pitch + [units $offset])}] [expr {round($centre_y + $row * $pitch)}]
                $inst setPlacementStatus PLACED
            }
            incr index
        }
    }
    puts "added $index spare cells beside $group"
}

# Points spaced evenly along a path of corners, about spacing apart. The ends, where spare groups
# stand, are left out. With -middle each point sits in the middle of its stretch instead.
proc points_along {corners spacing {placing ends}} {
    set length 0.0
    foreach {x y} [lrange $corners 2 end] {previous_x previous_y} [lrange $corners 0 end-2] {
        set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set count [expr {max(1, round($length / $spacing))}]
    set step [expr {$length / $count}]
    set distances {}
    if {$placing eq "-middle"} {
        for {set index 0} {$index < $count} {incr index} {
            lappend distances [expr {($index + 0.5) * $step}]
        }
    } else {
        for {set index 1} {$index < $count} {incr index} {
            lappend distances [expr {$index * $step}]
        }
    }
    set points {}
    foreach distance $distances {
        set walked 0.0
        foreach {x y} [lrange $corners 2 end] {previous_x previous_y} [lrange $corners 0 end-2] {
            set leg [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
            if {$walked + $leg >= $distance && $leg > 0} {
                set part [expr {($distance - $walked) / $leg}]
                lappend points [list [expr {$previous_x + $part * ($x - $previous_x)}] [expr {$previous_y + $part * ($y - $previous_y)}]]
                break
            }
            set walked [expr {$walked + $leg}]
        }
    }
    return $points
}

# The left end of the span of the given width, in database units, nearest a point in any row. Rows are
# cut under the macros and their halos and removed from closed channels, so the span is free of both.
proc nearest_free_row {point width} {
    global block
    lassign $point x y
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} {
            continue
        }
        set site [[$row getSite] getWidth]
        set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set left [expr {[$box xMin] + int(($left - [$box xMin]) / $site) * $site}]
        set distance [expr {abs($left + $width / 2 - $x) + abs([$box yMin] + [$box dy] / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $left [$box yMin]]
        }
    }
    if {$best eq ""} {
        error "no row holds [microns $width] um of spare cells"
    }
    lrange $best 1 2
}

# Put the spare cells of one point side by side, each with its tie cell, in the free row nearest it.
proc add_spare_point {index point} {
    global spare_spread_cells
    set pitch [units 12.0]
    set cells {}
    foreach {master count} $spare_spread_cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells $master $copy
        }
    }
    set count [expr {[llength $cells] / 2}]
    lassign [nearest_free_row $point [expr {$count * $pitch}]] left row_y
    set column 0
    foreach {master copy} $cells {
        set kind [regsub {^sg13g2_} $master {}]
        foreach inst [new_spare spare_spread_${index}_${kind}_$copy $master] offset {0 6} {
            $inst setLocation [expr {$left + $column * $pitch + [units $offset]}] $row_y
            $inst setPlacementStatus PLACED
        }
        incr column
    }
    lassign $point x y
    puts [format "spare point %d at %.1f %.1f um: %d cells from %.1f %.1f um" $index [microns $x] [microns $y] $count \
        [microns $left] [microns $row_y]]
    return $count
}
