source flow/scripts/load.tcl
load_stage $pnr_dir/scan.odb
set reports $pnr_dir/reports
file mkdir $reports

# trees for clk and cfg_clk through the clock gates. Liberty's fanout limit
# of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -repair_clock_nets

# the tree builder can leave a root buffer above the fanout limit of 8 on a
# gated net, so such a buffer gets a twin that takes the western half of
# its sinks
set db [ord::get_db]
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  set sinks [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $sinks] <= 8} {
    continue
  }
  set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  set twin_net [odb::dbNet_create $block [$net getName]_split]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $twin_net
  set by_x [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [$iterm getAvgXY] 1]}]]
  foreach entry [lrange $by_x 0 [expr {[llength $by_x] / 2 - 1}]] {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lassign [$inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  incr split
}
puts "split $split clock buffers above the fanout limit"
detailed_placement

# port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree stands
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# cfg_clk reaches about 120 flops and clk about 3,200 behind two levels of
# gates, so the cfg_clk tree arrives some 2 ns earlier. Buffers at its root
# bring it to the mean arrival of clk, because the crossings between the two
# are timed as aligned clocks.
set db [ord::get_db]
set block [ord::get_db_block]
set delay_master [$db findMaster sg13g2_buf_2]
set root_net [[$block findBTerm cfg_clk] getNet]
set root_box [[$block findBTerm cfg_clk] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] + 2000}]
set root_y [$root_box yMin]
set delay_buffers 0

proc delay_cfg_clk {count} {
  global block delay_master root_net root_x root_y delay_buffers
  for {set step 0} {$step < $count} {incr step} {
    set name cfg_clk_delay_$delay_buffers
    set inst [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $root_net
    [$inst findITerm X] connect $net
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
    incr delay_buffers
  }
  detailed_placement
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
}

set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
puts [format "cfg_clk mean arrival %.3f ns before clk" $gap]
set probe 4
set after [delay_cfg_clk $probe]
set step_delay [expr {($gap - $after) / $probe}]
set gap $after
set remaining [expr {int(round($gap / $step_delay))}]
if {$remaining > 0} {
  set gap [delay_cfg_clk $remaining]
}
while {$gap > $step_delay / 2 && $delay_buffers < 80} {
  set gap [delay_cfg_clk 1]
}
puts [format "cfg_clk delayed by %d buffers of %.3f ns, now %.3f ns before clk" $delay_buffers $step_delay $gap]
global_connect
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $reports/cts_hold_before_repair.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > $reports/cts_setup_before_repair.rpt

# setup at the slow corner, hold at the fast one. Scan enable is left free
# here so that the shift paths between neighbouring flops get hold repair.
unset_case_analysis [get_ports scan_en]
repair_design -match_cell_footprint
repair_timing -setup -setup_margin 0.05 -match_cell_footprint -sequence unbuffer,sizeup,swap,clone,split
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
# hold buffers in front of the SRAM data pins break their 0.6 ns slew limit
repair_design -match_cell_footprint -slew_margin 10 -cap_margin 25
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/cts_hold_fast.rpt
report_checks -path_delay max -corner slow -path_group asynchronous -digits 3 > $reports/cts_recovery_slow.rpt
report_checks -path_delay min -corner fast -path_group asynchronous -digits 3 > $reports/cts_removal_fast.rpt
save_stage cts
