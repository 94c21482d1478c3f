source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $pnr_dir/cts.odb
set reports $pnr_dir/reports
file mkdir $reports

# Metal1 carries pins and rails only. Metal2 and Metal3 are kept back for
# pin access under the dense rows, as in global placement.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# timing on the routes
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# repair on the routes. The accumulator clear reaches the top bits of the
# 40-bit sums through the whole carry chain and binds here, so sizing and
# cloning alone run, and the moved cells are rerouted incrementally.
unset_case_analysis [get_ports scan_en]
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 25
repair_timing -setup -setup_margin 0.0 -match_cell_footprint -sequence unbuffer,sizeup,swap,clone,split
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
global_connect
check_antennas -report_file $reports/global_route_antennas.rpt

# reports
estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_drv.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/global_route_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/global_route_hold_fast.rpt
write_guides $pnr_dir/route.guide
save_stage global_route
