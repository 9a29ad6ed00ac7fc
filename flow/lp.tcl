# milksnake flow settings, low-power derivative
# Revision A's RTL with lp/rtl.patch, in the compact derivative's outline (doc/plan.rst, section
# "Low-power derivative"). These settings follow flow/settings.tcl and flow/compact.tcl and override them.
# The trials behind them are in runs/lp_trials.rst.

# floorplan
# The clock gates take the place of the load enables' multiplexers, so the cells fill 66.2% of the core at
# floorplan, against the compact derivative's 66.4%. The floorplan check holds the derivative to this.
set core_utilization 0.662

# global placement
# Lane 1's table faces the channel between the two tables, and the modulator lies below lane 0's table. Lane
# 1's stages from the table address to the transport stage stay in that channel, and its exposure value's
# registers in the channel's east 240 um, so that only their 31 nets pass lane 0's table, through the 66 um
# channel east of it. The 20 um channel at the west end carries the west edge's ports and scan and has no
# room for them.
set crossing_registers {
    u_core.u_lane_1.step_q* u_core.u_lane_1.exposure_same_q* u_core.u_lane_1.exposure_held_q*
    u_core.u_lane_1.gen_tone_step* u_core.u_lane_1.word_q* u_core.u_lane_1.transport_q*
    {u_core.u_lane_1.gen_carry\\\[[5678]\\\]*} {u_core.u_lane_1.valid_q\\\[[45678]\\\]*}
}
set crossing_exit_registers {
    u_core.u_lane_1.residual_base* u_core.u_lane_1.saturated_* u_core.u_lane_1.width_* u_core.u_lane_1.hint*
}
set crossing_exit_width 240.0
set crossing_macros {u_core.u_lane_1.u_exposure_ram.*}

# detailed placement and repair
# scan_en also opens the core's clock gates in shift. The setup repair bought slack on its way to them with
# buffers of up to 23 loads, over the fanout limit of 8 that the floorplan check holds the scan_en tree to.
set fanout_after_setup 1

# clock tree
# The taps' trees drive 38 core clock gates beside the ungated registers. Left to itself, the tree builder
# put gates up to 390 um apart, with macros between them, under one net, which the router took round the
# macros (0.254 ns of slew at the slow corner, and 0.779 ns of skew). Clusters at most 150 um across keep
# each net on one side.
set tap_cluster_span 150.0
# Each core gate's registers lie in parts over their unit, some on both sides of a macro. A clone of the gate
# at the middle of each part keeps the tree below it local. Parts of fewer than 10 registers join a near
# part, since each clone's clock pin toggles while idle.
set gate_clone_patterns {u_core.* u_table_port.* u_counters.*}
set gate_clone_span 250.0
set gate_clone_least 10
# A gate whose registers lie more than 60 um from it drove them at 0.228 ns of slew.
set gate_drive_span 60.0
# The tree builder drives each cluster with sg13g2_buf_16, whose own power was half of the clock network's
# while streaming. Below the gates and in the taps' trees each buffer takes the smallest size that holds
# 0.10 ns in the placement's estimate; at 0.12 ns and 0.13 ns the slow corner read 0.19 to 0.20 ns.
set gated_tree_slew 0.10
set tap_tree_slew 0.10
# The SRAMs' clock pins hang on the taps' trees above the gates' delay, and stood 0.2 ns before the
# earliest register, which set the skew.
set sram_clock_lag sg13g2_buf_2

# global routing
# Split tree nets above 0.14 ns in the routes' estimate. At the compact derivative's 0.15 ns, two nets of
# the register file's trees came out at 0.202 ns at the slow corner; at 0.13 ns the splits added 0.15 ns of
# skew.
set clock_net_slew 0.14
# The core trunk's tap net drives the first six buffers of its tree across the die, and on the layout of
# the mended RTL it reached 0.208 ns at four of them at the slow corner, so it is split as well.
set split_trunk_taps 1
# Size the trees again on the routes once the splits stand (flow/tree_resize.tcl): every buffer below the
# gates and in the taps' trees to the smallest that holds 0.14 ns, the split limit, at every pin below it.
# A clock pin may arrive at most 0.05 ns later than before, or, on an early branch, up to 0.05 ns under the
# latest arrival. With it the clock network while streaming reads 5.06 mW against 5.82 mW without, idle
# 4.14 mW against 4.32 mW, and the skew 0.486 ns against 0.536 ns (trials mt-14 and mt-18,
# runs/mend_2.rst). Sized to the limit alone, the skew rose to 0.70 to 0.82 ns (mt-1 to mt-9).
set routed_tap_tree_slew 0.14
set routed_gated_tree_slew 0.14
set routed_resize_delay 0.05
set routed_resize_margin 0.05

# detailed routing
# Sign-off reads the slow corner's wires with 12% more capacitance than the nominal extraction, which
# raised the slew of a buf_1 driving 670 um along the north register channel from 0.911 ns in the flow's
# extraction to 1.024 ns (limit 1.0 ns, trial mt-18, runs/mend_2.rst): 1.124 times. The repair on the
# routes takes on only pins over a limit, so a margin on the slew (12% there; 20%, and 15% with every net
# extracted in full, were tried) did not reach that net; it holds 0.85 ns as the limit instead, which
# sign-off would read as 0.96 ns.
set routed_slew_limit 0.85
