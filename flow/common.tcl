# common setup of every stage

source flow/settings.tcl

# A configuration's own settings follow and override the base settings, in the order given.
if {[info exists ::env(GRADE_SETTINGS)]} {
    foreach settings $::env(GRADE_SETTINGS) {
        source $settings
    }
}

set flow_dir $::env(FLOW_DIR)

# Steps that only some layout tools offer come from the hooks of the tool in use, where it has them.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

proc hook {step args} {
    if {[info commands hook_$step] eq ""} {
        puts "hook: the layout tool has no step $step"
        return ""
    }
    hook_$step {*}$args
}

# Time the routed design on its extracted parasitics, at every corner.
proc extract_for_timing {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# The first view of an SRAM in the folders, as lef or lib of a corner.
proc sram_view {master kind {corner slow_1p08V_125C}} {
    global sram_folders
    set name [expr {$kind eq "lef" ? "$master.lef" : "${master}_$corner.lib"}]
    foreach folder $sram_folders {
        if {[file exists $folder/$kind/$name]} {
            return $folder/$kind/$name
        }
    }
    error "no $kind view of $master"
}

proc read_libraries {} {
    global tech_lef cell_lef cell_liberty macro_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [sram_view $master lef]
    }
    read_liberty $cell_liberty
    foreach master $macro_masters {
        read_liberty [sram_view $master lib]
    }
}

# Hold repair off the nets on the pins that untouched_pins names. The mark stays in the database.
proc keep_untouched_nets {} {
    global untouched_pins
    foreach pattern $untouched_pins {
        set nets [get_nets -quiet -of_objects [get_pins -quiet $pattern]]
        if {[llength $nets]} {
            set_dont_touch $nets
        }
        puts "untouched: [llength $nets] nets on $pattern"
    }
}

proc load_stage {stage} {
    global flow_dir rc_script dont_use_cells sdc_file
    read_libraries
    read_db $flow_dir/$stage.odb
    read_sdc $sdc_file
    source $rc_script
    set_dont_use $dont_use_cells
}

# Load a stage with the slow and fast corners, for hold repair and the reports after the clock tree.
proc load_stage_corners {stage} {
    global tech_lef cell_lef macro_masters corner_libraries flow_dir rc_script dont_use_cells sdc_file
    define_corners {*}[dict keys $corner_libraries]
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [sram_view $master lef]
    }
    dict for {corner views} $corner_libraries {
        lassign $views cell_view sram_corner
        read_liberty -corner $corner $cell_view
        foreach master $macro_masters {
            read_liberty -corner $corner [sram_view $master lib $sram_corner]
        }
    }
    read_db $flow_dir/$stage.odb
    source $rc_script
    set_dont_use $dont_use_cells
}

# Read the constraints again once the tree stands, so that each port budget counts from a reference
# register at the mean clock arrival. Parasitics must be estimated or read first.
proc read_constraints_with_tree {} {
    global sdc_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
    global flow_dir
    write_db $flow_dir/$stage.odb
    write_def $flow_dir/$stage.def
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# The one macro of the given master whose name matches the pattern.
proc find_macro {master pattern} {
    set found {}
    foreach inst [macros] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc units {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The class of a setup path, for the reports by class.
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_cell [expr {[$start is_top_level_port] ? {} : [get_cells -of_objects $start]}]
    set end_cell [expr {[$end is_top_level_port] ? {} : [get_cells -of_objects $end]}]
    if {[llength $start_cell] && [string match RM_IHPSG13_* [get_property $start_cell ref_name]]} {
        regexp {_([0-9]+x[0-9]+)_} [get_property $start_cell ref_name] -> size
        return "sram read $size"
    }
    if {[llength $end_cell] && [string match RM_IHPSG13_* [get_property $end_cell ref_name]]} {
        regexp {_([0-9]+x[0-9]+)_} [get_property $end_cell ref_name] -> size
        regexp {^[A-Z]_[A-Z]+} [get_property $end lib_pin_name] pin
        return "sram input $size $pin"
    }
    if {![llength $start_cell] || ![llength $end_cell]} {
        return "ports"
    }
    set start_clock [lsort [lmap clock [get_property [get_pins [get_full_name $start_cell]/CLK] clocks] { get_name $clock }]]
    set end_clock [lsort [lmap clock [get_property [get_property $path endpoint_clock_pin] clocks] { get_name $clock }]]
    if {$start_clock ne $end_clock} {
        return "$start_clock to $end_clock"
    }
    if {[string match u_core.u_modulator.* [get_full_name $start_cell]]
        && [string match u_core.u_modulator.* [get_full_name $end_cell]]} {
        return "modulator loop"
    }
    return "other"
}

# Write the worst setup path of each class, with the count of failing endpoints, and for an SRAM input
# the pin's setup time and data slew.
proc report_path_classes {file} {
    set worst [dict create]
    set failing [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set class [path_class $path]
        set slack [get_property $path slack]
        if {![dict exists $worst $class]} {
            dict set worst $class $path
            dict set failing $class 0
        }
        if {$slack < 0.0} {
            dict incr failing $class
        }
    }
    set out [open $file w]
    puts $out [format "%-28s %8s %7s  %-56s %-56s %s" class slack failing start end "setup, slew"]
    foreach class [lsort [dict keys $worst]] {
        set path [dict get $worst $class]
        set end [get_property $path endpoint]
        set detail ""
        if {[string match "sram input*" $class]} {
            sta::redirect_string_begin
            report_checks -to $end -path_delay max -format full
            set text [sta::redirect_string_end]
            # The report gives the setup time negated in its delay column.
            regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $text -> increment
            set setup [expr {-$increment}]
            set slew [expr {max([get_property $end slew_max_rise], [get_property $end slew_max_fall])}]
            set detail [format "%.3f ns, %.3f ns" $setup $slew]
        }
        puts $out [format "%-28s %8.3f %7d  %-56s %-56s %s" $class [get_property $path slack] [dict get $failing $class] \
            [get_full_name [get_property $path startpoint]] [get_full_name $end] $detail]
    }
    close $out
}

# The nets of the buffer tree below an input port, through buffers and inverters.
proc buffer_tree_nets {port} {
    set block [ord::get_db_block]
    set nets {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}
