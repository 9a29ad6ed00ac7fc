# milksnake flow settings, low-power derivative
# Revision A's RTL with lp/rtl.patch, in the compact derivative's outline (doc/plan.rst, section
# "Low-power derivative"). These settings follow flow/settings.tcl and flow/compact.tcl and override them.

# floorplan
# The clock gates and their enables add cells to the compact derivative's 66.4%.
set core_utilization 0.665
