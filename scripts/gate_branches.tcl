# Clock gate branches

source flow/common.tcl
set corner $::env(CORNER)
set output $::env(OUTPUT)
file mkdir $output

# Each corner takes the cell and SRAM Liberty of its own conditions and its own scale of the wire
# capacitance, as the clock tree check does.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C 1.12}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C 1.0}
}
if {![dict exists $corner_views $corner]} {
    puts "FAIL gate_branches: no corner $corner"
    exit 1
}
lassign [dict get $corner_views $corner] cell_view sram_corner capacitance_scale

# read the layout and the libraries
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [sram_view $master lef]
}
read_liberty $platform/lib/$cell_view
foreach master $macro_masters {
    read_liberty [sram_view $master lib $sram_corner]
}
read_db $flow_dir/12_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the first extraction that exists, scaled to the corner by its capacitance unit. Without one, the
# wires are estimated from the placement with the platform's layer RC.
set parasitics ""
foreach candidate [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : {}}] {
    if {[file exists $candidate]} {
        set parasitics $candidate
        break
    }
}
if {$parasitics ne ""} {
    set scaled $output/parasitics_$corner.spef
    set handle [open $parasitics]
    set text [read $handle]
    close $handle
    if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $capacitance_scale PF\n" text]} {
        puts "FAIL gate_branches: $parasitics has no capacitance unit of 1 PF"
        exit 1
    }
    set handle [open $scaled.part w]
    puts -nonewline $handle $text
    close $handle
    unset text
    file rename -force $scaled.part $scaled
    read_spef $scaled
    file delete $scaled
    set wire_source [format "extraction %s, wire capacitance scaled by %.2f" $parasitics $capacitance_scale]
} else {
    source $rc_script
    estimate_parasitics -placement
    set wire_source "no extraction: wires estimated from the placement with $rc_script"
}
puts "gate_branches $corner: $wire_source"

# constraints of functional mode, with the tree built
set clock_tree_built 1
source [dict get $mode_sdc_files func]
set_propagated_clock [all_clocks]

proc plain {name} {
    string map {\\ {}} $name
}

proc is_tree_cell {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
    global clock_gate_cell
    expr {[[$inst getMaster] getName] eq $clock_gate_cell}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    foreach port [$net getBTerms] {
        return [$port getName]
    }
    return ""
}

# The net that feeds a net through buffers and inverters, with the count of inversions on the way, so that
# a repair's buffer or inverter pair on a gate's enable does not hide it.
proc buffered_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        set inst [[ord::get_db_block] findInst $driver]
        if {$inst eq "NULL" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            break
        }
        if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    list $net [expr {$inversions % 2}]
}

