# milksnake flow settings, low-power derivative
# Revision A's RTL with lp/rtl.patch, in the compact derivative's outline (doc/plan.rst, section
# "Low-power derivative"). These settings follow flow/settings.tcl and flow/compact.tcl and override them.
# The trials behind them are in runs/lp_trials.rst.

# floorplan
# The clock gates take the place of the load enables' multiplexers, so the cells fill 66.2% of the core at
# floorplan, against the compact derivative's 66.4%. The floorplan check holds the derivative to this.
set core_utilization 0.662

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

# global routing
# Split tree nets above 0.14 ns in the routes' estimate. At the compact derivative's 0.15 ns, two nets of
# the register file's trees came out at 0.202 ns at the slow corner; at 0.13 ns the splits added 0.15 ns of
# skew.
set clock_net_slew 0.14
