# views of the check scripts

# Find the first SRAM view of a master in the folders, or nothing.
proc first_view {master kind suffix} {
    global sram_folders
    foreach folder $sram_folders {
        if {[file exists $folder/$kind/$master$suffix]} {
            return $folder/$kind/$master$suffix
        }
    }
    return ""
}

# Read the technology, cell and SRAM LEF views, and stop at an SRAM without one.
proc read_views {} {
    global tech_lef cell_lef macro_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        set view [first_view $master lef .lef]
        if {$view eq ""} {
            puts "FAIL: no LEF view of $master"
            exit 1
        }
        read_lef $view
    }
}
