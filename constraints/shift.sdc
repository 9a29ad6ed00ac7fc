# scan shift mode

set sdc_mode shift

# Hold the scan enable and the test mode high, because both are static during scan shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/milksnake.sdc

