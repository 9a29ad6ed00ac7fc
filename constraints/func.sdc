# functional mode

set sdc_mode func

# Hold the scan enable and the test mode low, because neither changes in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# Hold the scan inputs low, because with scan_en low no flop takes them.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/milksnake.sdc
