# clock tree limits far below the tree

set insertion_limit 1.0
set skew_limit 0.1
set clock_slew_limit 0.01
set sram_read_load_limit 0.001
