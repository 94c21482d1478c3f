source flow/scripts/load.tcl
load_stage $pnr_dir/pdn.odb

# routing resources as the placer sees them, with Metal2 and Metal3 kept
# back for pin access under the dense rows
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_placement -density 0.65 -timing_driven -routability_driven

# legalised here, so that the checks on this stage see every cell on a row
detailed_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
# buffers added here need their supplies
global_connect
save_stage global_place
