# constraints of one mode

source flow/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
set flow_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
load_stage_corners 12_final
read_spef -corner slow $handoff_dir/milksnake_slow_1p08V_125C.spef
read_spef -corner fast $handoff_dir/milksnake_fast_1p32V_m40C.spef

# Read the mode with the tree built, so that each port budget counts from the register nearest the mean
# clock arrival at both corners, and write it out plain.
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc_files $mode]
set_propagated_clock [all_clocks]
foreach corner [dict keys $corner_libraries] {
    puts [format "mode %s, corner %s: setup %.3f ns, hold %.3f ns" $mode $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
set sdc $handoff_dir/milksnake_$mode.sdc
write_sdc $sdc

# Drop the library from the driving cells. It names the slow corner's, and a session with another
# corner would stop at it.
set file [open $sdc]
set text [read $file]
close $file
set count [regsub -all {(set_driving_cell) -library \S+} $text {\1} text]
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "constraints: $count driving cells in $sdc"
