# scan flop swap

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

# Rebuild each flop as its scan twin under the same name, because the masters differ in pins and
# cannot be swapped in place. Each scan input loops back from the flop's own output until the
# chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    dict for {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    set output [$twin findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$twin findITerm SCD] connect [$output getNet]
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for scan flops"

save_stage 2_scan_swap
