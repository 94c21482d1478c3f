source flow/scripts/load.tcl
source flow/scripts/extracted.tcl
set ::clock_tree_built 1
load_stage $pnr_dir/repair.odb
set reports $pnr_dir/reports
set final_dir $::env(FINAL_DIR)
file mkdir $reports $final_dir

# The fill cells of the start database go back where no cell now stands,
# with their names, and the gaps that are left get plain fill cells, as in
# the flow's final stage. Occupancy is kept by site and row.
set db [ord::get_db]
set block [ord::get_db_block]
set site_width 480
set row_height 3780
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] / $row_height}]} {$y * $row_height < [$box yMax]} {incr y} {
    for {set x [expr {[$box xMin] / $site_width}]} {$x * $site_width < [$box xMax]} {incr x} {
      dict set occupied "$x,$y" 1
    }
  }
}
set restored 0
set dropped 0
foreach line [split [string trim [exec cat $reports/start_fill.txt]] "\n"] {
  lassign $line name master x y orient
  set master_object [$db findMaster $master]
  set sites [expr {[$master_object getWidth] / $site_width}]
  set row [expr {$y / $row_height}]
  set free 1
  for {set site [expr {$x / $site_width}]} {$site < $x / $site_width + $sites} {incr site} {
    if {[dict exists $occupied "$site,$row"]} {
      set free 0
      break
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master_object $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "ECO 1: $restored fill cells of the start database restored, $dropped gave way to new cells"
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# every signal net with two pins or more must carry wires
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets are not routed: [lrange $unrouted 0 9]"
}

write_db $final_dir/vsync.odb
write_def $final_dir/vsync.def
write_verilog -remove_cells $fill_cells $final_dir/vsync.v
save_stage final

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $final_dir/vsync.spef
read_extracted $final_dir/vsync.spef
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/final_hold_fast.rpt
