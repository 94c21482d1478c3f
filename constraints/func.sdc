set clk_period 8.333
set cfg_clk_period 16.666
set scan_budget 3.0
set reset_bound 4.0

# functional mode holds the test pins low
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/common.sdc
