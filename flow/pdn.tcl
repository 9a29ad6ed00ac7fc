# power grid

source flow/common.tcl
load_stage 4_pins

# connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the core grid
# TopMetal1 runs north-south and carries the block's supply pins. The rails drop straight onto it,
# since Metal5 runs east-west like the rails and a Metal5 strap there blocks their via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -spacing $strap_top_spacing \
    -pitch $strap_top_pitch -offset $strap_top_offset
# Keep the rails' via stacks narrower than the straps. Full-width stacks on every row leave the
# vertical layers almost no track under a strap.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# build the SRAM grids
# The SRAM supplies are north-south Metal4 bars, with VDD! only in the 38.8 um band at the pin edge
# and VDDARRAY! above it. A VDD strap comes every 40 um, so one falls in the VDD! band whichever way
# a macro is mirrored, and the others cross VDDARRAY!.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# lay the grid
pdngen

save_stage 5_pdn
