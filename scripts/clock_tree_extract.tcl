# Clock tree check extraction

set layout_def $::env(FINAL_DEF)
set parasitics $::env(SPEF)
source flow/settings.tcl

# Read the final layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    set found 0
    foreach folder $sram_folders {
        if {[file exists $folder/lef/$master.lef]} {
            read_lef $folder/lef/$master.lef
            set found 1
            break
        }
    }
    if {!$found} {
        puts "FAIL: no LEF view of $master"
        exit 1
    }
}
read_def $layout_def

# Extract at nominal RC
puts "extracting $layout_def"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Write under another name first, so that a run cut short leaves no partial file to be read later.
write_spef $parasitics.part
file rename -force $parasitics.part $parasitics
