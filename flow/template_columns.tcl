# template columns
# Each template's registers, its clock gates and its two matcher slices (the match register of each lane
# and the logic in front of it) are kept in a column of their own across the middle band, so that the
# 55 bits of a template run only into its own comparators (doc/plan.rst, section "Compact derivative").
# Sourced by flow/global_place.tcl before the first placement, where the settings ask for it.

set block [ord::get_db_block]

# the middle band: east of the tag buffer, above the upper row of curve banks, below the second row of
# line buffers, inside the halos
set tag_box [[find_macro RM_IHPSG13_1P_512x32_c2_bm_bist *u_tag_ram*] getBBox]
set bank_box [[find_macro RM_IHPSG13_1P_512x16_c2_bm_bist *u_lane_0*u_bank_10*] getBBox]
set line_box [[find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_tone_ram_2*] getBBox]
set core [$block getCoreArea]
set halo [units $macro_halo]
set band_left [expr {[$tag_box xMax] + $halo}]
set band_bottom [expr {[$bank_box yMax] + $halo}]
set band_right [$core xMax]
set band_top [expr {[$line_box yMin] - $halo}]

# plain names, whatever escapes the reader kept
proc plain {name} {
    string map {\\ {}} $name
}

# The cells in front of a pin, back to registers, macros and ports.
proc fan_in {iterm seen_name} {
    upvar $seen_name seen
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [info exists seen([$inst getId])]} {
            continue
        }
        set seen([$inst getId]) 1
        lappend found $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[fan_in $input seen]
            }
        }
    }
    return $found
}

# gather each template's cells
set members [dict create]
set slices [dict create]
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^u_registers\.g_template\[([0-9]+)\]\.} $name -> index]} {
        dict lappend members $index $inst
    } elseif {[regexp {^u_core\.u_match_[01]\.match_q\[([0-9]+)\]} $name -> index]} {
        # the match register and the tie cells named after it
        dict lappend members $index $inst
        if {[[$inst getMaster] isSequential]} {
            dict lappend slices $index $inst
        }
    }
}
set count [dict size $members]
if {$count == 0} {
    error "template columns: no template registers found"
}
array set seen {}
set logic 0
dict for {index slice} $slices {
    foreach register $slice {
        set cone [fan_in [$register findITerm D] seen]
        incr logic [llength $cone]
        dict lappend members $index {*}$cone
    }
}

# one column a template, template 0 at the west
set width [expr {($band_right - $band_left) / $count}]
set site [units 0.48]
foreach index [lsort -integer [dict keys $members]] {
    set left [expr {$band_left + (($index * $width) / $site) * $site}]
    set right [expr {$index == $count - 1 ? $band_right : $band_left + ((($index + 1) * $width) / $site) * $site}]
    set region [odb::dbRegion_create $block template_column_$index]
    odb::dbBox_create $region $left $band_bottom $right $band_top
    set group [odb::dbGroup_create $region template_column_$index]
    foreach inst [dict get $members $index] {
        $group addInst $inst
    }
}
puts [format "template columns: %d of %.1f um in the band %.1f %.1f %.1f %.1f um, %d registers and gates, %d matcher cells" \
    $count [microns $width] [microns $band_left] [microns $band_bottom] [microns $band_right] [microns $band_top] \
    [expr {[llength [concat {*}[dict values $members]]] - $logic}] $logic]
