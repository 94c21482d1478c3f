source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $pnr_dir/global_route.odb
set reports $pnr_dir/reports
file mkdir $reports

if {![grt::have_routes]} {
  read_guides $pnr_dir/route.guide
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# antennas left by the router, at most two more rounds
for {set round 0} {$round < 2} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/route_antennas.rpt

save_stage route
