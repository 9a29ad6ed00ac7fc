# abstract view

source flow/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
set flow_dir $::env(VIEW_DIR)
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [sram_view $master lef]
}
read_db $flow_dir/12_final.odb

# Block every layer that the block uses over its whole area, because the chip routes over it on
# TopMetal2 alone. The pins keep their own shapes and layers, the power pins on TopMetal1.
write_abstract_lef -bloat_occupied_layers $handoff_dir/milksnake.lef

# report the pins
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
}
puts "abstract: [llength [$block getBTerms]] pins, shapes by layer: $layers"
