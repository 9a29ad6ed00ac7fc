# pin placement

source flow/common.tcl
load_stage 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]

# Spans of an edge, in microns along it, that no macro near that edge shadows, less a margin at each
# end. A pin in such a span can leave the edge straight into the core.
proc free_spans {edge} {
    global core die_width die_height macro_channel macro_halo pin_corner_margin
    set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
    set shadows {}
    foreach inst [macros] {
        set box [$inst getBBox]
        set near [dict get [dict create \
            top [expr {[$core yMax] - [$box yMax]}] bottom [expr {[$box yMin] - [$core yMin]}] \
            left [expr {[$box xMin] - [$core xMin]}] right [expr {[$core xMax] - [$box xMax]}]] $edge]
        if {[microns $near] > $macro_channel} {
            continue
        }
        if {$edge in {top bottom}} {
            lappend shadows [list [microns [$box xMin]] [microns [$box xMax]]]
        } else {
            lappend shadows [list [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    set spans {}
    set start 0.0
    foreach shadow [lsort -real -index 0 $shadows] {
        lassign $shadow low high
        if {$low > $start} {
            lappend spans [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    lappend spans [list $start $length]
    set margin [expr {$macro_halo + $pin_corner_margin}]
    set usable {}
    foreach span $spans {
        lassign $span low high
        set low [expr {$low + $margin}]
        set high [expr {$high - $margin}]
        if {$high - $low > $margin} {
            lappend usable [list $low $high]
        }
    }
    return $usable
}

proc widest {spans} {
    lindex [lsort -real -decreasing -index 2 [lmap span $spans { list {*}$span [expr {[lindex $span 1] - [lindex $span 0]}] }]] 0
}

proc region {edge span} {
    format "%s:%.2f-%.2f" $edge [lindex $span 0] [lindex $span 1]
}

# place the clock pins at the south-west corner
set clock_x [expr {[microns [$core xMin]] + $clock_pin_offset}]
foreach clock {core_clk s_axi_aclk} {
    place_pin -pin_name $clock -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
    set clock_x [expr {$clock_x + $clock_pin_spacing}]
}

# keep the pulse codes on the western third of the south edge
set south [lindex [free_spans bottom] 0]
set south_end [expr {min([lindex $south 1], $die_width / 3)}]
set pulse_span [list [expr {max([lindex $south 0], $clock_x + $clock_pin_spacing)}] $south_end]
set_io_pin_constraint -pin_names [get_ports {pulse_valid pulse_code[*]}] -region [region bottom $pulse_span]

# keep the pixel input in the north strip east of the first macro row
set pixel_span [lindex [free_spans top] end]
set_io_pin_constraint -pin_names [get_ports {pix_*}] -region [region top $pixel_span]

# keep AXI4-Lite on the east edge
set axi_span [widest [free_spans right]]
set axi_ports [lsearch -all -inline -not -exact [get_ports {s_axi_*}] [get_ports s_axi_aclk]]
set_io_pin_constraint -pin_names $axi_ports -region [region right $axi_span]

# keep reset, scan and test on the west edge
set west_span [widest [free_spans left]]
set_io_pin_constraint -pin_names [get_ports {core_rst_n scan_en test_mode scan_in[*] scan_out[*]}] -region [region left $west_span]

# place the other pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_corner_margin

save_stage 4_pins
