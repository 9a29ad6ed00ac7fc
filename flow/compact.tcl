# milksnake flow settings, compact derivative
# Revision A's RTL and constraints at 118 MHz in a die of at most 2,400,000 um2 (doc/plan.rst, section
# "Compact derivative"). These settings follow flow/settings.tcl and override it.

# floorplan
# The core is 4,039 sites by 318 rows, 1,938.72 x 1,202.04 um, and with the margins a die of
# 1,958.88 x 1,224.72 um (2,399,080 um2, 1.599:1). The synthesized cells and the macros fill 66.5% of it,
# which the floorplan check holds in place of revision A's 53%.
set core_sites 4039
set core_rows 318
set core_utilization 0.665
