# clock tree check

set mode $::env(MODE)
set corner $::env(CORNER)
set layout_def $::env(FINAL_DEF)
set parasitics $::env(SPEF)
source $::env(LIMITS)
source flow/settings.tcl

# Each corner takes the cell Liberty and the SRAM Liberty of its own conditions.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C.lib typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view sram_corner

proc first_view {master kind suffix} {
    global sram_folders
    foreach folder $sram_folders {
        if {[file exists $folder/$kind/$master$suffix]} {
            return $folder/$kind/$master$suffix
        }
    }
    error "no $kind view $master$suffix"
}

# read the layout and the libraries
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [first_view $master lef .lef]
}
read_liberty $platform/lib/$cell_view
foreach master $macro_masters {
    read_liberty [first_view $master lib _$sram_corner.lib]
}
read_def $layout_def

# Extract once for all corners and modes, and again only when the layout is newer.
if {![file exists $parasitics] || [file mtime $parasitics] < [file mtime $layout_def]} {
    puts "extracting $layout_def"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $parasitics
}
read_spef $parasitics

set clock_tree_built 1
source constraints/$mode.sdc
set_propagated_clock [all_clocks]

# measure the core tree at its registers and macros
set latencies {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || $late eq "INF" || $late eq "-INF"} {
        puts "FAIL $mode $corner: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    lappend latencies [list $late [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] insertion latest_pin
set skew [expr {$insertion - $earliest}]
puts [format "%s %s: %d sinks, insertion %.3f ns at %s, skew %.3f ns from %s" $mode $corner [llength $latencies] \
    $insertion $latest_pin $skew $earliest_pin]
set failures 0
if {$insertion > $insertion_limit} {
    puts [format "FAIL %s %s: insertion %.3f ns over %.3f ns" $mode $corner $insertion $insertion_limit]
    incr failures
}
if {$skew > $skew_limit} {
    puts [format "FAIL %s %s: skew %.3f ns over %.3f ns" $mode $corner $skew $skew_limit]
    incr failures
}

# Read the slew at every pin of both trees where the constraints limit it on clock paths.
set constraint_text ""
foreach file [list constraints/$mode.sdc constraints/milksnake.sdc] {
    append constraint_text [read [open $file]]
}
if {[regexp {set_max_transition\s+([0-9.]+)\s+-clock_path} $constraint_text -> slew_limit]} {
    set block [ord::get_db_block]
    set pending [lmap port {core_clk s_axi_aclk} { [$block findBTerm $port] getNet }]
    set worst 0.0
    set checked 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set slew [expr {max([get_property [get_pins $name] slew_max_rise], [get_property [get_pins $name] slew_max_fall])}]
            incr checked
            set worst [expr {max($worst, $slew)}]
            if {$slew > $slew_limit} {
                puts [format "FAIL %s %s: slew %.3f ns at %s over %.3f ns" $mode $corner $slew $name $slew_limit]
                incr failures
            }
            set master [[[$iterm getInst] getMaster] getName]
            set passes [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] \
                || $master eq $clock_gate_cell}]
            if {[$iterm isInputSignal] && $passes} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    puts [format "%s %s: %d clock pins, worst slew %.3f ns against %.3f ns" $mode $corner $checked $worst $slew_limit]
} else {
    puts "$mode $corner: the constraints set no slew limit on clock paths, so the clock pins are judged by sign-off alone"
}

if {$failures} {
    exit 1
}
puts "PASS $mode $corner"
