# milksnake flow settings, compact derivative
# Revision A's RTL and constraints at 118 MHz in a die of at most 2,400,000 um2 (doc/plan.rst, section
# "Compact derivative"). These settings follow flow/settings.tcl and override it. The trials behind each
# choice are in runs/compact_place_1.rst and runs/compact_place_2.rst.

# floorplan
# The core is 4,039 sites by 318 rows, 1,938.72 x 1,202.04 um, and with the margins a die of
# 1,958.88 x 1,224.72 um (2,399,080 um2, 1.599:1). The synthesized cells and the macros fill 66.5% of it,
# which the floorplan check holds in place of revision A's 53%.
set core_sites 4039
set core_rows 318
set core_utilization 0.665

# macros
# The east column of line buffers stands against the core's east edge, so that the strip of standard
# cells between the two columns, 370 um wide, joins the line buffers' register channel to the middle band
# in the middle of the die. With the strip at the east edge, the first trial's global route left 11 gcell
# edges over the reduced capacity at the south-east corner of the second row, where all the traffic
# between the strip and the band turned; with the strip in the middle none was left, and 10% less wire.
set line_buffer_east 1
# The channel between the two lanes' curve clusters carries little (38 nets across the band's edge), and
# the one beside the exposure tables takes both clock trunks north: the lanes stand 40 um apart, and that
# channel gets the rest, 67 um.
set lane_channel 40.0

# global placement
# One column of the middle band for each template and its matcher slices (flow/template_columns.tcl), or
# a region that holds all template registers (flow/template_region.tcl), was tried and is off: the layout
# tool closes a region to all other cells, so the rest of the logic crowded the other regions. The
# columns took the estimate at placement from no gcell edge over capacity to 16,507, the band region the
# global route to 98,804 edges over.
set template_columns 0
set template_region {}
# Spread spare gates about every 300 um between the two spare groups and through the middle band.
# Revision C's metal-only change had to drive wires of 450 to 750 um from the two groups alone.
set spare_spread_cells {sg13g2_inv_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1}
set spare_spread_spacing 300.0

# clock tree
# The template registers lie by the window bit that they meet, so each template's 55 registers spread over
# about 1,100 um, up to 1,200 um from the clock gates that the placer leaves by the register file's write
# enables. A gate that drove one buffer far away, and tree nets that the routes take round the second row
# of line buffers, broke the 0.2 ns clock-path slew limit (0.287 ns at the slow corner, 22 pins, on the
# first trial). A buffer goes beside each such gate.
set gate_drive_distance 40.0
# The template registers' trees toggle only when a template is written, yet the builder gives the upper
# levels of each its non-default rule, about twice the spacing, and 23 of their nets passed the south-west
# corner of the east column of line buffers, where the corridor's traffic meets the band's and the global
# route left 6 gcell edges over the reduced capacity. With the rule taken off their 170 nets once the trees
# stand, the route leaves none (trial ct-2, runs/mend_2.rst).
set ndr_free_gates {u_registers.*}

# global routing
# Split the tree nets that the routes' estimate reads slower than this (flow/clock_split.tcl). The estimate
# reads lower than the extraction of the routed layout, so the figure lies under the 0.2 ns limit.
set clock_net_slew 0.15
# Route every net afresh once the splits and the hold repair stand, so that the guides that detailed routing
# follows come from one whole route and its overflow is counted.
set route_afresh 1

# detailed placement and repair
# The scan_en tree met its fanout limit at placement without being held, and the layout stays as it was.
set hold_scan_tree 0
