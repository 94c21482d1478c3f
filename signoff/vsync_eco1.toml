include = "signoff/vsync_eco1.limits.toml"
design = "build/eco/design.json"
patience = 3
related_clocks = [["clk", "cfg_clk"]]

# ECO 1 (release 1.2): the patched copy of the sources and its netlist from make eco1-synth, and the
# database that make eco1 carries the changed cones into
[vars]
eco = "build/eco"

[files]
synth = "$eco/synth/vsync.v"
odb = "$eco/final/vsync.odb"
gds = "$eco/final/vsync.gds"

# hand-off views of ECO 1 committed in views/eco1/, as make eco1-views writes them
[[rebuilt]]
committed = "views/eco1/vsync.lef"
built = "$eco/views/vsync.lef"

[[rebuilt]]
committed = "views/eco1/vsync_*.lib"
built = "$eco/views/vsync_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# shift mode repeats the functional budgets and gives the scan ports 10 ns of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# the scan ports are timed in functional mode too, with the FFT port's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-flop synchroniser on cfg_clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp"]
reason = "the slave answers a write with OKAY or SLVERR only, so bit 0 of the write response is always 0, and it never refuses a read"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axis_ref_tdata[28]", "s_axis_ref_tdata[29]", "s_axis_ref_tdata[30]", "s_axis_ref_tdata[31]"]
reason = "registers are word aligned, and bits 31:28 of a map word are ignored, as the interface specification states"

[power]
workload = "test=workload +cases=build/eco/src/tests/cases"

# the outline frozen with the RTL (specification, "RTL freeze")
[[goal]]
figure = "die_width_um"
min = 2610.23
max = 2610.25

[[goal]]
figure = "die_height_um"
min = 657.71
max = 657.73

# code that the functional runs cannot reach, each named in the coverage report
[[coverage.exclude]]
module = "axil_slave"
text = ["assign core_reset_n = test_mode ? rst_n : core_reset_hold_n;"]
reason = "the reset bypass of test mode; the functional runs hold test_mode at 0, and the scan shift simulation of the final netlist runs with it at 1"

[[coverage.exclude]]
module = "reset_sync"
text = ["assign reset_out_n = test_mode ? reset_in_n : stages[1];"]
reason = "the reset bypass of test mode; the functional runs hold test_mode at 0, and the scan shift simulation of the final netlist runs with it at 1"

[[coverage.exclude]]
module = "rotator"
text = ["12: micro_angle = 14'd3;", "default: micro_angle = 14'd1;"]
reason = "micro_angle is called only with the constant step numbers 0 to 11 of the residual chain, so entry 12 and the default are never selected"

# the routed database of release 1.1 that ECO 1 starts from
[frozen]
start = "build/flow/final/vsync.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "ECO 1 removes the cells of the changed cones that no longer drive anything, and adds the lock-detection flops and their clock gates and leaf buffers as new clock-tree sinks. The list below is written by make eco1-frozen (eco/frozen_except.py) from the report of the patch stage"
