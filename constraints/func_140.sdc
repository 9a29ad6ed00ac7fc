# functional mode, 140 MHz grade

set core_clock_period 7.142
source constraints/func.sdc
