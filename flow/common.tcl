# common setup of every stage

source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

# The first view of an SRAM in the folders, as lef or lib.
proc sram_view {master kind} {
    global sram_folders
    set name [expr {$kind eq "lef" ? "$master.lef" : "${master}_slow_1p08V_125C.lib"}]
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
