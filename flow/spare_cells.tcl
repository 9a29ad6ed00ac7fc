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

# Put a group of spare cells, each with its own tie cell, around a point. Gates are kept as they are;
# flops stay free, because the clock tree builder refuses a flop under dont_touch.
proc add_spares {group centre} {
    global block db spare_gates spare_flops spare_tie
    lassign $centre centre_x centre_y
    set tie_master [$db findMaster $spare_tie]
    set pitch [units 12.0]
    set index 0
    foreach {master count} [concat $spare_gates $spare_flops] {
        set cell_master [$db findMaster $master]
        set kind [regsub {^sg13g2_} $master {}]
        for {set copy 0} {$copy < $count} {incr copy} {
            set name spare_${group}_${kind}_$copy
            set spare [odb::dbInst_create $block $cell_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set tied [odb::dbNet_create $block ${name}_low]
            [$tie findITerm L_LO] connect $tied
            foreach iterm [$spare getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tied
                }
            }
            set column [expr {$index % 8 - 4}]
            set row [expr {$index / 8 - 4}]
            foreach inst [list $spare $tie] offset {0 6} {
                $inst setLocation [expr {round($centre_x + $column * $pitch + [units $offset])}] [expr {round($centre_y + $row * $pitch)}]
                $inst setPlacementStatus PLACED
            }
            set_dont_touch [get_cells ${name}_tie]
            if {$master ni $spare_flops} {
                set_dont_touch [get_cells $name]
            }
            incr index
        }
    }
    puts "added $index spare cells beside $group"
}
