include = "signoff/vsync_eco2.limits.toml"
design = "build/eco/design.json"
# the equivalence proof of the input multiplier, which the patched synthesis maps differently from the
# base layout, needs longer than the other checks
patience = 10
related_clocks = [["clk", "cfg_clk"]]

# ECO 2 (release 2.1): the patched copy of the sources and its synthesis from make eco2-synth, and the
# database that make eco2 wires on the spare cells of the base layout (the routed database of make final)
[vars]
eco = "build/eco"

[files]
synth = "$eco/synth/vsync.v"
odb = "$eco/final/vsync.odb"
gds = "$eco/final/vsync.gds"

# hand-off views of ECO 2 committed in views/eco2/, as make eco2-views writes them
[[rebuilt]]
committed = "views/eco2/vsync.lef"
built = "$eco/views/vsync.lef"

[[rebuilt]]
committed = "views/eco2/vsync_*.lib"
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

[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch of scan chain 7 between its cfg_clk flops and its clk flops, open while cfg_clk is low; it drives only a scan data pin"

[power]
workload = "test=workload,cases=cases"

# the outline of release 2.0, which the base layout keeps, frozen with its RTL (specification, "RTL freeze")
[[goal]]
figure = "die_width_um"
min = 2474.39
max = 2474.41

[[goal]]
figure = "die_height_um"
min = 623.69
max = 623.71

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
module = "map_reader"
text = ["end else if (issue_preread) begin"]
reason = "the pre-read count is clocked only while a pre-read starts or runs, so with test_mode at 0 a clocked cycle without step or preread_start always issues a read and the implicit else of this arm is reached only in test mode, whose open gate loads the same values (gate proof preread-gate)"

[[coverage.exclude]]
module = "rotator"
text = ["12: micro_angle = 14'd3;", "default: micro_angle = 14'd1;"]
reason = "micro_angle is called only with the constant step numbers 0 to 11 of the residual chain, so entry 12 and the default are never selected"

# the base layout as make final rebuilds it from the sources; the except list is
# written by make eco2-frozen (eco/frozen_except.py) from the patch stage's reports
[frozen]
start = "build/flow/final/vsync.odb"
except = [
  "spare_0_buf_1_15",
  "spare_0_buf_1_16",
  "spare_0_buf_1_17",
  "spare_0_buf_1_18",
  "spare_0_buf_1_19",
  "spare_0_buf_1_20",
  "spare_0_buf_1_21",
  "spare_0_buf_1_22",
  "spare_0_buf_1_23",
  "spare_0_buf_1_24",
  "spare_0_buf_1_25",
  "spare_0_buf_1_26",
  "spare_0_buf_1_27",
  "spare_0_buf_1_28",
  "spare_0_buf_1_29",
  "spare_0_buf_4_7",
  "spare_0_flop_0",
  "spare_0_flop_1",
  "spare_0_flop_2",
  "spare_0_flop_3",
  "spare_0_flop_4",
  "spare_0_flop_5",
  "spare_0_flop_6",
  "spare_1_buf_1_15",
  "spare_1_buf_1_16",
  "spare_1_buf_1_17",
  "spare_1_buf_1_18",
  "spare_1_buf_1_19",
  "spare_1_buf_1_20",
  "spare_1_buf_1_21",
  "spare_1_buf_1_22",
  "spare_1_buf_1_23",
  "spare_1_buf_1_24",
  "spare_1_buf_1_25",
  "spare_1_buf_1_26",
  "spare_1_buf_1_27",
  "spare_1_buf_1_28",
  "spare_1_buf_1_29",
  "spare_1_buf_4_7",
  "spare_1_flop_0",
  "spare_1_flop_1",
  "spare_1_flop_2",
  "spare_2_buf_1_15",
  "spare_2_buf_1_16",
  "spare_2_buf_1_17",
  "spare_2_buf_1_18",
  "spare_2_buf_1_19",
  "spare_2_buf_1_20",
  "spare_2_buf_1_21",
  "spare_2_buf_1_22",
  "spare_2_buf_1_23",
  "spare_2_buf_1_24",
  "spare_2_buf_1_25",
  "spare_2_buf_1_26",
  "spare_2_buf_1_27",
  "spare_2_buf_1_28",
  "spare_2_buf_1_29",
  "spare_2_buf_4_7",
  "spare_2_flop_0",
  "spare_2_flop_1",
  "spare_2_flop_2",
  "spare_2_flop_3",
  "spare_2_flop_4",
  "spare_2_flop_5",
  "spare_2_flop_6",
  "spare_3_buf_1_15",
  "spare_3_buf_1_16",
  "spare_3_buf_1_17",
  "spare_3_buf_1_18",
  "spare_3_buf_1_19",
  "spare_3_buf_1_20",
  "spare_3_buf_1_21",
  "spare_3_buf_1_22",
  "spare_3_buf_1_23",
  "spare_3_buf_1_24",
  "spare_3_buf_1_25",
  "spare_3_buf_1_26",
  "spare_3_buf_1_27",
  "spare_3_buf_1_28",
  "spare_3_buf_1_29",
  "spare_3_buf_4_7",
  "spare_3_flop_0",
  "spare_3_flop_1",
  "spare_3_flop_2",
]
reason = "ECO 2 frees the enables of four spare clock gates, so the spare flops behind them become clock-tree sinks, and those flops take the clock through a chain of spare buffers of their island that sets them level with the functional flops for hold"
