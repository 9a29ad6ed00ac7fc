# clock tree limits

# core clock tree at every corner and mode, in ns
set insertion_limit 3.0
set skew_limit 0.6

# slew at every pin of both clock trees, in ns, as the SDC limits it
set clock_slew_limit 0.2

# load on every SRAM read-data net at the slow corner, in pF
# The kit's SRAM Liberty limits A_DOUT to 0.064 pF, the end of its delay tables. The platform's copy
# gives 6.4e-14, which sign-off cannot hold, so the limit is checked here.
set sram_read_load_limit 0.064
