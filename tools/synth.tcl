# milksnake synthesis

lassign $argv out_dir threads
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folders [list $platform $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set_thread_count $threads

proc sram_view {master name} {
    global sram_folders
    foreach folder $sram_folders {
        if {[file exists $folder/$name]} {
            return $folder/$name
        }
    }
    error "no view $name of $master"
}

# libraries, slow corner, as sign-off reads them
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty [sram_view $macro lib/${macro}_slow_1p08V_125C.lib]
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef [sram_view $macro lef/$macro.lef]
}

# Keep every register under its RTL name and polarity, so that the sign-off RTL check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cells left to layout
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# design
read_rtl -top milksnake {*}$sources
link_design milksnake
# A speed grade names its own constraints in FLOW_SDC.
set constraints constraints/milksnake.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set constraints $::env(FLOW_SDC)
}
read_sdc -read_dir /opt/signoff $constraints

# instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages
write_netlist $out_dir/milksnake.v

# reports
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_results

# Count cells with and without buffers, and the cell area apart from the macros.
set counts [dict create cells 0 buffers 0 registers 0 macros 0]
set areas [dict create cells 0.0 buffers 0.0 macros 0.0]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set area [get_property [get_lib_cells */$master] area]
    if {[string match RM_IHPSG13_* $master]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match sg13g2_buf_* $master]} {
        dict incr counts buffers
        dict set areas buffers [expr {[dict get $areas buffers] + $area}]
    }
    if {[string match sg13g2_*df* $master]} {
        dict incr counts registers
    }
}
set summary [open $out_dir/summary.rpt w]
puts $summary [format "standard cells %d, of them buffers %d, without buffers %d, registers %d" [dict get $counts cells] \
    [dict get $counts buffers] [expr {[dict get $counts cells] - [dict get $counts buffers]}] [dict get $counts registers]]
puts $summary [format "cell area %.0f um2, without buffers %.0f um2, macros %d of %.0f um2" [dict get $areas cells] \
    [expr {[dict get $areas cells] - [dict get $areas buffers]}] [dict get $counts macros] [dict get $areas macros]]
puts $summary [format "worst slack %.3f ns, total negative slack %.3f ns, ideal clocks and no wires" \
    [worst_slack -max] [total_negative_slack -max]]
close $summary
