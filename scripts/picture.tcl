# layout picture

source flow/settings.tcl
source scripts/read_views.tcl
read_views
read_def $::env(PLACED_DEF)

# Leave out the rails and the lower metals, which hide the cells. A routed design keeps its signal
# layers and loses only the rails, the vias and the top straps.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1 TopMetal1}
if {[info exists ::env(ROUTES)]} {
    set layers {Metal1 Via1 Via2 Via3 Via4 TopVia1 TopMetal1}
}
# Show only the wires of the nets that PICTURE_NETS names, over the cells, to draw a patch.
if {[info exists ::env(PICTURE_NETS)]} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getName] ni $::env(PICTURE_NETS) && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set layers {Metal1 Via1 Via2 Via3 TopVia1 TopMetal1}
}
set hidden {}
foreach layer $layers {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 640 {*}$hidden $::env(PICTURE)
puts "wrote $::env(PICTURE)"
