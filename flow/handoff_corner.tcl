# timing view and parasitics of one corner

source flow/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
set flow_dir $::env(VIEW_DIR)

# Each corner names its SRAM corner and the scale of the wire capacitance. The kit has fast SRAM views
# at -55 C only. Its reference extraction rules are nominal, so the slow and fast parasitics take the
# spread of the kit's max and min rule sets, as sign-off does.
set view_corners [dict create \
    slow_1p08V_125C [list slow_1p08V_125C 1.12] \
    typ_1p20V_25C [list typ_1p20V_25C 1.0] \
    fast_1p32V_m40C [list fast_1p32V_m55C 0.88]]
set corner $::env(VIEW_CORNER)
lassign [dict get $view_corners $corner] sram_corner capacitance_scale

# Load this corner alone. With several corners loaded, every model gets the slow corner's
# clock-to-output times.
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [sram_view $master lef]
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master $macro_masters {
    read_liberty [sram_view $master lib $sram_corner]
}
read_db $flow_dir/12_final.odb

# extract the routes
set nominal $handoff_dir/logs/nominal_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $nominal

# Scale the wire capacitance to the corner by the SPEF's capacitance unit.
set file [open $nominal]
set text [read $file]
close $file
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $capacitance_scale PF\n" text]} {
    error "$nominal has no capacitance unit of 1 PF"
}
set spef $handoff_dir/milksnake_$corner.spef
set file [open $spef w]
puts -nonewline $file $text
close $file
file delete $nominal
read_spef $spef

# Read the constraints without their driving cells, because the model would count the slow corner's
# buffer into every arc. The scan ports keep their budgets, so every port gets its arcs.
set constraints $handoff_dir/logs/views_$corner.sdc
set file [open constraints/milksnake.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell\s}]
close $file
set file [open $constraints w]
if {[info exists core_clock_period]} {
    puts $file "set core_clock_period $core_clock_period"
}
puts -nonewline $file [join $lines \n]
close $file
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name milksnake_$corner -cell_name milksnake $handoff_dir/milksnake_$corner.lib