proc centre_of {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc pin_slew {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        puts "FAIL gate_branches: no timing pin [plain $name]"
        exit 1
    }
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Write one driver: its place, the slew into it and out of it, and its net's load, wire and length.
proc write_driver {tree group root inst level input_pin net parent} {
    global drivers dbu
    set scene [sta::cmd_scene]
    set name [$inst getName]
    set output_pin [[[output_iterm $inst] getMTerm] getName]
    set sta_net [get_nets -quiet -of_objects [get_pins -quiet $name/$output_pin]]
    if {![llength $sta_net]} {
        puts "FAIL gate_branches: no timing net on [plain $name]/$output_pin"
        exit 1
    }
    set wire_ff [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
    set pin_ff [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
    set length 0.0
    if {[$net getWire] ne "NULL"} {
        set length [expr {double([[$net getWire] getLength]) / $dbu}]
    }
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    lassign [centre_of $inst] x y
    puts $drivers [join [list $tree [plain $group] [plain $root] [plain $name] [[$inst getMaster] getName] $level \
        [plain $parent] $input_pin \
        [format %.2f $x] [format %.2f $y] [format %.4f [pin_slew $name/$input_pin]] \
        [format %.4f [pin_slew $name/$output_pin]] [format %.3f [expr {$wire_ff + $pin_ff}]] [format %.3f $wire_ff] \
        [format %.3f $pin_ff] [plain [$net getName]] [format %.2f $length] $loads] \t]
}

# Walk a tree from a root net through buffers and inverters, and write each driver and each sink. A clock
# gate met below the root ends the walk there, so the taps' trees stop at the gates.
proc walk {tree group root root_net root_driver} {
    global sinks tree_nets
    set pending [list [list $root_net $root_driver 1]]
    set count 0
    while {[llength $pending]} {
        lassign [lindex $pending 0] net driver level
        set pending [lrange $pending 1 end]
        lappend tree_nets [list $tree [plain $group] $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_tree_cell $inst] && [output_iterm $inst] ne "" && [[output_iterm $inst] getNet] ne "NULL"} {
                set next [[output_iterm $inst] getNet]
                write_driver $tree $group $root $inst $level $pin $next $driver
                lappend pending [list $next [$inst getName] [expr {$level + 1}]]
                continue
            }
            set name [$inst getName]
            if {[is_gate $inst]} {
                set kind gate
            } elseif {[get_property [get_pins $name/$pin] is_register_clock]} {
                set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
            } else {
                set kind other
            }
            lassign [centre_of $inst] x y
            set slew [format %.4f [pin_slew $name/$pin]]
            puts $sinks [join [list $tree [plain $group] [plain $root] [plain $driver] [plain $name] $pin \
                [[$inst getMaster] getName] $kind [format %.2f $x] [format %.2f $y] $slew] \t]
            incr count
        }
    }
    return $count
}

set drivers [open $output/drivers_$corner.tsv.part w]
set sinks [open $output/sinks_$corner.tsv.part w]
puts $drivers [join {tree group root cell master level parent input_pin x_um y_um input_slew_ns output_slew_ns load_ff
    wire_ff pin_ff net wire_um loads} \t]
puts $sinks [join {tree group root driver instance pin master kind x_um y_um slew_ns} \t]
set tree_nets {}

# Group the clones with their originals. A clone must share the clock, enable and test enable of its gate.
set gates [lmap inst [$block getInsts] { expr {[is_gate $inst] ? $inst : [continue]} }]
set originals [dict create]
foreach gate $gates {
    if {![regexp {^(.*)_clone_[0-9]+$} [$gate getName] -> original]} {
        dict set originals [$gate getName] [$gate getName]
    }
}
set clones 0
foreach gate $gates {
    set name [$gate getName]
    if {![regexp {^(.*)_clone_[0-9]+$} $name -> original]} {
        continue
    }
    if {![dict exists $originals $original]} {
        puts "FAIL gate_branches: clone [plain $name] has no gate [plain $original]"
        exit 1
    }
    set source [$block findInst $original]
    foreach pin {CLK GATE SCE} {
        set own [buffered_source [[$gate findITerm $pin] getNet]]
        if {$own ne [buffered_source [[$source findITerm $pin] getNet]]} {
            puts "FAIL gate_branches: clone [plain $name] has another $pin source than [plain $original]"
            exit 1
        }
    }
    incr clones
}
puts "gate_branches $corner: [llength $gates] clock gates, [dict size $originals] groups, $clones clones"

# branches below the gates
foreach gate $gates {
    set name [$gate getName]
    set group $name
    regexp {^(.*)_clone_[0-9]+$} $name -> group
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        puts "FAIL gate_branches: gate [plain $name] drives no net"
        exit 1
    }
    write_driver gate $group $name $gate 0 CLK $net [driver_of [[$gate findITerm CLK] getNet]]
    if {[walk gate $group $name $net $name] == 0} {
        puts "FAIL gate_branches: gate [plain $name] drives no sink"
        exit 1
    }
}

# the taps' trees, from each clock port down to the gates and the ungated registers
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            puts "FAIL gate_branches: clock [get_name $clock] has no port net"
            exit 1
        }
        walk taps [get_name $clock] [get_name $clock] [$port getNet] [$port getName]
    }
}
close $drivers
close $sinks
file rename -force $output/drivers_$corner.tsv.part $output/drivers_$corner.tsv
file rename -force $output/sinks_$corner.tsv.part $output/sinks_$corner.tsv

# wire source of the corner, for the summary
set handle [open $output/corner_$corner.txt w]
puts $handle "wires\t$wire_source"
puts $handle "layout\t$flow_dir/12_final.odb"
close $handle

# Write the outlines and the wires below the gates once, for the picture.
if {$corner eq "slow"} {
    set handle [open $output/outline.tsv.part w]
    puts $handle [join {kind name x0_um y0_um x1_um y1_um} \t]
    foreach {kind box} [list core [$block getCoreArea] die [$block getDieArea]] {
        puts $handle [join [list $kind $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \t]
    }
    foreach macro [macros] {
        set box [$macro getBBox]
        puts $handle [join [list macro [plain [$macro getName]] [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMax] / double($dbu)}]] \t]
    }
    close $handle
    file rename -force $output/outline.tsv.part $output/outline.tsv

    set handle [open $output/wires.tsv.part w]
    puts $handle [join {tree group net layer x0_um y0_um x1_um y1_um} \t]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach entry $tree_nets {
        lassign $entry tree group net
        if {$tree ne "gate" || [$net getWire] eq "NULL"} {
            continue
        }
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            puts $handle [join [list $tree $group [plain [$net getName]] [[$shape getTechLayer] getName] \
                [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
                [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]] \t]
        }
    }
    close $handle
    file rename -force $output/wires.tsv.part $output/wires.tsv
}
puts "gate_branches $corner: written to $output"
