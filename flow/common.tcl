# common setup of every stage

source flow/settings.tcl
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

proc load_stage {stage} {
    global flow_dir rc_script dont_use_cells
    read_libraries
    read_db $flow_dir/$stage.odb
    read_sdc constraints/milksnake.sdc
    source $rc_script
    set_dont_use $dont_use_cells
}

# Load a stage with the slow and fast corners, for hold repair and the reports after the clock tree.
proc load_stage_corners {stage} {
    global tech_lef cell_lef macro_masters corner_libraries flow_dir rc_script dont_use_cells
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
    set ::clock_tree_built 1
    read_sdc constraints/milksnake.sdc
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
