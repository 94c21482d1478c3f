set clk_period 40.0
set cfg_clk_period 40.0
set scan_budget 10.0
set reset_bound 20.0

# shift mode selects the scan inputs, opens every clock gate and bypasses the reset synchronisers
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/common.sdc
