# placed design with a pixel pin over a macro

source flow/settings.tcl
source scripts/read_views.tcl
read_views
read_def $::env(PLACED_DEF)

# Move pix_valid to the north edge above the middle of the second line buffer.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[string match *u_tone_ram_1* [$inst getName]]} {
        set box [$inst getBBox]
    }
}
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
set y [expr {[[$block getDieArea] yMax] / double($units)}]
place_pin -pin_name pix_valid -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
puts "moved pix_valid to $x $y"
write_def $::env(BAD_DEF)
