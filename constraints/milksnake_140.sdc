# milksnake flow constraints, 140 MHz grade

set core_clock_period 7.142
source constraints/milksnake.sdc

# planned SRAM clock advance
# Until the clock tree is built, the clock pin of each 512-word SRAM is set early by the advance planned
# for its master, so that synthesis, placement and repair time its read and its inputs as they will be.
# The clock tree stage sizes each advance again from the SRAM's own read slack. Once the tree stands,
# the propagated arrivals replace these latencies, and sign-off never reads them.
set planned_advance {
    RM_IHPSG13_1P_512x64_c2_bm_bist 0.43
    RM_IHPSG13_1P_512x32_c2_bm_bist 0.40
    RM_IHPSG13_1P_512x16_c2_bm_bist 0.26
}
foreach {master advance} $planned_advance {
    set clock_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $master"] \
        -filter "lib_pin_name == A_CLK"]
    if {[info exists clock_tree_built]} {
        unset_clock_latency $clock_pins
    } else {
        set_clock_latency [expr {-$advance}] $clock_pins
    }
}
